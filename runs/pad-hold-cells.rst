Cell padding and delay cells for hold, judged at global and detailed route
=========================================================================

Round 0 of the detailed route left 92,862 violations, 40,000 of them on M2
(end-of-line keep-out 18,214, shorts 7,762, recheck 7,836), at the cells' pin
access (run record Detailed route of the read band). Two causes were
proposed there: abutting cells whose access vias crowd the same M2 tracks,
and the cell growth after placement, of which the 5,416 hold buffers of the
tree stage are the largest single part. Each got one change:

* Padding: ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` (one site each side of every
  cell, so two sites between neighbours), in ``flow/config.mk``, with both
  names in the placement stamp and the ECO stage's legalisation taking the
  same padding.
* Delay cells for hold: the layout's cell list frees ``HB1xp67`` to
  ``HB4xp67``, which the platform's ``*xp*`` bars, and keeps every other xp
  cell barred (``A*xp*``, ``HA*xp*``, ``I*xp*``, ``M*xp*``, ``N*xp*``,
  ``O*xp*``, ``X*xp*``).

Both changes are in commit ``19b439f`` (the trial) and were taken out again
in the commit after it, which restores the lists of ``dafd4f1``.

Runs
----

All three start from the same synthesis and floorplan (RTL of ``dafd4f1``,
built at 22:45 on 2026-12-23). Slack is the project's report
(``flow/route_report.tcl``) at SS in ``func`` on global-route parasitics.
Hold cells and instances are counted in ``4_cts.odb`` (the resizer's own
"Inserted N hold buffers" line printed 1,901 and 10 for runs B and C, which
is not what the databases hold).

* A: ``make grt NUM_CORES=7`` at ``dafd4f1``, the flow as committed. It
  repeats the scan-flop sizing run of the run record Scan-flop sizing and
  useful skew on the clock gates figure for figure.
* B: padding and delay cells, ``make grt NUM_CORES=7`` on a work tree of
  ``dafd4f1`` with the changes of ``19b439f`` (less the placement report's split
  of ``896ede0``, which changes no database), then ``make route
  NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1`` (rounds 0 and 1 only, a
  measurement).
* C: delay cells alone, ``make grt NUM_CORES=3`` on a work tree of
  ``896ede0`` with the delay-cell list. Its placement ran at 3 threads, A's
  at 7, and came out the same (``3_5_place_dp.odb`` has the same digest in
  the flow's log), so A and C differ from the tree on by the cell list, and
  in global route by the thread count.
* D: run C again, ``make grt NUM_CORES=7`` from placement, to tell the cell
  list from the thread count. Its placement and tree came out as C's (the
  same digests).

.. list-table::
   :header-rows: 1

   * - Figure
     - A: as committed
     - B: padding and delay cells
     - C and D: delay cells (the same figures)
   * - Hold cells at the tree
     - 5,416 (``BUFx2``)
     - 2,833 (all ``HB*xp67``)
     - 2,975 (2,964 ``HB*xp67``)
   * - Instances after the tree
     - 102,270
     - 99,889
     - 99,828
   * - Global route before repair: overflow, wire
     - 0 after extra rounds, 1,631,405 um (after repair)
     - 0 after 29 min of extra rounds, 1,713,455 um (+5%)
     - 0 after 12 min, 1,622,319 um
   * - Setup before repair
     - -272.0 ps, 711 endpoints
     - -432.2 ps, 1,002 endpoints
     - -267.7 ps, 772 endpoints
   * - Setup at the end of repair
     - +0.1 ps
     - -41.4 ps, 2 endpoints
     - -45.2 ps, 108 endpoints
   * - Incremental reroute after repair
     - 0 overflow
     - 0 overflow
     - GRT-0116: congestion left, stage stopped, no database
   * - The project's report after the reroute
     - -69.1 ps, TNS -6,965 ps; hold -11.6 ps
     - -208.6 ps, TNS -52,347 ps; hold -4.4 ps
     - not reached
   * - M6 crossings, innermost west column
     - 1,442
     - 1,518
     - not reached
   * - Detailed route, round 0
     - 92,862 in 59 min 55 s at 14 threads (earlier run of the same flow)
     - 86,315 in 58 min 11 s at 12 threads, peak 41.7 GB
     - not run
   * - Detailed route, round 1
     - not run
     - 27,886 violations after 1 h 35 min (rounds 0 and 1 together 2 h 33 min at 12 threads, peak 44.3 GB; the global route of run D ran beside it for its last 40 minutes)
     - not run

Round 0 of run B by layer (DRT-0199): M2 37,625 (end-of-line keep-out 16,777,
recheck 7,913, shorts 7,324, end of line 3,568, spacing 2,041), M3 21,336,
M4 15,893, the rest 11,461. The distribution is that of the run without
padding.

Reading
-------

Padding did not clear the router's M2 faults: round 0 fell by 7%, with the
same share on M2 and the same kinds. So the crowding is not between
neighbouring cells; the faults lie at the access points within each cell,
where the router keeps two accesses of one cell on adjacent M2 tracks inside
the keep-out of ASAP7's M2 end-of-line rule. Padding also cost 5% of wire, a
placement that started 160 ps further from timing, and after the reroute a
lane's compare net with 61.5 fF of detour (307 ps on one gate,
``g_lane[4]``'s row registers, -208.6 ps). It is rejected.

The delay cells halve the hold cells (5,416 to 2,833 and 2,975) and take
2,400 instances out of the tree stage. Run C then missed at the global
route's incremental reroute after repair, which run A passed from the same
placement. Run D, the same at 7 threads, repeated run C figure for figure
(the same global route demand by layer and wire, setup -267.7 ps before
repair and -45.2 ps at its end, 108 endpoints, and GRT-0116 at the reroute),
so the miss comes from the cell list, not the thread count. Both results show the same thing: at the frozen outline the base sits
at the edge of what global routing can carry (A reaches no overflow only
after its extra rounds, C does not after repair). The delay cells stay out of
the committed flow. Before they come back, the reason why the repair with
them ends 45 ps short (where run A's ends at +0.1 ps) and grows the
congestion needs reading from the paths; one candidate is the slow HB cells
that hold repair puts on paths that become setup-critical at global route,
and the same cells driving long wires show up in the slew and capacitance
misses of the run record Sign-off checks on the padded trial's route.

Round 1 of run B took violations from 86,315 to 27,886 (-68%) in 1 h 35 min.
The first pass's round 1 had reached 39,009 at 80%. The later rounds repair
only around markers and run shorter, but at this rate the router alone needs
well over three hours to converge, which with the 1 h 50 min from synthesis
to global route does not fit in eight hours.

What was not done: a detailed route of run C, and run A's round 1.

Where round 1 left its markers
------------------------------

``scripts/marker_map.py`` counted the markers of the router's report after
round 1 of run B (``5_route_drc.rpt``, 25,991 markers; the router's own
count was 27,886) in 5 um tiles and drew ``route-round1-markers.png`` (white
none, yellow to dark red as the count grows, full colour at the 99th
percentile, 183 a tile; north up)::

   python3 scripts/marker_map.py build/base/reports/asap7/spu/base/5_route_drc.rpt \
       269.946 207.630 runs/route-round1-markers.png 5

By layer: M2 8,302, M3 7,470, M4 6,371, M5 1,504, the rest 2,344. By type:
end-of-line keep-out 10,000, metal spacing 5,549, shorts 4,617, end of line
2,820, cut spacing 1,623. By height, in eighths of the die:

.. list-table::
   :header-rows: 1

   * - y (um)
     - Markers
     - Share
   * - 181.7 to 207.6
     - 891
     - 3.4%
   * - 155.7 to 181.7
     - 1,014
     - 3.9%
   * - 129.8 to 155.7
     - 2,728
     - 10.5%
   * - 103.8 to 129.8
     - 9,933
     - 38.2%
   * - 77.9 to 103.8
     - 10,229
     - 39.4%
   * - 51.9 to 77.9
     - 667
     - 2.6%
   * - 26.0 to 51.9
     - 296
     - 1.1%
   * - 0.0 to 26.0
     - 233
     - 0.9%

Three quarters of what round 1 left lies in the quarter of the die around
the read band (the floorplan log gives the band between the bank rows as y
86.18 to 121.44 um), and the densest tiles lie at x 90 to 115 um, where the
west wing's band meets the spine (547 markers in the tile at 100, 105). The
spine north of the band carries most of the rest (its logic; the code
buffers' two SRAMs fill the spine's south half), the columns between the
banks a thin line each, and the areas over the SRAMs almost none.

``route-round1-padded.png`` is the routed database before fill
(``flow/layout_image.py`` on ``5_2_route.odb``; flip-flops dark blue, other
cells light blue, clock gates red, SRAMs grey, empty rows white). The band is
full of cells from end to end. Its middle in each wing, 30 to 50 um from the
spine, holds logic without flip-flops, and the registers crowd where the
band meets the spine, where the markers are densest: there the read data of
eight banks a wing converge on the lanes and the crossbar. The only empty
rows left are in the inner columns beside the code buffers, south of the
band. So the router's difficulty is the cells and wire that the band
gathers, and the next attempt belongs in the floorplan: a taller band, or a
second one, so that the lanes' and crossbar's logic spreads over more rows
beside the banks' read pins. It is to be judged by the marker map of
round 0 against this one.
