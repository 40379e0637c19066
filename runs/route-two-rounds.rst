Two rounds of detailed route on the adopted flow, and sign-off checks on them (a measurement)
============================================================================================

Question
--------

The committed flow's global route (run E1c's, rebuilt from a clean checkout
in ``final-global-route.rst``) routes in detail in about six hours
(``route-full.rst``), which a session cannot hold beside the stages before
it. Two things could be learned within one session: whether a round is
bound by its slowest windows (threads idle at batch ends) or by the work
itself, and what setup, slew and clock skew look like on the adopted flow's
wires, since the only routed database of the current RTL so far is the
rejected padded trial's (``signoff-padded-trial.rst``).

Run
---

At ``d0f5868`` (the flow's inputs are the same at the commit of this
record), on the stage cache of the rebuild::

   make final NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1 ECO_ROUNDS=0
   signoff run signoff/spu.toml -D revision=base -j 12 \
       --only parasitics,slack,clocks,electrical,power,ir --out build/signoff-r2

The sign-off run took 31 minutes at 12 jobs. The cap stops the router after round 1, and the ECO stage then only extracts
and times the routed database (no repair). The route stamp holds the cap, so
a later ``make route`` without it routes again. The router's CPU time was
read from ``/proc`` every minute, the memory by ``free -m`` every five. With
``--only`` the sign-off run is no sign-off: DRC, LVS, routing, antennas,
gate-level runs, equivalence and the rest were not run.

Router
------

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (12 threads)
     - CPU
     - Peak memory
   * - 0
     - 63,562
     - 59 min 17 s
     - 11 h 20 min
     - 40.0 GB
   * - 1
     - 15,969
     - 1 h 32 min 49 s
     - 17 h 55 min
     - 44.6 GB

Both counts are run E1c's, to the violation. In round 1 the process used 11.6
of its 12 threads on average over 92 one-minute samples; only six samples
fell below 11, each at the end of a batch of windows (about every 22
minutes, down to 3.3 threads for a minute or two). So a round is bound by the
work in its windows, not by waiting on the slowest one, and more threads or
a different batch order would not shorten it much: the route's length comes
from how much routing each window holds.

After round 1: 1,356,591 um of wire (M2 122,905, M3 256,330, M4 253,144,
M5 246,812, M6 381,551, M7 95,846). ``scripts/marker_map.py`` on the
router's report (``route-round1-markers-adopted.png``, 5 um tiles, colour
full at 100 markers, north up) counts by layer M2 4,686, M3 3,381, M4 4,932,
M5 1,165, the rest 1,805, and by type end-of-line keep-out 6,624, metal
spacing 3,362, shorts 2,001, end of line 1,442, recheck 1,307, cut spacing
1,186. 68.5% lie in the two eighths of the die around the band (y 77.9 to
129.8 um) and 16.5% in the eighth north of it, in the spine. The densest
tiles are in the spine at the band (x 140, y 105 to 110 um: 238 and 207) and
where the east wing's band meets the spine (x 175 to 190, y 90 to 105 um).
``flow/layout_image.py`` on this run's ``5_2_route.odb`` gives a picture
byte for byte equal to ``route-global-layers.png`` (it draws cells, not
wires, and the placement is E1c's), so that picture stands for this route.
The padded trial's map after its round 1 (``route-round1-markers.png``) has
the same shape.

Timing on the routed wires
--------------------------

The ECO stage's extraction (``5_eco.rpt``, OpenRCX with the platform's
rules, no repair): setup -196.6 ps, TNS -42,653.9 ps on 615 endpoints; hold
-9.1 ps on 4 endpoints. The padded trial read -359.8 ps and 907 endpoints
at the same point.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - parasitics
     - PASS, 3 of 3
     -
   * - slack
     - OPEN, 34 of 42
     - ``func`` setup -196.6 ps at SS (606 of 51,834 endpoints, TNS
       -42.58 ns), from a lane's current key register to its context row
       bound register (``g_lane[2].u_lane.cur_key_q[98]`` to
       ``g_context[2].hi_q[1]``); output setup -8.1 ps at SS from
       ``port_rst_n`` to ``dict_tready``; hold misses by 0.6 ps at SS and
       0.1 ps at TT on one endpoint (``code_tdata[145]`` into a code buffer
       stage register) and by 7.2 ps at FF on four (the arbiter's entry
       registers), the same in ``shift``
   * - clocks
     - OPEN, 13 of 16
     - ``clk`` port-register skew 65.8 ps at SS (49 of 1,286 port registers
       more than 50 ps from the mean of 439.9 ps; the farthest
       ``u_loader.index_q[1]`` at 505.8 ps), 61.4 ps at TT, 60.0 ps at FF;
       the padded trial read 116.2 ps at SS; clock-pin slew passes
   * - electrical
     - OPEN, 1 of 13
     - slew: 539 pins over at SS (worst 713.6 ps against 320), 163 at TT,
       119 at FF; capacitance: one pin over at each corner (``_079328_/Y``,
       23.95 fF against 23.04 at SS)
   * - power
     - PASS, 4 of 4
     - 158.06 mW (an estimate, SRAM power as their views state)
   * - ir
     - PASS, 2 of 2
     - static drop 1.58% on ``VDD``, 1.14% on ``VSS`` (ideal supplies on the
       M9 pins; estimates)

The run's last line::

   SIGNOFF PARTIAL spu-base (not signed off): 3 passed; open: slack, clocks, electrical; not run: lock, design, ...

SRAM timing and power rest on the typical-only SRAM views, so every figure
through an SRAM, the power and the drop are estimates.

Reading
-------

The route is long because of the routing each window holds, not because of
its slowest windows: 12 threads stay busy through a round, so neither more
threads (14 were no faster than 12, ``route-full.rst``) nor router settings
that reorder the windows would shorten it much. A shorter route needs less
routing where the band and the spine gather the banks' read data and the
lanes, which is a matter for the floorplan or the return path's structure,
not for the router.

On the adopted flow's wires, setup misses by about half as much as on the
padded trial's (-196.6 against -359.8 ps, 606 against 901 endpoints), on the
same class as at global route (a lane's key to its context bound registers),
and slew misses fall from 905 to 539 pins at SS. Hold is within 7.2 ps of
met. These are the classes that the ECO stage has to repair on the fully
routed database; the port-register skew, 65.8 ps against 50 (116.2 on the padded trial), is
the third. The later
rounds remove most of the remaining violations (``route-full.rst``), and
with them some detours, so the fully routed database may read better; nothing
here measures by how much.

Not done: rounds 2 and later, the ECO repair, DRC, LVS and the rest of the
sign-off run on this database.
