First routing of the base revision
==================================

Global routing of the clock-tree database of ``e133edc`` (``runs/cts-sram-taps.rst``),
then detailed routing. The global route that the flow keeps ran with the
committed ``flow/grt_layers.tcl`` and ``flow/route_report.tcl`` hooks, at
4 threads, in a separate work folder, and its results were copied into
``build/base`` with the stage stamp written for those inputs (``make grt
ORFS=true``); the scratch copy of the hook file was byte for byte the
committed one. Detailed routing then ran as ``make route NUM_CORES=14``.

Global route with the stock layer adjustments
---------------------------------------------

``make grt NUM_CORES=8``, the platform's flat 0.25 on M2 to M7. The router's
congestion reports (``congestion-N.rpt``) gave, as summed overflow::

   after  5 rounds: 12,940
   after 10 rounds:  5,135
   after 15 rounds:  2,113

All of the 10,037 congested tiles after 5 rounds were horizontal, over the
innermost bank columns (x 60 to 100 um and 160 to 200 um) and at the spine's
south end, on nets such as ``g_bank[*].u_bank.sram_data[*]``: M6 is the only
east-west layer over a column, and a tile there had 6 or 7 tracks left after
the derating. The clock tree had added 6,680 clock nets with double spacing
and 3,647 hold buffers since the placement estimate (932 after 10 rounds).
The run was stopped after 16 rounds, at about 1.2 minutes a round.

Global route with adjustments by layer
--------------------------------------

``flow/grt_layers.tcl`` keeps 0.25 on M2 and M3, and takes 0.20 on M4, 0.15
on M5 and 0.10 on M6 and M7: the upper layers have no cell pins and few vias,
and their power straps are already blockages. Overflow by round::

   after  5 rounds: 1,042
   after 10 rounds:   198
   after 15 rounds:     3
   final (16 rounds):   0

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              697376        378738           54.31%             0 /  0 /  0
   M3             1044690        613774           58.75%             0 /  0 /  0
   M4              814734        378925           46.51%             0 /  0 /  0
   M5             1166075        488035           41.85%             0 /  0 /  0
   M6             1270752        681811           53.65%             0 /  0 /  0
   M7             1206820        230795           19.12%             0 /  0 /  0
   Total          6200447       2772078           44.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1853178 um

M6 crossings over each bank column (``5_grt_m6.rpt``, guides that cross the
column's middle), against the placement estimate:

.. list-table::
   :header-rows: 1

   * - Column centre (um)
     - Banks
     - Placement
     - Global route
     - Share of 2,625 tracks
   * - 25.75
     - west, outer
     - 922
     - 1,213
     - 46.2%
   * - 42.47
     - west
     - 928
     - 1,215
     - 46.3%
   * - 74.31
     - west
     - 1,335
     - 1,511
     - 57.6%
   * - 91.03
     - west, innermost
     - 1,284
     - 1,585
     - 60.4%
   * - 178.92
     - east, innermost
     - 1,412
     - 1,590
     - 60.6%
   * - 195.64
     - east
     - 1,420
     - 1,596
     - 60.8%
   * - 227.48
     - east
     - 1,068
     - 1,361
     - 51.8%
   * - 244.20
     - east, outer
     - 1,039
     - 1,356
     - 51.7%

The innermost west column now carries 1,585 crossings against the plan's
budget of about 1,250 (75% of the tracks left after adjustment and straps),
so design review R10's budget is exceeded by 27%, though global routing
fits.

Repair at global route
----------------------

The flow's repairs on global-route parasitics took most of the 8,247 s
(pin access 800 s, routing 1,069 s, ``repair_design`` 601 s for 612 slew and
13 capacitance misses with 1,016 buffers, ``repair_timing`` 5,019 s)::

   final |      40 |     876 |      276 |      7 |   107 |    +0.1% | -103.023 |   -12909.5 |    -5010.0 |    119 | g_lane\[1\].u_lane.res_data\...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1819 endpoints with hold violations.
   final |       0 |      11 |            0 |    +0.9% | -57.942 | -2072.341 | g_lane[1].u_lane.cur_key_q[47]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

No antenna violation was found after global routing (``ANT-0002``).

The report hook, with both corners loaded in the routing session, read the
end of the stage as setup -251.2 ps (TNS -20,140 ps) and hold -55.0 ps
(``5_grt_timing.rpt``). A separate session on ``5_1_grt.odb`` gave the
worst setup path in full (slow corner)::

   Startpoint: u_core_reset.rst_n$_DFF_PN0_
   Endpoint: g_bank[0].u_bank.u_read_gate.u_icg_tile3 (clock gating check)
     ...
     151.6  573.9 ^ wire19342/Y (BUFx12f_ASAP7_75t_SL)
      78.9  652.8 ^ clkbuf_leaf_52_clk_regs/Y (BUFx12f_ASAP7_75t_L)
      ...
     325.4 1513.2 v wire19098/Y (BUFx12f_ASAP7_75t_SL)
      ...
    1400.3 ^ g_bank[0].u_bank.u_read_gate.u_icg_tile3/CLK (ICGx2_ASAP7_75t_L)
    -251.2   slack (VIOLATED)

Diagnosis: every clock gate opens under reset (``enable | !rst_n``), so the
core reset register drives each of the 1,027 gate copies within one cycle.
That register sits on the ungated register tree, whose root carries 13 delay
buffers (about 250 ps) to match the gated branches, so it launches at 657 ps
while a gate copy near its tile captures at 400 ps of the next cycle. The
launching register's clock, not the logic, costs most of the path. The next
change is to clock the reset register from an early net of the tree (useful
skew, as for the SRAMs), which is not in this run.

The worst hold endpoints are SRAM read data registers
(``g_bank[11].u_bank.rd_data[*]``, -5.2 ps at the fast corner in the
separate session): global-route parasitics put 140 ps on the clock net
``clkbuf_leaf_241_clk`` at FF, where the placement estimate had 46 ps.

Detailed routing
----------------

``make route NUM_CORES=14`` on this global route. The first round took
55 minutes 35 seconds (11 h 55 min of CPU time) and ended with::

   [INFO DRT-0199]   Number of violations = 88852.

Its memory rose to about 40 GB during the first round (peak 42.5 GB), so a
32 GB swap file was added to the machine while it ran. The second round
reached 30% after 25 minutes, at 45.9 GB, and 80% after about 65 minutes,
with the count of violations down to 39,009 (the router's "Completing 80%"
and "Completing 90%" lines). It was stopped at 90% of the second round, after
2 h 20 min, to free the machine for the CI run before the work landed, so
there is no routed database, final DRC count or extracted timing from it.
The first pass (``first-pass.rst``) later routed this global route with round 0 alone.
