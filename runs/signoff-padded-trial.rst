Sign-off checks on the padded trial's two-round route (a measurement)
====================================================================

The first routed database of the current RTL (registered reset copies, read
band, sized scan flops) is the padded trial's (run B of the run record Cell
padding and delay cells for hold, trial commit ``19b439f``), routed to the
end of round 1 only (27,886 router violations left). It is not a candidate
for sign-off: its routing is unfinished, and its placement padding was
rejected. It was taken through the ECO stage without a repair round and the
final stage, and six of the sign-off command's timing and layout checks were
run on it, to see the classes other than routing on the current RTL for the
first time since the first pass::

   make final NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=1 ECO_ROUNDS=0
   signoff run signoff/spu.toml -D revision=base -j 8 \
       --only parasitics,slack,clocks,electrical,power,ir --out build/signoff-B

With ``--only`` the run is no sign-off. DRC, LVS, routing, antennas, the
gate-level runs, equivalence and the rest were not run. The global route of
run D (run record above) ran beside it. SRAM timing and power rest on their
typical-only views, so every figure through an SRAM is an estimate.

ECO stage extraction (``5_eco.rpt``, OpenRCX with the platform's rules):
setup -359.8 ps, TNS -129,414.7 ps, 907 endpoints; hold +0.5 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - parasitics
     - PASS, 3 of 3
     -
   * - slack
     - OPEN, 38 of 42
     - ``func`` setup -359.8 ps at SS (901 of 51,791 endpoints, TNS
       -129.3 ns), -140.1 ps at TT, -33.7 ps at FF, all on a lane's key
       register to its context row registers (``g_lane[3]``); ``func`` output
       setup -1.2 ps at SS on ``bmp_tvalid`` from ``port_rst_n``. Hold is met
       in both modes at SS and FF (worst +0.5 ps, ``func`` at SS, an SRAM's
       read data to ``g_bank[11]``'s read register), and ``shift`` setup is
       met.
   * - clocks
     - OPEN, 13 of 16
     - ``clk`` port-register skew 116.2 ps at SS (37 of 1,286 port registers
       more than 50 ps from the mean of 431.2 ps; the farthest
       ``u_loader.state_q[0]`` at 547.4 ps), 108.2 ps at TT, 106.2 ps at FF;
       the clock-pin slew item passes (the first pass had one pin at
       60.24 ps)
   * - electrical
     - OPEN, 1 of 13
     - slew: 905 pins over at SS (worst 976.8 ps at ``g_bank[6]``'s read
       register input, against 320 ps), 370 at TT, 307 at FF; capacitance:
       15 pins over at each corner, worst 47.0 fF on ``hold22366/Y`` (an HB
       delay cell) against 23.04 fF
   * - power
     - PASS, 4 of 4
     - 158.5 mW (the run's figure; an estimate, SRAM power as their views state)
   * - ir
     - PASS, 2 of 2
     - static drop 1.08% on ``VDD`` and 1.09% on ``VSS`` (worst 7.59 and
       7.63 mV), fed over the M9 pin shapes (an estimate: SRAM power as
       their views state)

Reading
-------

* Hold is met everywhere for the first time: the first pass missed by
  63.5 ps at SS and 69.4 ps at FF. The tree with the SRAM clock taps and
  hold repair with the flow's 10 ps margin now hold through extraction, on
  this database.
* Setup at -359.8 ps is the detours of an unfinished route on top of the
  padded placement (-208.6 ps at its global route, -41.4 ps at the end of
  repair). It says little about the committed flow, whose global route ends
  at -69.1 ps.
* The slew and capacitance misses sit on the routed detours and on HB delay
  cells driving long wires: a weak delay cell used as a hold buffer far from
  its load. If the delay cells are adopted, their use needs a cap on the
  load they may drive (for example keeping them to short nets in hold
  repair), or repair_design after hold repair.
* The port registers' skew (116.2 ps against 50) is the class that the
  first pass showed (118.1 ps): the tree's spread, which four rebuilt trees
  have not closed, and it does not change with the placement.
* The drop is within the 3% limit with margin, as in the first pass.

The run ended ``SIGNOFF PARTIAL spu-base (not signed off): 3 passed; open:
slack, clocks, electrical``, with ``figures: power_mw=158.5 period_ns=1
setup_slack_ns=-0.35982 hold_slack_ns=0.000546``. It took 28 minutes at 8
jobs (the clock audit 1,656 s).
