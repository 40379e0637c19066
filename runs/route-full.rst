Detailed route of the adopted global route, run as long as a session allows (stopped)
=====================================================================================

Question
--------

No fully routed database of the current RTL exists. Run E1c's detailed
route (``route-layers.rst``) was stopped in round 2. This run routes the same
global route again as the only job on the machine, from the start of a
session, to learn how the router's later rounds converge, whether more
threads shorten a round, and whether the whole route fits in one session.

Run
---

``make route NUM_CORES=14`` at ``5ec7d5d`` on the stage cache of run E1c
(``4_cts.odb`` of run A, the committed flow's tree, and E1c's
``5_1_grt.odb``; every earlier stage reported "inputs unchanged"), at the
router's full round count (``-droute_end_iter 64``), installed OpenROAD
26Q2. A first start at 12 threads was stopped after 1.5 minutes, before pin
access ended, and restarted at 14 threads. The memory line is ``free -m``,
read every five minutes.

.. list-table::
   :header-rows: 1

   * - Round
     - Ripup
     - Violations after the round
     - Time (14 threads)
     - E1c's time (12 threads)
     - Peak memory
   * - 0
     - all, guides followed
     - 63,562
     - 55 min 56 s (12 h 25 min of CPU)
     - 56 min 47 s (10 h 56 min of CPU)
     - 40.1 GB
   * - 1
     - all, in windows with markers
     - 15,969
     - 1 h 30 min 33 s
     - 1 h 32 min 39 s
     - 45.6 GB
   * - 2
     - all, in windows with markers
     - 14,451
     - 1 h 17 min 6 s
     - stopped at 80% (1 h 5 min, 13,541)
     - 45.6 GB
   * - 3
     - windows with markers, marker cost, guides no longer followed
     - 2,052
     - 54 min 14 s
     -
     - 45.6 GB (run peak)
   * - 4
     - as round 3
     - 797
     - 25 min 1 s
     -
     -
   * - 5
     - as round 3
     - 458
     - 15 min 51 s
     -
     -
   * - 6
     - as round 3
     - 377 at 90% of the round
     - stopped after 9 min 46 s
     -
     -

Rounds 0 and 1 gave the same counts as E1c at 12 threads, so the extra two
threads did not change the result, and they took 1% and 2% less time for
16% more CPU: a round does not get shorter beyond 12 threads on this
machine. The used memory stood at 44 to 45.5 GB of 47 GB from round 1 on,
with no swap used.

The router's table after round 2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      2      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    533      0    465      0     88      0     28      0
   EOL                  0    525      0    169      0    469      0    121      0     41      0      3
   Metal Spacing       25    289      0   1417      0    818      0    215      0     66      0      3
   Recheck             24    692      0    481      0     58      0      2      0      0      0      0
   Short                0    476     17    382      8    725     10    130      6    129      6      7
   eolKeepOut           0   2256      0    661      0   2378      0    528      0    189      0      9

Round 2 took the count down by 9.5% only, with the same kinds on the same
layers as after round 1 (M2 and M4 end-of-line keep-out, M3 and M4 spacing
and shorts).

Outcome
-------

From round 3 on the route converges: the first round that weighs the
markers and leaves the guides took the count from 14,451 to 2,052, and each
later round cut it by 40 to 60% in less time than the one before. The run
was stopped at 90% of round 6 (377 violations) after 5 h 35 min, so that no
run was left going at the end of the six hours a session may use; a stopped
router leaves no database, so the stage has no stamp.

So the whole route of this global route takes about 5 h 35 min to round 6
plus its tail at a few hundred violations, of which rounds 0 to 2 alone are
3 h 44 min. Rounds 0 to 2 rip up every window that holds a marker, and after
round 0 nearly every window does. To fit a session, the route must run
first and alone in it, from a stage cache that holds the global route, and
the ECO, final and sign-off stages follow in the next session from the
cached route; or round 0 must leave far fewer violations.

Not done: the router's tail, its DRC report and the routed database; no
per-window time was recorded (``set_debug_level DRT autotuner 1`` logs each
window's time and markers, for a later run).
