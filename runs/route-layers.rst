Global-route capacity on M2 and M3, and the detailed route that follows
=======================================================================

Cause
-----

Round 0 of the detailed route of the committed flow's global route left
92,862 violations, half of them on M2 and a quarter on M3, at the cells'
pins (``route-detail-band.rst``); one site of cell padding changed that by
7% only (``pad-hold-cells.rst``). Global route saw no overflow because it
derates M2 and M3 by the platform's 0.25, while the detailed router also
needs their tracks to reach every cell pin from M1. M7 carried 11.66% of
its capacity. A scratch global route with M2 to M4 derated by 0.55, 0.45
and 0.30 had moved 40% of the M2 demand upward but overflowed M4 and M6
by 8 (``route-detail-band.rst``).

Runs
----

Each run is ``make grt`` from the same tree database (run A's
``4_cts.odb``, the committed flow of ``dafd4f1``, rebuilt in a scratch copy
with the stage stamps of ``9a6784d``), with only ``flow/grt_layers.tcl``
changed. Derates are those of ``set_global_routing_layer_adjustment``.

.. list-table::
   :header-rows: 1

   * - Run
     - M2, M3, M4, M5, M6, M7
     - Threads, wall time
     - First global route
     - Repair and reroutes
   * - A (committed)
     - 0.25, 0.25, 0.20, 0.15, 0.10, 0.10
     - 7, 50 min
     - no overflow, 1,631,405 um
     - passed; -69.1 ps, TNS -6,965 ps, hold -11.6 ps after the last reroute
   * - E1
     - 0.55, 0.45, 0.20, 0.10, 0.05, 0.05
     - 8, 61 min
     - 1 overflow (M6) left after its 30 extra rounds (1,317 overflowing
       cells after 5, 153 after 10, 3 to 6 from 20 on), 1,725,605 um;
       stopped (GRT-0116)
     - not reached
   * - E1b
     - 0.50, 0.45, 0.15, 0.10, 0.05, 0.05
     - 4, 44 min
     - no overflow, 1,675,517 um
     - the reroute after ``repair_design`` (326 buffers) left 3 overflows;
       stopped (GRT-0116)
   * - E1c
     - 0.55, 0.45, 0.15, 0.05, 0.0, 0.0
     - 4, 61 min
     - no overflow after 14 extra rounds (274 overflowing cells after 5, 40
       after 10), 1,588,408 um
     - passed; setup repair -147.4 to -3.1 ps, hold repair leaves -19.7 ps
       on one scan input; after the last reroute -107.5 ps, TNS -9,587 ps,
       hold -14.4 ps

M6's derated capacity was 1,270,752 at 0.10 (A) and 1,271,224 at 0.05 (E1),
but 1,439,368 at 0.0 (E1c); M7's 1,206,820, 1,207,183 and 1,367,822. The
router's own hint after E1 (GRT-0704, "reduce the layer adjustment from 5%
to 0%") led to E1c, which leaves M6 and M7 whole and takes M4 and M5 down to
0.15 and 0.05.

Global route of E1c against A, by layer (demand, in the router's
track units, and share of the derated capacity):

.. list-table::
   :header-rows: 1

   * - Layer
     - A demand
     - A use
     - E1c demand
     - E1c use
   * - M2
     - 353,462
     - 50.74%
     - 218,769
     - 56.58%
   * - M3
     - 546,249
     - 52.28%
     - 403,848
     - 56.74%
   * - M4
     - 381,701
     - 46.87%
     - 435,012
     - 48.47%
   * - M5
     - 402,131
     - 34.53%
     - 458,641
     - 36.61%
   * - M6
     - 598,762
     - 47.12%
     - 677,055
     - 47.04%
   * - M7
     - 140,717
     - 11.66%
     - 166,346
     - 12.16%

M2 demand falls by 38% and M3 by 26%, and the wire is 2.6% shorter. M6
crossings over the innermost west column rise from 1,442 to 1,592 (60.6% of
its tracks). The worst setup path after the last reroute is a lane's
context bound register (``g_lane[2].u_lane.g_context[2].hi_q[1]``).

Detailed route of E1c
---------------------

``make route NUM_CORES=12`` on E1c's global route, at the router's full
round count (started 06:47). Round 0 against the committed flow's (A, 14
threads, ``route-detail-band.rst``) and the padded trial's (B, 12 threads,
``pad-hold-cells.rst``):

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after round 0
     - On M2
     - On M3
     - Wire after round 0 (um)
     - Round 0 time
     - Peak memory
   * - A
     - 92,862
     - 39,991
     - 23,638
     - 1,409,391
     - 59 min 55 s
     - 41.7 GB
   * - B
     - 86,315
     - about half
     -
     -
     - 58 min 11 s
     - 41.7 GB
   * - E1c
     - 63,562
     - 23,475
     - 12,130
     - 1,359,088
     - 56 min 47 s
     - 40.0 GB

The router's table after round 0 of E1c::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1449      0   1918      0    323      0    128      0
   EOL                  0   1703      0    425      0   1092      0    290      0     78      0     17
   Metal Spacing       62    959      0   3249      0   3435      0   1477      0    314      0     54
   Recheck             48   7768      0   5659      0   2382      0    993      0    327      0     76
   Short                0   2590    108   1053     67   2776    198   1463     56   1064     20     91
   eolKeepOut           0  10455      0   1744      0   5553      0   1554      0    492      0     51

Round 0 falls by 32%, and the M2 share from a half to 37%. M4 now holds
as many violations as M3. The round still takes an hour at 12 threads,
because its time goes to the crowded windows, which remain.

Round 1 took 1 h 32 min 39 s (peak 44.7 GB) and left 15,969 violations,
against 27,886 after round 1 of the padded trial. The run was stopped at 80%
of round 2 (13,541 violations, 1 h 5 min into the round), so that no run
was left going at the end of the eight hours; a stopped router leaves no
database.

``route-global-layers.png`` is E1c's global route as routed in detail
(written by ``flow/route_report.tcl``; cells in blue, flip-flops darker,
clock cells red, SRAMs grey). The placement is run A's, so the north half of
the spine and the band stay the densest regions.

Decision
--------

E1c's derates are adopted in ``flow/grt_layers.tcl``. The cost is timing
after global route's last reroute (-107.5 ps against -69.1 ps, a placement
buffer in a lane's key compare now driving 53.7 fF after a detour), which
the ECO stage on extracted parasitics is there to take up.
