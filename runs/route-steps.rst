Detailed route in single steps, the router's round 2 left out
=============================================================

Question
--------

The detailed route of the adopted global route took about six hours and
did not end within the six hours a session may use (``route-full.rst``).
Rounds 0 to 2 of the router's schedule rip up every net in every window;
there round 2 took 1 h 17 min and took the count only from 15,969 to
14,451, while round 3, the first that rips up only nets at a violation,
took it to 2,052 in 54 min. Does the route converge as well without
round 2, and does it then fit in a session?

Change
------

``flow/detail_route_steps.tcl`` (``PRE_DETAIL_ROUTE_TCL``, commit
``2e88e5e``) starts the router with ``detailed_route -single_step_dr`` and
gives it its own schedule one round at a time
(``drt::detailed_route_step_drt``: window size, offset, maze rounds, DRC,
marker and fixed-shape costs, marker decay, rip-up mode, guide following,
as in OpenROAD's FlexDR strategy table), less the rounds listed in
``DETAILED_ROUTE_SKIP_ROUNDS`` (``2``). It stops when no violation is left
or after the capped round, and ``drt::step_end`` writes the routes. What
the router does on its own and the steps do not: it widens later windows
after congested ones. A second call in the stage (the flow's antenna
reroute) takes the router's own schedule.

Tried first on the platform's small ``gcd`` design: the rounds stepped
(the router numbered them 0, 1, 2 for schedule rounds 0, 1, 3) and the
route ended with no violation after schedule round 3.

Run
---

``make route NUM_CORES=12`` at ``2e88e5e`` on the base's stage cache (every
stage to global route reported "inputs unchanged": the global route of
``a74ee9a`` with the repair rounds, ``grt-repair-rounds.rst``), started
16:58 UTC as the only job on the machine; memory from ``free -m`` every
minute.

.. list-table::
   :header-rows: 1

   * - Schedule round
     - Rip-up
     - Violations after
     - Time (12 threads)
     - ``route-full.rst`` (14 threads)
   * - 0
     - all nets, guides followed
     - 63,209
     - 51 min 25 s
     - 63,562, 55 min 56 s (global route before the repair rounds)
   * - 1
     - all nets
     - 16,072
     - 1 h 24 min 49 s
     - 15,969, 1 h 30 min 33 s
   * - 2
     - left out
     -
     -
     - 14,451, 1 h 17 min 6 s
   * - 3
     - nets at a violation, marker cost, guides no longer followed
     - 2,881
     - 55 min 13 s
     - 2,052, 54 min 14 s
   * - 4
     - as round 3, offset -1
     - 1,511
     - 27 min 37 s
     - 797, 25 min 1 s
   * - 5
     - as round 3, offset -2
     - 1,034
     - 18 min 30 s
     - 458, 15 min 51 s
   * - 6
     - as round 3, offset -3
     - 540
     - 14 min 20 s
     - 377 at 90%, stopped
   * - 7
     - as round 3, offset -4
     - 420
     - 12 min 9 s
     -
   * - 8
     - as round 3, offset -5
     - 375
     - 11 min 28 s
     -
   * - 9
     - as round 3, offset -6
     - 291
     - 10 min 25 s
     -
   * - 10
     - nets at a violation, DRC cost doubled, offset 0
     - 219
     - 9 min 45 s
     -
   * - 11
     - as round 10, offset -1
     - 191
     - about 5 min
     -

Peak memory 44.1 GB (router), 45.1 GB for the whole stage; the stage took
5 h 10 min 5 s (18,605 s), of it 18,552 s in the router. Wire after round
11: 1,357,776 um, 1,401,558 vias.

Stopped at round 11
-------------------

At round 8 the count fell by 10 to 25% a round at about ten minutes a
round, so the route could not reach zero before the end of the six hours
a session may use, and a stopped router leaves no database. During round
8, the step script's round limit (its local variable ``last``, 64) was set
to 11 in the running process (``gdb -p``, ``Tcl_SetVar2`` on the
interpreter of ``sta::Sta::sta()``; the same call was first tried on a
small OpenROAD script). The router then ended after round 11 and wrote
``5_2_route.odb`` and ``5_route_drc.rpt`` with 191 violations (27 M3
spacing, 26 M4 end-of-line keep-out, 20 V3 cut spacing, 19 M3 and 17 M2
shorts and fewer others). The steps are deterministic at a fixed thread
count (round 0 repeated round-0 measurement's 63,209 exactly), so the
database is the one ``make route DETAILED_ROUTE_END_ITERATION=11`` gives,
and the stage's stamp was written as for that cap (``make route
DETAILED_ROUTE_END_ITERATION=11`` with a flow that runs nothing); an
uncapped ``make route`` routes again.

Of the 191, 142 lie in the read band (y 84 to 126 um), where round 0's
markers also crowded, and 34 involve a supply net.

.. image:: route-steps.png

The routed database's cells (``flow/layout_image.py`` on ``5_2_route.odb``;
wires are not drawn): flip-flops darker, clock cells red, SRAMs grey.

Outcome
-------

Without round 2 the route converges as before: round 3 left 2,881 against
2,052 with round 2, and the rounds after it cut the count at about the same
rates. Rounds 0 to 8 took 4 h 36 min against 5 h 26 min for rounds 0 to 6
in ``route-full.rst``, so leaving round 2 out saved about 80 minutes, but
the tail below 500 violations is slow (10 to 25% a round), and the whole
route still does not end within a session. The base now has its first
routed database of the current RTL at round 11, with 191 violations; it is
no sign-off candidate. The ECO stage continues such a route: it counts the
router's report and, with or without a timing repair, runs its route steps
(round 0 in incremental mode, then the rounds at violations).

The ECO stage's route steps (``flow/eco.tcl``, ``48144f1`` and
``15312d8``) were tried only on ``gcd``'s routed database with 20 nets'
wires destroyed: round 0 incremental, then the rounds at violations, left 4
violations, all on the clock root's non-default rule whose wires the test
destroyed; the router's own schedule on the same case also stood at 4 and
rose to 77 in its later all-nets rounds (25, 33, 41, 49), which the ECO
steps leave out. Its count of the router's report was seen to fail on a
missing file.

Not done: the ECO stage and any timing on this database, a picture of its wires, and
a per-window record of the tail (``set_debug_level DRT autotuner 1``). The
DRC report comes from the router; the sign-off DRC has not run on it.
