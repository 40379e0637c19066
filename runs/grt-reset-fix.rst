Base to global route with the register bus reset change, and the final placed
==============================================================================

Question
--------

The register bus slave now forces ``ahb_readyout`` and ``ahb_resp`` idle from
the ``hresetn`` pin (``7064499``), so both revisions need a new layout. The
machine had been replaced, so every stage cache was empty. The questions were
what the current RTL gives through global route, whether the new
combinational path from ``hresetn`` to the two outputs meets its 100 ps
(the specification's 1 ns bound on ``set_max_delay`` less the 900 ps output
budget), and what the final's utilization is at its own floorplan.

Runs
----

From an empty build folder, at ``7064499`` with the flow of ``ff66ad9``:
``make place NUM_CORES=4`` (synthesis, floorplan and placement, 14 min), then
``make grt NUM_CORES=7`` (placement report, tree and global route with the
repair rounds; 20 min for the tree, 1 h 35 min for global route), beside
``make place REVISION=final NUM_CORES=4`` and the floorplan checks of both
revisions (``make check-floorplan``), and, for part of the time, CI at
``CI_CORES=6``.

Figures
-------

SS corner, ``func``, global-route parasitics with the correlated wire values
of ``flow/set_rc.tcl``, no OCV; through an SRAM, estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Previous base (``rc-correlation.rst``, ``1c1c711``)
   * - Synthesized cells (SRAMs included)
     - 79,865
     - 79,658 (before the freeze's second change)
   * - Utilization at the floorplan, after placement repair
     - 52.66%, 53.82%
     - 52.54% at the floorplan
   * - Setup after placement
     - -20.7 ps on ``hresetn`` to ``ahb_resp`` (TNS -27.7 ps); core paths met
     - -42.7 ps, TNS -3,100.2 ps
   * - Setup at the end of the tree's repair
     - +0.2 ps
     - +0.2 ps
   * - Hold buffers at the tree
     - 3,222
     - 4,063
   * - Setup at the end of the flow's repair at global route
     - -51.6 ps, TNS -9.8 ns
     - not recorded
   * - After the flow's incremental reroute
     - -337.7 ps, TNS -41.5 ns, hold -2.0 ps
     - -106.7 ps, TNS -6.1 ns, hold -32.1 ps
   * - Repair rounds (repair / reroute)
     - round 1 -155.6 / -250.5 ps, round 2 -247.7 / -249.8 ps; round 2 gained
       less than 5 ps, so no third round
     - three rounds, -44.5 / -88.4 ps at the end
   * - End of the stage
     - -249.8 ps, TNS -26.8 ns, hold +10.0 ps, 106,190 instances
     - -88.4 ps, TNS -4.6 ns, hold -22.4 ps at FF, 104,556 instances
   * - Overflow, wire
     - 0, 1,587,420 um
     - 0, 1,595,783 um
   * - M2 to M7 use
     - 56.75, 56.46, 48.08, 36.50, 46.55, 12.66%
     - 56.39, 56.70, 48.18, 36.99, 46.71, 13.53%
   * - M6 crossings, innermost west column (of 2,625 tracks)
     - 1,581
     - 1,581
   * - ``hresetn`` to ``ahb_resp`` and ``ahb_readyout`` (100 ps)
     - +5.35 ps and +14.87 ps at the end of the stage
     - (no such path)

Final revision, ``make place REVISION=final`` and ``make check-floorplan
REVISION=final`` at the same commits, pins read from the base's floorplan:
the scan-inserted netlist fills 54.88% of the frozen outline at its floorplan,
within the 56% goal; placement repair takes it to 56.19%, which fails the
floorplan check's own 56% bound on placement. The final was not taken
further.

The worst path
--------------

The stage ends on lane 2's context bound registers (``g_context[4].hi_q``
and its neighbours, -248 to -250 ps), from the lane's ``entry_q``. Its cells
lie along the read band between the bank rows (y 108 to 110 um) and the
path crosses the band four times: x 99 um (the compare), 211, 137, 40, 119
and 214 um, about 460 um of wire. Four wires of it take 309, 140, 121 and
116 ps: a buffer at x 99 drives 56.9 fF to an AND4 at x 211, and an AO221 at
x 40 sits between two stages at x 212 and 214. The launch clock arrives at
504 ps and the capture clock at 460 ps, so the tree adds 44 ps to it.

The lanes are not where the Specification's Floorplan puts them (in the
spine, between the wings). By instance name, each lane's cells spread over
the whole width of the die: from the 5th to the 95th percentile, x runs from
about 7 to 250 um for every lane (``lane 2``: 6.9 to 249.8 um, median 130.6
um), along the band. The placer pulls each lane towards the sixteen banks
that it addresses, and the repair then buffers the long nets, which the
incremental reroutes lengthen again (-51.6 ps at the end of the flow's repair,
-337.7 ps after its reroute).

The previous base, on the same flow and the RTL before this change, ended the
stage at -88.4 ps on a lane-to-arbiter path, so the spread of a lane along
the band decides which path is worst and by how much; the placement differs
from run to run with the netlist.

Reading
-------

The change costs nothing at the register bus: the ``hresetn`` paths are met
at the end of the stage, with 5.35 ps to spare on ``ahb_resp``. The
sign-off command's crossings check passed on this run's tree database
(``signoff run --only crossings`` with a scratch configuration whose files
name ``4_cts.odb``, 6 of 6 items), so the raw reset that now reaches the two
outputs through one gate breaks no crossing rule.

Global route does not close: -249.8 ps, against -88.4 ps in the previous
base. The lanes' placement along the whole band is the cause found, and the
Specification's floorplan, with the lanes in the spine, is the fix that it
points to (a placement region for the lanes; the installed OpenROAD's
global placement takes regions as hard fences). It has not been tried.

``grt-reset-fix.png`` is this global route (cells in blue, flip-flops darker,
clock cells red, SRAMs grey), written by ``flow/route_report.tcl``.

Not run
-------

- The final past placement, and its timing.
- OCV, the FF corner and extraction; every figure is a global-route estimate.
- Any placement with a lane region.
