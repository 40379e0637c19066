Final revision on the distributed reset
=======================================

The final revision adds the run-length decoder (``rle_decoder``) between the
code buffer and the filter. The patch in ``eco/final/rle_decoder.patch`` adds
``rtl/rle_decoder.sv``, inserts it in ``rtl/spu.sv`` and updates the
Interface document's Bitmap section. ``eco/final/apply.sh`` applies it to a
copy of the base RTL, which stays as frozen.

The base now distributes the core reset through one register a unit, and
each unit registers it again beside its own flops. The patch was made against
the earlier base and no longer applied::

   1 out of 1 hunk FAILED -- saving rejects to file rtl/spu.sv.rej

It was regenerated so that the decoder is a unit like the others. ``spu.sv``
gives it its own register of the synchronized reset (``decoder_rst_n``), its
port is ``rst_in_n``, and it registers that once more as ``rst_n`` beside its
flops. Its three clock gates load registers that take no reset, so they stay
``clock_gate`` and none needs ``reset_clock_gate``. The decoder's rules and
its data path are unchanged. The core still leaves reset on the fourth
``clk`` edge after ``rst_n`` rises, with the decoder in step with the filter.

Build
-----

``make REVISION=final final`` applies the patch to ``build/final/src`` and
runs the base's flow scripts and ``flow/config.mk`` under
``build/final``, with the results in ``build/final/results/asap7/spu/final``.
The final is placed afresh in the frozen outline. Its pins are not placed by
``flow/pins.tcl``. The step ``frozen-pins`` first brings the base to GDS,
then ``flow/write_pins.tcl`` writes every pin shape of the base's
``6_final.odb`` to ``build/final/frozen_pins.txt``, and ``flow/frozen_pins.tcl``
places each final pin at that layer and box. The final's floorplan stamp
hashes the pin file, so a base rebuild that moves a pin reruns the final from
its floorplan, and one that moves none leaves the final's stamps as they are.
``make gds`` builds both revisions, and ``make signoff`` signs off the base
and then the final. The base's targets, stamps and results are unchanged.

The final's sign-off is ``signoff run signoff/spu.toml -D revision=final``,
which includes the specification's limits and ``signoff/final.toml``. That
file holds the final's design file (``designs/spu-final.json``), its
``[files]``, a ``[frozen]`` table on ports, pins and outline against the
base's routed database, and two goals: at least 1,000 bitmap beats per
kcycle on run-length pages, and at most 56% standard-cell utilization.
``signoff/final.toml`` is a revision file and cannot run on its own::

   SIGNOFF ERROR: signoff/final.toml: kind must be one of block, cells, analog, models

Area
----

Both netlists were synthesized as in the run record Area of the run-length
decoder before RTL freeze (Yosys 0.69, ASAP7 LVT at SS, one thread).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before the reset change (um2, cells)
     - On the distributed reset (um2, cells)
   * - Base
     - 10,380.2, 66,297
     - 10,457.3, 66,885
   * - Final
     - 11,108.3, 73,193 (1.070 times the base)
     - 11,210.3, 73,780 (1.072 times the base)

.. code-block:: text

   Chip area for module '\spu': 10457.315460
   Chip area for module '\spu': 11210.343300
       24803 7.23E+03   DFFHQNx1_ASAP7_75t_L
         374  103.605   ICGx2_ASAP7_75t_L

The final adds 753.0 um2, 1.072 times the base against the limit of 56/52 =
1.077. These are synthesis areas. The placed final has not been built.

Tests
-----

The decoder's unit testbench passed on the patched copy::

   sh eco/final/apply.sh /var/cache/spu/final-rtl
   python3 eco/final/bench/run.py /var/cache/spu/final-rtl/rtl 1 /var/cache/spu/final-work
   PASS random_seed1                 1403 in, 327187 out expected, 327187 out seen, 0 mismatches, 0 handshake errors
   PASS rate_16_codes_a_beat         400 in, 400 out expected, 400 out seen, 0 mismatches, 0 handshake errors
        1.000 bitmap beats and 1.000 code beats per cycle, 402 cycles from first code beat to last bitmap beat for 400 + 400 beats
   UNIT BENCH PASS

All 27 of its cases passed, with the same rates as before the reset change.

The top-level testbench selects the revision with ``+revision=final``. The
reference package expands run-length beats into decoded beats for the
checker in that case, and flags them as unsupported otherwise. Three tests
run only on the final. ``rle`` covers the Interface document's example of
runs of 20 and 12, runs of one and of sixteen, uneven runs packed across
beats, ``code_tlast`` on a partly filled beat, and format changes between
pages and inside one, then random pages under back pressure with a commit
between them. ``rle_reset`` asserts the core reset and then the register bus
reset in the middle of a run-length page, with the page's later beats held
valid. ``rle_workload`` keeps a stream of 16 to 64 codes a beat, in runs of
at least two, at full rate and prints the bitmap rate over 4,000 cycles. The
Python model has the same expansion, and its tests pass (39 tests).

``signoff run signoff/spu.toml -D revision=final --only design,bench -j 3``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        14 of 14 items passed, 107 s
   figures: bench_bounds_per_kcycle=750 bench_bitmap_beats_per_kcycle=1000 bench_cycles=16635 bench_rle_bitmap_beats_per_kcycle=1000

The base's configuration gave the same design and bench results as before,
with 10 of 10 runs passing and no run-length figure.

Coverage and mutants on the final RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - coverage
     - 99.754% of lines (810 of 812), 99.627% of branches (267 of 268), the
       misses all in ``ahb_slave.sv``
   * - mutants
     - 28 of 30 drawn, 15 of 20 in control logic

Three of the five control survivors hold ``join_full`` of the decoder at 0.
The decoder then keeps a full decoded beat one cycle longer before it
leaves, which changes no decoded beat. The sustained run-length stream did
not expose it, because its beats carry 16 to 64 codes and a full beat rarely
forms as a later beat joins. Each of these mutants removes the term of one
pair only. A rate test was then added to the run-length workload. For each
split of the eight pairs, the pairs below the split end exactly at a decoded
beat boundary and the others run into the next one, and 100 bitmap beats must
leave in 100 cycles. It catches all three, and the final's mutants then gave
29 of 30 drawn and 19 of 20 in control logic (``signoff run -D
revision=final --only design,bench,mutants`` on the testbench of
``6a26268``). The term of the eighth pair can never be the only
one that fires, so no test reaches it.

The same simulations showed that not every run-length stream passes at one
bitmap beat per cycle. Beats of eight runs of two, each shifted by one code,
gave 50 bitmap beats in 100 cycles, because a pair of the next code beat can
only take the slot of a spent pair. The Interface document, section
Run-length decoding, states this in the final revision's patch.

Fill at the floorplan
---------------------

The final's patched RTL of ``2ae09a1`` was synthesized and floorplanned in a
scratch build with the flow's own steps (scan flops, macros, taps, grid), the
base's pin script standing in for the frozen pins, which do not change the
fill. Its standard cells fill 54.78% of the frozen core less the macros
(15,423.9 um2), against 52.54% for the base of the same commit (14,795.0 um2),
a ratio of 1.043, within the final's 56%::

   fill 54.78% cells 15423.9 um2 core 264.330 x 203.310 insts 91593
   fill 52.54% cells 14795.0 um2 core 264.330 x 203.310 insts 87591

Not run
-------

- Neither revision was built to GDS, so the ``frozen-pins`` step has not run
  under make, and the final's utilization at the floorplan, timing and every
  layout check are open. The two pin scripts were run by hand on a base
  floorplan: ``flow/write_pins.tcl`` wrote 801 pin shapes from
  ``2_floorplan.odb``, and ``flow/frozen_pins.tcl`` placed them on the same
  base's ``2_3_floorplan_tapcell.odb``, where all 801 matched layer and box.
- Gate simulation, equivalence and crossings have not been run on the final,
  nor ``scripts/four_state.sh`` on its RTL. The decoder's step decision still missed the setup uncertainty in the
  earlier record, and its combinational input ready still reaches the code
  buffer.
