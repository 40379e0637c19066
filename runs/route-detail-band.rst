Detailed route of the read band: round 0, and M2 and M3 capacity
=================================================================

Run 1: the flow's detailed route
--------------------------------

``make route NUM_CORES=14`` was run on the global route of the scan-flop
sizing run (run record Scan-flop sizing and useful skew on the clock gates).
That route has no overflow and -69.1 ps of setup. The detailed router ran at
its full round count. Round 0 took 59 min 55 s (13 h 26 min of CPU time, peak
41.7 GB). It left 92,862 violations, against 88,852 in the first pass's round
0. The first pass had the old floorplan and the old reset.

.. list-table:: Round-0 violations by type and layer (DRT-0199 table)
   :header-rows: 1

   * - Type
     - M1
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - Corner spacing
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Cut spacing table
     - 0
     - 0
     - 0
     - 0
     - 1,951
     - 0
     - 1,668
     - 0
     - 189
     - 0
     - 84
     - 0
   * - End of line
     - 0
     - 3,863
     - 0
     - 1,642
     - 0
     - 1,349
     - 0
     - 256
     - 0
     - 57
     - 0
     - 7
   * - Metal spacing
     - 56
     - 2,316
     - 0
     - 7,033
     - 0
     - 3,459
     - 0
     - 1,082
     - 0
     - 188
     - 0
     - 44
   * - Recheck
     - 55
     - 7,836
     - 0
     - 5,881
     - 0
     - 2,714
     - 0
     - 1,217
     - 0
     - 424
     - 0
     - 111
   * - Short
     - 0
     - 7,762
     - 476
     - 3,518
     - 93
     - 3,232
     - 184
     - 1,073
     - 18
     - 442
     - 6
     - 54
   * - End-of-line keep-out
     - 0
     - 18,214
     - 0
     - 5,564
     - 0
     - 7,120
     - 0
     - 1,290
     - 0
     - 303
     - 0
     - 30

Wire length after round 0 is 1,409,391 um: M2 170,137, M3 334,519, M4
252,285, M5 222,181, M6 344,895, M7 85,370. Global route had used M7 to 11.66%
of its capacity, against 47 to 52% on M2, M3 and M6.

The run was stopped 7 minutes into round 1 (10% done, 92,862 violations).
Round 1 of the first pass had still 39,009 violations at 80%. At that pace
the route would not have ended within the working session, and a stopped
router leaves no database.

``route-global-sized.png`` shows the global route that was routed (cells
in blue, flip-flops darker, clock cells red, SRAMs grey, written by
``flow/route_report.tcl``). The densest cells lie in the band, in the spine
and in the narrow columns between the banks.

Reading
-------

Half of the violations are on M2 (40,000) and a quarter on M3 (23,600). They
are end-of-line keep-outs, shorts and spacing, at the cells' pins. Global
route saw no overflow, because it counts M2 and M3 at the platform's 0.25
derate. In the detailed router those tracks are also where every cell pin is
reached from M1. M7 carries a twentieth of the wire.

Run 2: M2 and M3 held back in global route
------------------------------------------

The same database (``5_1_grt.odb``) was routed globally again in a scratch
session. M2 was derated by 0.55, M3 by 0.45 and M4 by 0.30, with M5 to M7 as
in ``flow/grt_layers.tcl``. The script (not in the repository) was to run the
detailed router's round 0 after it, at 14 threads.

The global router needed all 30 of its extra rounds and 65 minutes, and it
still left 8 overflows (4 on M4, 4 on M6). It then stopped with GRT-0116,
since the script did not allow congestion, so the detailed router did not
run and no database was written.

.. list-table:: Global route demand by layer
   :header-rows: 1

   * - Layer
     - Flow (0.25, 0.25, 0.20 on M2 to M4)
     - Trial (0.55, 0.45, 0.30)
   * - M2
     - 353,462 (50.74%)
     - 213,780 (55.28%)
   * - M3
     - 546,249 (52.28%)
     - 426,954 (59.99%)
   * - M4
     - 381,701 (46.87%)
     - 421,521 (58.45%), 4 overflows
   * - M5
     - 402,131 (34.53%)
     - 580,239 (49.82%)
   * - M6
     - 598,762 (47.12%)
     - 694,099 (54.62%), 4 overflows
   * - M7
     - 140,717 (11.66%)
     - 272,526 (22.58%)
   * - Wire length
     - 1,631,405 um
     - 1,764,559 um

The trial moves 40% of the M2 demand and 22% of the M3 demand to M4 to M7,
and M7 carries twice as much. But M4 and M6 then overflow, and the wire grows
by 8%. M6 is the only east-west layer over the bank columns. So the
congestion is not only at the pins: the whole stack is near full over the
band and the spine. M2 and M3 cannot simply be held back. That points at the
cell density. Placement packs the logic to its 0.65 target, and cells grew
17% after it.

What the next attempt needs, in this order:

* a detailed route whose round 0 can be compared, which takes about 60
  minutes at 14 threads, so it has to be planned into a session;
* less local density where the markers lie, for example cell padding in
  detailed placement, or a lower placement density together with the
  repair's cell growth cut;
* layer capacities between the flow's and the trial's. A global route at
  0.45, 0.35 and 0.25, with congestion allowed, was started for that. After
  30 extra rounds it still had overflow, and it began a second set of
  rounds. It was stopped there, 7 rounds in, after 70 minutes, for the end
  of the session.
