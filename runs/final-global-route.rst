Final revision to global route, beside the base's rebuild (a measurement)
=========================================================================

Question
--------

The final revision adds the run-length decoder and fills the frozen outline
to 54.78% at the floorplan against the base's 52.54%. Its layout has not
been run past the floorplan. The base's global route is the input of a
detailed route that takes about six hours (``route-full.rst``), so the
question is how much more the final asks of the same outline: cells, wire,
M6 crossings over the bank columns, overflow and timing at global route.

Run
---

At ``d0f5868``, on a newly installed machine with empty caches, two runs
went side by side at 7 threads each:

* the base from a clean checkout, ``make grt NUM_CORES=7`` (synthesis at 4
  threads before it), and
* the final in a scratch folder, with the base's pin script in place of the
  frozen pins, since no routed base exists to copy them from::

     make grt REVISION=final WORK_HOME=build/final-scratch PINS_READY= \
         PIN_SCRIPTS=flow/pins.tcl PIN_SETTINGS= NUM_CORES=7

  The pin script places the same pins, by layer and location, as the base's
  floorplan, and the frozen-pin step would copy them from the base's routed
  database, where they stand unchanged. Every other script and setting is the
  committed flow's.

The base's run reproduced run E1c (``route-layers.rst``) exactly: 5,416 hold
buffers at the tree, 95,559 cells and 1,588,408 um of wire at global route,
-107.5 ps of setup, TNS -9,587.4 ps and -14.4 ps of hold after the last
reroute, and the same demand on every layer. So the flow repeats at a pinned
thread count on a new machine, and the base's stage cache is E1c's again.

Wall time of the base from the clean checkout, beside CI and the final's run:
synthesis 2 min 9 s, floorplan 1 min 5 s, placement 8 min 11 s, placement
report 11 min, clock tree with repair 15 min 5 s, global route with repair
51 min 32 s, 1 h 29 min in all.

Figures
-------

Global route figures are the flow's own (``5_1_grt.log``) and the project's
report after the last reroute (``5_grt_timing.rpt``, ``5_grt_m6.rpt``, SS
corner, global-route parasitics, no OCV). SRAM timing rests on the
typical-only views, so paths through an SRAM are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (the rebuild, as E1c)
     - Final
   * - Synthesized cells (SRAMs included)
     - 79,417
     - 83,415 (+5.0%)
   * - Setup after placement
     - +12.3 ps
     - -44.6 ps (TNS -451.8 ps)
   * - Congestion estimate after placement (entries in the report)
     - 456
     - 1,164
   * - Hold buffers at the tree
     - 5,416
     - 4,574
   * - Hold buffers at global route
     - 12
     - 674
   * - Cells at global route, before and after repair
     - 94,232, 95,559
     - 97,852, 99,801 (+4.4%)
   * - Wire at global route
     - 1,588,408 um
     - 1,635,679 um (+3.0%)
   * - Overflow
     - 0
     - 0
   * - M2, M3, M4, M5, M6, M7 use
     - 56.58, 56.74, 48.47, 36.61, 47.04, 12.16%
     - 58.96, 58.69, 49.01, 38.68, 47.86, 12.35%
   * - M6 crossings, innermost west column (of 2,625 tracks)
     - 1,592 (60.6%)
     - 1,679 (64.0%)
   * - M6 crossings, outer west and east columns
     - 1,049, 1,068, 745, 725
     - 999, 1,016, 926, 923
   * - Setup, TNS, hold after the last reroute
     - -107.5 ps, -9,587.4 ps, -14.4 ps
     - -104.6 ps, -3,144.5 ps, +2.0 ps
   * - Worst setup endpoints
     - a lane's context bound register (``g_lane[2]``)
     - ``g_lane[5]``'s result data registers (-104.6 to -96.3 ps) and a code
       buffer's address input (-97.0 ps)
   * - Global route with repair
     - 51 min 32 s
     - 1 h 2 min 39 s

``final-global-route.png`` is the final's global route (cells in blue,
flip-flops darker, clock cells red, SRAMs grey, written by
``flow/route_report.tcl``). Standard-cell area at global route by region
(``scripts/region_area.tcl`` on each ``5_1_grt.odb``, instances by their
centre, taps included; it fails on a missing database, which was tried): the
band between the bank rows (y 86.18 to 121.44 um) holds 6,031.6 um2 in the
base and 5,976.2 in the final (-0.9%), the rows south of it 3,896.9 and
4,349.0 (+11.6%; +14.9% in the spine's south half, beside the code buffers
that feed the decoder), the rows north of it 7,396.8 and 7,703.4 (+4.1%),
17,325.3 and 18,028.7 um2 in all. The M6 crossings over the outer east
columns rise by a quarter (745 to 926 and 725 to 923), those over the outer
west columns fall by 5%.

Reading
-------

The final passes global route in the frozen outline with no overflow, and
its setup after the reroute is within 3 ps of the base's, with a third of the
base's TNS and hold met. It has 4.4% more cells and 3.0% more wire, and every
routing layer is one or two points fuller. Its detailed route can therefore be
expected to take at least as long as the base's, about six hours at 12
threads (not measured), so the final's layout, like the base's, needs a
session of its own for the detailed route.

Not done: the final's detailed route, ECO and sign-off; its pins were placed
by the base's pin script, not copied from a routed base.
