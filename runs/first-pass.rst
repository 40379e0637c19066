First pass to GDS and the first whole sign-off run
==================================================

The base revision was carried from the global route of ``runs/first-route.rst``
to a routed database, GDS and a whole ``signoff run``, on branch
``first-pass`` at ``bd9d359``. Its RTL is that of ``d0b6976``, before the RTL
freeze, and its flow is the committed one up to global routing. The only
change is that detailed routing stops after round 0
(``DETAILED_ROUTE_END_ITERATION = 0``). A full detailed route had needed over
two hours for its first two rounds without converging (``runs/first-route.rst``),
so the whole pass could not have run in one working session. The database is
therefore routed, but with every violation of the router's first round left
in. The sign-off record ``runs/signoff.csv`` comes from this run (commit
``50b4fa7``).

.. image:: first-pass.png

The picture shows the routed cells (``flow/layout_image.py`` on
``6_final.odb``); ``first-pass-markers.png`` is the flow's own routing
picture with the router's markers, reduced in size with ImageMagick.

Detailed routing
----------------

Round 0 took 58 min 33 s at 14 threads (12 h 56 min of CPU time, peak
44.0 GB) and left the same count as the first attempt::

   [INFO DRT-0199]   Number of violations = 88852.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5 ...
   Short                0   6810    460   3876     91   2603    206   1362
   eolKeepOut           0  16830      0   4926      0   6086      0   1482
   Metal Spacing       74   2041      0   6943      0   3057      0   1275

Of the 51,200 markers in ``5_route_drc.rpt``, 4,666 involve a supply net.
Counted in tiles of a tenth of the die each way, 40% lie in the band above
the bank columns (y above 168 um), most of them over the west wing between
x = 54 and 108 um (up to 3,024 in one tile), and most of the rest in the
narrow channels between the bank columns. The band above the columns is the
densest placement in the picture, with the lanes' and the crossbar's
registers. That is where the next placement must leave more room.

Sign-off
--------

``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` ran the final stage (fill,
extraction, GDS, about 7 minutes) and then ``signoff run signoff/spu.toml
-j 14 --out build/signoff/spu-base --record``, which took about 33 minutes
and ended::

   SIGNOFF FAIL spu-base (not signed off): 5 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, antenna, power, ir,
   corners, parasitics, sdc, constrained, exceptions, goals, record; open:
   routing, drc, lvs, slack, clocks, electrical

Every check in the failed list failed only on its own open row in
``signoff/pending``, with "nothing fails under the pending row", so on this
database they pass: the gate-level runs on the synthesized and the final
netlist (20 of 20), both equivalence proofs, structure, crossings, placement
and taps, macros, the supply grid, power, IR drop, the corners and
parasitics, and the constraint checks. Those rows have been removed. The
checkout was outside the project's usual folder, so ``lock`` printed N/A;
``signoff lock`` in the project folder passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, ``func``
     - -385.6 ps at SS (1,522 of 51,311 endpoints, TNS -118 ns), -214.3 ps
       at TT, -118.5 ps at FF
   * - Hold, ``func``
     - -63.5 ps at SS (167 endpoints), -44.4 ps at TT, -69.4 ps at FF
   * - Setup, ``shift``
     - +923.8 ps at SS
   * - Hold, ``shift``
     - -337.1 ps at SS (201 endpoints), -214.5 ps at FF
   * - Port skew, ``clk``
     - 118.1 ps at SS against 50 ps (411 of 1,280 port registers)
   * - Clock slew
     - 60.24 ps at TT against 60 ps (one pin)
   * - Electrical
     - 1,706 pins over the slew limit at SS (worst 806 ps on ``wire19098/A``),
       14 over the capacitance limit
   * - Router check
     - 61,850 violations; 3,325 shorts in the trace
   * - DRC
     - 2,807 markers in 19 rules on 114 of 567 windows (105,062 more in
       rules that stock blocks break too, not judged)
   * - LVS
     - shorts (the router's), every other item passes
   * - Static IR drop
     - 1.68% (11.7 mV), fed over the M9 pin shapes (an estimate: the SRAMs'
       power is only what their views state)
   * - Power
     - 162.0 mW, of which 121.9 mW in the SRAMs (typical-only views, an
       estimate)
   * - Utilization
     - 63.73% standard-cell utilization routed (52% at the floorplan),
       102,580 placed cells
   * - Gate-level runs
     - 20 of 20, on the synthesized and the final netlist from every start

The worst setup paths are those of ``runs/first-route.rst``, from the core
reset register to the clock gates' enables, now 385.6 ps short at SS. The
reset's buffer chains drive 30 to 50 loads a stage, and each split clock gate
takes its enable over its own buffered net across the gate's 40 um tiles, so
the data path is about 770 ps long before routing. A trial tree for the reset
net alone (a buffer per tile of loads, placement estimates) did not help: the
region buffers then drove long wires of up to 420 ps, and the enable nets
behind the gates' own logic were untouched. It was not kept.

The ``shift`` hold misses run from the register bus's held request
(``u_regs.u_slave.request_address[1]``, ``hclk``) into the core's command
register (``clk``). In ``func`` that crossing is bounded by
``set_max_delay`` and has no hold check. In ``shift`` both clocks share an
edge, and the path into the scan flops' D pins is timed although scan_en
selects their scan input. The shift constraints now leave out hold from
either clock into the other clock's D pins, and keep the scan inputs, the
lockup latches and every path within one clock. ``signoff run --only
slack,exceptions,sdc,constrained`` with that change on this database gave
``shift`` hold of -63.5 ps at SS, the same SRAM read register as in ``func``,
and the exceptions check passed apart from its stale pending row. The
remaining ``shift`` miss is output hold on ``scan_out[15]`` (-167.3 ps at SS),
where chain 15 ends on a register-bus flop (``u_regs.u_slave.request_write``)
while the scan outputs are budgeted against ``clk``. The sdc and constrained
checks of that run were cut off by its 40-minute time limit, so they are not
judged for the change.

The ``func`` hold misses are SRAM read data registers
(``g_bank[11].u_bank.rd_data[117]``, -63.5 ps at SS) and lane key registers
(-69.4 ps at FF), left because the router's round 0 detoured their nets.

Project scripts
---------------

On ``6_final.odb`` after the sign-off run:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/utilization.tcl``
     - 63.73% (110,711 cells and taps)
   * - ``scripts/slvt_share.tcl``
     - 7,782 of 102,580 cells SLVT (7.6%)
   * - ``scripts/clock_skew.tcl``, SS
     - ``clk`` late arrival 310.1 to 662.7 ps (mean 528.2), spread 352.6 ps,
       181.5 ps from the 1st to the 99th percentile; ``hclk`` 117.0 to
       133.7 ps; SRAM clocks 79.8 to 160.9 ps ahead of their earliest
       registers
   * - ``scripts/clock_skew.tcl``, FF
     - ``clk`` late arrival 191.4 to 457.8 ps, spread 266.5 ps; ``hclk``
       67.8 to 77.3 ps
   * - ``scripts/scan_flush.sh``
     - PASS, 16 chains of 1,477 or 1,478 flops, 1,734 shift cycles (356 s)
   * - ``scripts/four_state.sh``
     - PASS, 18,657 samples known

``make signoff`` first looked for the extracted parasitics under the wrong
names, so its clock-skew step failed; the two corners were then run by hand
(``make clock-skew SKEW_DB=6_final.odb`` with the run's
``parasitics/SS.spef`` and ``FF.spef``), and the Makefile now finds them.

Time from a clean checkout
--------------------------

No single run has gone from a clean checkout to GDS. Summed from the stage
logs of the runs that built this database: synthesis 2 min, floorplan 1 min,
placement 8 min (4 threads), clock tree 9 min, global route with repair
2 h 17 min (4 threads, of which about 84 min in repair_timing), detailed
route round 0 59 min (14 threads), final stage and GDS 7 min, sign-off run
33 min (14 jobs), project scripts about 10 minutes. That is about 4 h 30 min.

Not run
-------

- The full detailed route. The database keeps the violations of round 0.
- The frozen RTL (``ae7b304``) has not been placed or routed.
- ``make views`` ran on this database after the sign-off run, one corner a
  session, and wrote the abstract LEF, netlist, SDC, SPEF, GDS and a Liberty
  model for each corner. Its clock-to-output for ``res_valid`` is 1,024 ps
  slow and 715 ps fast at the smallest load, counted from the clock pin.
  Nothing has read these views yet.
