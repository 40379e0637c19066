A detailed route split over two runs
====================================

Question
--------

The full detailed route of this design takes more than the eight hours that a
run can hold the machine (``route-full.rst``, ``route-steps.rst``), and a plain
``detailed_route`` on a saved database started over and was slower
(``route-resume.rst``). The route stage now stops at a round boundary past
``DETAILED_ROUTE_STOP_MINUTES`` and writes its database, and ``make route``
resumes it (``flow/detail_route_steps.tcl``, ``flow/route_resume.tcl``,
``2decce0``). The router keeps its list of violations only in memory, so the
resumed run first made one pass over the whole die in the router's
incremental mode (rip-up mode 3), which reroutes no wired net and finds the
violations. On the flow's gcd example the split worked: stopped after round 0
with 63 violations, resumed in a second process (the pass found 49), it ended
with none after rounds 1 to 3, as the route in one process with the same
rounds did. The question was whether it works on this design.

Runs
----

On the global route of ``grt-reset-fix.rst`` (RTL ``7064499``), as the only
job but for CI at ``CI_CORES=3``:

1. ``make route NUM_CORES=12 DETAILED_ROUTE_STOP_MINUTES=45`` at ``2d58501``:
   pin access, then round 0 of the router's schedule, which left 63,146
   violations (round 0 of earlier routes of this flow: 63,209 and 63,562).
   The run stopped there after 70 minutes, 40.7 GB at its peak, and wrote
   its database, which make kept as ``5_2_route_part.odb`` (state ``stopped
   1 63146``).
2. ``make route NUM_CORES=12 DETAILED_ROUTE_STOP_MINUTES=1`` resumed it: the
   database loaded in about 4 minutes at 3 GB, then the incremental pass
   began. Its memory grew by about 2 GB a minute, from 3 GB to 39 GB at 20%
   of the die after 17 minutes, with no violation found yet in the windows
   done, as in the ECO stage's incremental round (``eco-routed.rst``: 3 GB a
   minute, stopped by the kernel at 20% and 49 GB). It was stopped by hand
   at 39 GB, before the kernel would have stopped it.

Reading
-------

The router's incremental mode on a routed database of this size does not fit
in 47 GB, whether the wires come from a finished route with a repair
(``eco-routed.rst``) or from a route stopped after round 0. So a stopped route
cannot be resumed at a round that rips up only the nets at a violation.

A round that rips up every net in its windows (rounds 0 to 2 of the
schedule) needs no list of violations, and on gcd a single-step round in that
mode on a saved database rerouted every net (250 nets changed) with the
memory of a fresh route. ``flow/detail_route_steps.tcl`` therefore makes the
incremental pass only before a round of the other modes. What that gives on
this design is given below.

A third run resumed the same database at round 1, which rips up every net,
with the first step at offset 0 (at round 1's offset of -2 as its first step
the router stopped in ``initDR_mergeBoundaryPin``, as it had on gcd) and no
incremental pass (``flow/route_resume.tcl`` run through the flow's ``run`` target by hand, 12 threads, with the edit of
``flow/detail_route_steps.tcl`` committed with this record; on gcd the same
resume ended with no violation after round 6). After loading, its memory
grew by about 1.3 GB a minute, to 32 GB 28 minutes after the run began
(about 22 minutes into the round), while the round had passed 10% of the
die but not 20%. The fresh route of run 1 was at 30% of round 0 16.5
minutes after it began (loading and pin access included) with 28 GB, and
peaked at 40.7 GB at the end of the round. The resumed round was stopped by
hand at 32 GB.

So on this design neither mode of the router continues a saved route within
the machine's memory and at a fresh round's speed: the incremental pass grew
linearly towards the kernel's limit, and a round that rips up everything ran
far slower than a fresh round, with the same steady growth. The
stop at a time limit works and gives a database after a round boundary (a
measurement, never a sign-off candidate), but a route must still be made in
one process. ``make route`` therefore starts over after a stopped route, and
resumes only with ``ROUTE_RESUME=1``. The stopped route after round 0 is kept
in the build cache as ``5_2_route_part.odb`` (63,146 violations).

Not run
-------

- A resume with fewer threads, to see whether the growth follows the windows
  done or the threads.
- Either resumed run to the end of its round, for lack of memory and time.
- The route to its end in either form.
