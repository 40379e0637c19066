Detailed route on the resistance-aware global route, and timing on its wires (a measurement)
============================================================================================

Question
--------

The base's global route of the current RTL (register bus held idle by
``hresetn``, ``7064499``) ends met on the correlated estimates with the
resistance-aware layer assignment (``lane-region.rst``, flow of
``814e6e5``), where it read -249.8 ps without it. Round 0 of the detailed
route on it left 15% more violations than on the global route before, and
was slower. Two things were open: how the later rounds follow, and whether
the setup gained at global route holds on the routed wires, against the
-115.6 ps that the sign-off command read on the last capped route, of the
RTL before the reset change (``eco-routed.rst``, ``7362fb4``).

Run
---

At ``a597bdd``, on the stage cache of the base (every stage through global
route with the outputs of ``lane-region.rst``'s runs, stamps valid at that
commit), as the only job on the machine::

   make route NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=3 DETAILED_ROUTE_STOP_MINUTES=200

The cap would have ended the route after schedule round 3 (round 2 is left
out by the flow); the time limit was set so that the route ends after round
1 if that round ends more than 200 minutes after the router began, which it
did. The route stage kept its database as ``5_2_route_part.odb`` and failed,
as the flow does for a stopped route. That database was then taken, as a
measurement and with no stamp written, through the flow's own ECO stage
(``ECO_MODE=vt ECO_ROUNDS=2``: threshold-voltage swaps on OpenRCX
extraction, no wire moved) and final stage (``do-finish do-gds``), called
directly on ORFS's Makefile with the arguments that ``make eco`` and
``make final`` give, and measured with::

   signoff run signoff/spu.toml -D revision=base -j 12 \
       --only parasitics,slack,clocks,electrical,power,ir --out build/signoff/cap1

With ``--only`` the run is no sign-off: routing, DRC, LVS, antennas,
gate-level runs, equivalence, crossings and the rest were not run, and
with 21,912 router violations left their figures would describe the stop,
not the layout. Memory was read by ``free -m`` every five minutes.

Router
------

.. list-table::
   :header-rows: 1

   * - Schedule round
     - This run (12 threads)
     - Global route before the assignment (``route-steps.rst``, 12 threads)
   * - 0, all nets, guides followed
     - 72,734 violations, 84 min 19 s
     - 63,209, 51 min 25 s
   * - 1, all nets
     - 21,912, 2 h 25 min 14 s
     - 16,072, 1 h 24 min 49 s
   * - Stage (pin access, rounds, write)
     - 3 h 57 min 51 s, stopped before round 2 at 236 minutes
     - 5 h 10 min to the end of round 11 (191 violations)
   * - Peak memory
     - 47.3 GB resident (``time``; the router's own figure 46.2 GB), with
       1.5 GB of the machine's 48.3 GB left at the worst reading (02:55,
       round 1 at 80%)
     - 44.1 GB

Round 0 gave the same count as the stopped run of ``lane-region.rst`` (same
inputs, same threads), 6.4 minutes slower. Round 1 left 37% more violations
than on the global route before and took 71% longer. After round 1 the
route holds 1,330,276 um of wire (M2 118,022, M3 241,375, M4 249,433, M5
222,650, M6 385,454, M7 113,339) and 1,484,224 vias, against 1,356,591 um
(M7 95,846) before.

``scripts/marker_map.py`` on the router's report after round 1
(``route-round1-markers-ra.png``, 5 um tiles, colour full at 165 markers,
north up)::

   by layer: M1 61, M2 5039, M3 3762, M4 7219, M5 1985, M6 1675, M7 219,
             V2 30, V3 772, V4 724, V5 240, V6 186
   by type: Lef58EolKeepOut 8784, Metal Spacing 4741, Short 3112,
            Lef58CutSpacingTable 1862, Lef58SpacingEndOfLine 1859, Recheck 1462
   y 103.8 to 129.8 um: 10222 (46.7%)
   y  77.9 to 103.8 um:  5416 (24.7%)
   densest tiles (x, y): 140, 110: 387; 190, 115: 348; 140, 105: 295

``route-round1-ra.png`` is the flow's own routing picture of the finished
measurement database (``final_routing.webp.png`` of the final stage,
reduced to 800 pixels wide with ImageMagick), the router's markers drawn as
white crosses.

71.4% of the markers lie in the two eighths of the die around the read
band (68.5% after round 1 before), densest where the band meets the spine,
the same shape as ``route-round1-markers-adopted.png``. M4 now holds the
most (7,219 against 4,932 before) and M6 1,675.

Timing on the routed wires
--------------------------

The ECO stage's own extraction (``5_eco.rpt``, OpenRCX with the platform's
rules, no OCV):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup
     - TNS
     - Endpoints
     - Hold
   * - After round 1, before repair
     - -32.4 ps
     - -527.3 ps
     - 52
     - +2.1 ps
   * - After the first round of swaps (41 cells)
     - -6.4 ps
     - -7.7 ps
     - 2
     - +2.1 ps
   * - After the second (2 cells)
     - +0.2 ps
     - 0
     - 0
     - +2.1 ps

At the same point of the route before the assignment (round 1 of the
adopted flow, ``route-two-rounds.rst``, RTL before the reset change) the
same extraction read -196.6 ps, TNS -42,653.9 ps on 615 endpoints.

Sign-off command
----------------

The run took 41 min 33 s at 12 jobs (2.9 GB peak); the five other groups
ended within 16 minutes, and the clock group took 2,488 s. Figures at SS
unless named, ``func`` unless named; paths through an SRAM and power and IR drop are estimates (the
SRAM views are typical only).

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Figures
     - Capped route of the RTL before the reset change (``eco-routed.rst``)
   * - parasitics
     - PASS, 3 of 3
     -
     - PASS
   * - slack
     - FAIL, 35 of 43
     - setup met at SS, TT and FF in ``func`` (worst +0.2 ps at SS on a
       ``clk`` path; ``hresetn`` to ``ahb_resp`` +11.9 ps, to
       ``ahb_readyout`` +21.0 ps, of their 100 ps); hold -2.8 ps at SS on 2
       endpoints (``code_tdata[192]`` into a code buffer stage register) and
       -0.6 ps at FF on 1 (``code_tvalid`` into the code buffer's write
       slot), the same in ``shift``; in ``shift`` the output setup of
       ``hresetn`` to ``ahb_resp`` and ``ahb_readyout`` misses by 1,588.1 ps
       at SS (1,565.1 at TT, 1,552.4 at FF), see below
     - setup -115.6 ps, 422 endpoints, TNS -21.89 ns; hold -2.9 ps at SS,
       -6.8 ps at FF
   * - clocks
     - FAIL, 14 of 17
     - clk port-register skew 56.6 ps at SS (40 of 1,286 port registers
       over; ``u_results.lane_room[4]``), 50.3 ps at TT (1 over), 48.6 ps at
       FF; hclk 8.3 ps; clock slew 28.5 ps at TT; the tree reaches 23,971
       clock pins
     - clk port-register skew 67.1 ps at SS, 62.6 at TT, 61.1 at FF
   * - electrical
     - FAIL, 1 of 14
     - 135 pins over the 320 ps slew limit at SS (worst 517.4 ps at
       ``place19327/A``, and 516.0 ps at a code buffer stage register's
       ``SE``), 39 at TT, 25 at FF; one pin over the capacitance limit
       (26.85 fF against 23.04), the same in ``shift``
     - 547 pins over at SS (484.4 ps); one pin over the capacitance limit
   * - power
     - PASS, 4 of 4
     - 158 mW (estimate)
     - 158.1 mW
   * - ir
     - PASS, 2 of 2
     - VDD 1.48%, VSS 1.34% (estimates)
     - 1.58%

The slack, clocks and electrical groups also failed their item
``pending/run``: their pending rows name the missing routed database, which
this measurement's ``6_final.odb`` supplied in the build folder. After the run the
measured databases were moved out of ``build/base`` (below), so the row holds
again for the flow as committed.

``shift``'s output miss is a conflict of constraints that the register bus
reset change brought in, not a slow path: the path is 88.1 ps long. The
reset pins' bound (``set_max_delay 1000`` from ``rst_n`` and ``hresetn``,
the specification's 1.0 ns) is shared by both modes, and in ``shift`` the
bus outputs carry the shift mode's 2,500 ps output delay (a quarter of the 10
ns period), so the bound leaves -1,500 ps. Before the change no path ran from
``hresetn`` to an output. What the tester does with the resets while
shifting is not stated in the Specification, section Clocks, resets and modes, so no
constraint was changed here.

Reading
-------

The resistance-aware global route keeps its setup gain on the routed wires.
At the same point of the route, the ECO stage's extraction reads -32.4 ps
on this global route against -196.6 ps on the one before, and 43
threshold-voltage swaps took it to met; the sign-off command then reads
setup met at every corner in ``func``, where it read -115.6 ps on the last
capped route of the RTL before the reset change. The figure is of a route
stopped after round 1: its 21,912 violations are shorts and spacing faults
on wires that mostly follow the guides, and the later rounds reroute the
nets at a violation, leaving the guides, which lengthens some of them.
So the slack of a finished route is not known: the core paths read +20.8
ps at global route on the correlated estimates and -32.4 ps on these wires
before the swaps, so some of the loss from global route to the finished
route is already in this figure and the rest is not.

The cost is in the detailed route: 37% more violations after round 1, 71%
more time for that round, and a peak of 47.3 GB on a 48.3 GB machine at 12
threads. Rounds from 3 on, which on the global route before took the count
from 16,072 to 2,881 in 55 minutes and on to 191 by round 11 in 2 h 54 min
more (``route-steps.rst``), were not reached. If they slow down as rounds
0 and 1 did (by 1.7 times), the route to round 11 on this global route
takes about 8.7 hours, more than a run can hold the machine, and at 12
threads it runs within 1 GB of the memory.

The hold misses are on input ports into the code buffer, by 2.8 ps, where
the flow's hold margin of 10 ps at global route was used up by the routed
wires; the ECO stage in its threshold-voltage mode does not repair hold.
The ``shift`` miss on ``hresetn`` to the bus outputs is a conflict of the
constraints, not of the layout (above).

After the run, the measured databases (``5_2_route.odb`` copied from the
kept ``5_2_route_part.odb``, ``5_3_fillcell.odb``, ``5_route.odb`` and the
final stage's outputs) were moved from ``build/base`` into a folder of
their own, so that the stage cache holds only what the committed flow made:
every stage through global route, and the stopped route as
``5_2_route_part.odb`` with its state.
