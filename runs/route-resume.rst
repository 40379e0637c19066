Detailed route continued from a saved database (measured, stopped)
==================================================================

Question
--------

A full detailed route of the current RTL takes longer than one working
session (``route-layers.rst``). If a second ``detailed_route`` on a database
saved after some rounds took up the saved wires and went on from their
violations, the route could be split into stages of their own.

Run
---

The padded trial's route (run B, ``pad-hold-cells.rst``), saved after
rounds 0 and 1 with 27,886 violations (``5_2_route.odb``), loaded with its
``5_1_grt.sdc`` in a session of its own, and routed again with
``detailed_route -drc_report_iter_step 1 -verbose 1`` at 12 threads, the
installed OpenROAD (26Q2), at ``55d419b``. The database held wires on
94,467 nets and their route guides. Pin access took seconds (against about
4 minutes on a fresh route), and the router began its round 0 again over the
whole die:

.. list-table::
   :header-rows: 1

   * - Round 0 progress
     - Fresh route of the same global route (run B)
     - Route continued from rounds 0 and 1
   * - 10%
     - 1 min 42 s, 13.9 GB
     - 5 min 56 s, 19.9 GB
   * - 20%
     - 3 min 51 s, 24.6 GB
     - 13 min 32 s, 35.7 GB
   * - 30%
     - 6 min 13 s, 28.7 GB, 20,687 violations
     - 18 min 56 s, 40.6 GB, 10,553 violations

Outcome
-------

Stopped at 30% of round 0, with 3 GB of memory left free. The lower
violation count at 30% suggests that the router starts from the saved
wires, but its round 0 over them ran about
three times slower than a fresh round 0 and took 12 GB more memory, so a
route split over two runs would cost more than one run and would not fit
in memory at 12 threads. A route is therefore one stage, run whole. The
figures are from this one run; fewer threads were not tried.
