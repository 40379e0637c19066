Clock tree plan for clk
=======================

The first pass reached sign-off with clk insertion of about 520 ps at SS,
port-register skew of 118.1 ps against the specification's 50 ps and one
clock pin at 60.24 ps of slew at TT. These runs measured the tree of the first
pass by sink group and rebuilt it three times on the same placement (the
first pass's ``3_place.odb`` and its SDC, pre-freeze RTL, ``make cts`` settings
with ``do-cts`` at two threads, one at one thread). No rebuild met the plan,
so the flow files are unchanged.

Every figure below is the late rising arrival at SS after the post-tree
repair, with placement parasitics and clock wires at M5, from a scratch
script that splits the clk sinks into groups. Port registers are those
reached from an interface's inputs or driving its outputs through logic
(1,258 for clk, against 1,280 that the sign-off command counts), and their
skew is the largest distance from the mean of every clk register.

Cause
-----

The tree builder treats every clock gate as a macro sink, because an ICG
clock pin is not a register clock pin. The 1,278 gate pins (368 gates and
907 tile copies from ``flow/clock_gates.tcl``) got a macro tree of their own
with clusters of at most four gates within 40 um (326 clusters, path depth
6 to 7, an average sink wire of 316 um), and the 595 ungated registers got a
register tree behind ``clkbuf_regs_0_clk``. Below every gate a further tree
of two buffers follows, three for the bank write gates, which drive 128
flops each. The latency balancer then pads every branch towards the latest
one::

   [INFO CTS-0011]  Clock net "clk" for macros has 1275 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 595 sinks.
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0036]  inserted 356 delay buffers

The padding, not the tree, sets the insertion. An ungated register sits
behind 18 or 19 buffers of which 13 are delay buffers, and the gates sit
behind 2 to 13 delay buffers each. The balancer sizes its padding from the
average arrival of each gate's subtree with characterized buffer delays, so
the result stays coarse: the gate pins still spread over 165 ps (1st to
99th percentile) and the gated flops over 117 ps.

The options that look like a cure do not act in this OpenROAD.
``-balance_levels`` is ignored (``[WARNING CTS-0132] -balance_levels is
obsolete.``). ``-no_insertion_delay`` makes the gates ordinary sinks of one
tree, but it also turns the latency balancer off, so nothing matches the
ungated branches to the gate and its subtree. In that tree (run 1) the gate
pins, all at a depth of seven buffers, still spread by 99 ps because the
branches differ in wire, and the ungated registers arrive 81 ps ahead of
the gated ones.

The SRAM taps follow the tree. ``flow/sram_clocks.tcl`` judges a tap only by
the hold slack at the SRAM inputs. In run 1 it tapped the level-1 nets, up
to 155 ps ahead of the earliest driving register, and the read-data
registers then missed hold, since the SRAM output changes 196 ps after its
clock::

   final |       0 |     110 |            0 |    +1.6% | -72.145 | -9581.128 | g_bank[11].u_bank.rd_data[117]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``scripts/clock_skew.tcl`` counts the SRAM clock pins among the registers,
because it compares the OpenDB instance name (with escaped brackets) against
the timer's name. Its lower insertion figure is therefore an SRAM pin: the
310.1 ps of the first pass at sign-off is ``g_bank[5]``, and the flops
start at 427.4 ps on the tree database.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - ``CTS_ARGS`` (besides ``-sink_clustering_enable -repair_clock_nets``)
     - Reason
   * - First pass
     - buffers x12f, x8, x4; ``-macro_clustering_max_diameter 40``
     - committed flow
   * - 1
     - buffers x12f, x8, x4; ``-no_insertion_delay -balance_levels``
     - gates as ordinary sinks, with the levels below each gate matched
   * - 2
     - buffers x12f, x8, x4; ``-macro_clustering_size 30 -macro_clustering_max_diameter 50``
     - a gate tree as shallow as the register tree, so that less padding is needed
   * - 3
     - as run 2, with ``BUFx12f`` alone
     - the trunk stages on ``BUFx8`` took 43 to 52 ps at 25 to 34 fF

Results
-------

Arrivals in ps (min / mean / max, and the 1st to 99th percentile spread).

.. list-table::
   :header-rows: 1

   * - Group
     - First pass
     - Run 1
     - Run 2
     - Run 3
   * - Ungated flops (595)
     - 468 / 513 / 548, 72
     - 348 / 388 / 440, 81
     - 437 / 473 / 516, 71
     - 422 / 464 / 505, 76
   * - Flops behind gates (22,985)
     - 427 / 518 / 579, 117
     - 372 / 469 / 547, 118
     - 355 / 432 / 547, 157
     - 334 / 416 / 537, 177
   * - Gate clock pins (1,278, from the 1st percentile)
     - 375 / 452 / 563, 165
     - 349 / 392 / 446, 95
     - 283 / 369 / 519, 193
     - 267 / 353 / 486, 188
   * - SRAM clock pins (18)
     - 327 / 360 / 389
     - 174 / 252 / 439
     - 239 / 288 / 345
     - 230 / 266 / 339
   * - Code stream registers (547)
     - 515 / 528 / 544
     - 371 / 468 / 492
     - 404 / 433 / 513
     - 380 / 398 / 502
   * - Dictionary load registers (163)
     - 463 / 503 / 544
     - 371 / 474 / 513
     - 430 / 440 / 513
     - 368 / 392 / 502
   * - Lookup registers (325)
     - 465 / 501 / 563
     - 371 / 471 / 492
     - 366 / 473 / 513
     - 343 / 470 / 520
   * - Result registers (144)
     - 484 / 522 / 544
     - 371 / 408 / 463
     - 417 / 471 / 513
     - 360 / 456 / 502
   * - Bitmap registers (77)
     - 438 / 449 / 544
     - 371 / 522 / 534
     - 428 / 436 / 513
     - 412 / 421 / 502
   * - Port-register skew
     - 79.7 (``u_filter.head_q[50]``)
     - 96.0 (``u_core_reset.rst_n``)
     - 80.3 (``u_core_reset.rst_n``)
     - 102.7 (``u_ingress.port_data_q[90]``)
   * - Delay buffers
     - 356
     - 0
     - 188
     - 182
   * - Worst clock-pin slew at SS
     - not measured
     - 37.1
     - 41.6
     - 41.8
   * - Setup after repair
     - -17.1, 3 endpoints
     - -0.06, 1 endpoint
     - +0.10
     - -6.2, 2 endpoints
   * - Hold repair
     - 3,647 buffers, +1.1% area, met at the 10 ps margin
     - 110 buffers, +1.6%, -72.1 ps left
     - 948 buffers, +1.3%, -43.8 ps left (``u_arbiter.g_entry[4].job_q[83]`` SI)
     - 5 buffers, +1.1%, -86.7 ps left

``scripts/clock_skew.tcl`` at SS gave 326.5 to 578.9 ps (mean 517.6, 1st to
99th percentile 117.1 ps) on the first pass's tree, 174.2 to 546.5 ps (mean
466.7, 158.0 ps) for run 1 and 239.3 to 546.5 ps (mean 432.4, 157.0 ps) for
run 2, the low ends being SRAM pins. In run 1 ``hclk`` spread from 15.1 to
85.7 ps as well. Run 2 lowers the mean insertion by 85 ps and needs a
quarter of the hold buffers, but widens the spread and leaves hold open, so
it was not adopted.

What the plan needs
-------------------

The measured trees show what the plan has to supply that the tree builder
does not:

- A gate is a leaf of the register tree and drives its own flops within its
  40 um tile without a further tree, sized for that load (the 196 copies
  with more than 32 flops need a finer tile). 1,082 of the 1,278 gate pins
  drive 32 flops or fewer.
- The ungated registers (595) are matched to one gate delay by a buffer
  level of their own, so that no latency balancer pads the tree.
- The SRAM tap is bounded on both sides: input hold at FF and read-data
  hold, so the advance stays between the 65 ps of input hold and about
  130 ps.

Run 4: gates drive their registers directly
-------------------------------------------

A fourth tree followed the first two points of the plan above, on the
placement of the RTL with the registered reset copies and the decoder-room
floorplan (``e72bbec``). ``flow/clock_gates.tcl`` split every copy with more
than 32 registers again into 20 um tiles (477 more copies) and sized each
gate for its load (1,076 ICGx2, 536 ICGx4, 179 ICGx5). The tree was built on
the root net alone (``-no_insertion_delay -clk_nets clk``), so that each gate
drives its registers without a tree below it::

   [INFO CTS-0010]  Clock net "clk" has 2680 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 316.
   [INFO RSZ-0032] Inserted 10773 hold buffers.

``scripts/clock_skew.tcl`` at SS (SRAM pins left out, placement parasitics)
read 358.6 to 546.2 ps over the 23,877 register clock pins (mean 447.3 ps,
147.2 ps from the 1st to the 99th percentile), against 415.3 to 559.2 ps
(mean 481.8 ps, 110.8 ps) for the committed tree on the same RTL. The
insertion fell by 34 ps but the spread grew, and hold repair needed nearly
three times the buffers (+1.9% area), so run 4 was not adopted either. The
spread by sink group was not measured on run 4, so why it grew is not known.
Four attempts have now missed the plan, and the clock target stays open with
the committed tree's figures.

Not run or not checked
----------------------

- No tree met the plan. Run 4 did not add the ungated registers' own
  buffer level nor the bounded SRAM tap.
- The fast corner was not measured on runs 1 to 3, nor TT slew. Slew is the
  SS figure at register clock pins.
- Nothing was routed or extracted, so every figure is a placement estimate.
- The sign-off command was not run on any of these trees.
- The frozen RTL was not used. The placement is the first pass's.

Specification paragraph
-----------------------

The core clock is distributed by one tree from the ``clk`` pin in which every
clock gate is a leaf beside the ungated registers, and each gate (or its
copy in a 40 um tile of its registers) drives its own registers directly.
The ungated registers are held one gate delay behind the tree's leaves, so
that every flip-flop sees the same number of stages. At SS with OCV the
insertion delay is at most 300 ps, the flip-flop clock pins lie within 60 ps
of each other, and the registers of every interface lie within 50 ps of the
mean arrival, which is the reference of the port budgets. The SRAM clock
pins are the one intended exception. They are advanced by 65 to 130 ps
against their address and data registers, at most so much that the read-data
registers keep their hold. Clock slew at the register and SRAM pins is at
most 50 ps at TT, which leaves 10 ps against the specification's 60 ps.
