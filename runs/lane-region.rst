Lanes' placement fence, and resistance-aware global route
==========================================================

Question
--------

The base at ``7064499`` ended global route at -249.8 ps (TNS -26.8 ns,
``grt-reset-fix.rst``), where the base before the register bus change had
ended at -88.4 ps on the same flow. Every lane's cells spread over the whole
width of the read band (x 7 to 250 um, 5th to 95th percentile), while the
Specification's Floorplan puts the lanes in the spine. The questions were
whether a placement constraint that keeps the lanes in the spine mends this,
and, once it did not, what else decides the stage's worst path.

Units of the placement
----------------------

``flow/lane_region.tcl`` gives every standard cell a unit: by its instance
name (a lane's registers are ``g_lane[l].u_lane...``), else by the name of the
net it drives, else by the unit that most of its neighbours have (nets of up
to 24 pins), pass by pass. On ``3_2_place_iop.odb`` of the base: 30,806
cells named, 49,020 more by their neighbours in 5 passes, 48 without a unit
(besides the 8,147 taps). Standard-cell area by unit (um2): six lanes 705.8 to
720.1 each, 4,270.4 in all; arbiter 1,632.3; result queue 1,418.4; loader
(the fences) 1,520.8; ingress 795.6; code FIFO 1,346.0; filter 460.6;
register bus 336.5; crossbar 87.7; the sixteen banks' channel logic 108.5 to
229.5 each. With every neighbour required to agree, the lanes keep 4,180 um2:
the crossbar's gates are not what makes them large.

The spine north of the code buffers (x 99.9 to 170.0 um, y 96.4 to 203.3 um)
holds about 7,400 um2 of free rows. The units that the Floorplan gives the
spine (lanes, arbiter, result queue, fences, ingress, crossbar) have
9,725 um2 of cells, 15,000 um2 at the placement density of 0.65: the spine
cannot hold them, and one of them must leave it for the band or the pin
channels.

Where the flow put the units without a fence (``3_place.odb`` at
``7064499``, 5th / 50th / 95th percentile of x, um): every lane about
10 / 120 to 156 / 215 to 250, at y 85 to 168; the arbiter 5.6 / 107.1 /
164.5 at y 129 to 186; the ingress and the loader in the spine north; the
result queue in the east edge channel (x 209 to 266).

Runs
----

Each run is ``make place place-report`` of the base's netlist in a build
folder of its own, 4 threads, with ``PRE_GLOBAL_PLACE_TCL=flow/lane_region.tcl``
and the fence lifted after global placement (``flow/lane_region_post.tcl``;
kept, the detailed placer failed on a lane gate inside the fence,
``DPL-0017``, with the group's cells at 68% of the fence's rows), two runs
side by side. The fence's height is set so that its group fills the asked
share of the fence's free rows.

.. list-table::
   :header-rows: 1

   * - Fence (group; region; share of its free rows)
     - Global placement
     - Placement setup (SS, ideal clocks)
   * - none (the flow at ``7064499``)
     - converged: overflow 0.099 at iteration 2,044, HPWL 859,769 um,
       routability inflation +5.71%
     - -20.7 ps on ``hresetn`` to ``ahb_resp``, TNS -27.7 ps; core paths met
   * - lanes; spine to y 190.6; 65%
     - diverged: reverted to iteration 1,935, overflow 0.195, HPWL
       1,336,302 um, inflation +44.05%; the lanes' region ended at a weighted
       congestion of 1.67 (1.16 without a fence)
     - -232.2 ps, TNS -26.8 ns, lane 3's ``next_hold`` to the arbiter's
       ``dispatch_job_q``: the arbiter, pushed out of the spine, is seven
       buffers away
   * - lanes; spine to y 177.9; 75%
     - diverged: iteration 725, overflow 0.194, HPWL 1,186,237 um
     - -246.5 ps, TNS -24.7 ns
   * - lanes; spine to y 157.4 and the band in two columns a side
       (x 65.4 to 204.5); 65%
     - diverged: iteration 1,694, overflow 0.193, HPWL 1,076,613 um,
       inflation +24.65%
     - not read
   * - the same, spine to y 174.4; 55%
     - diverged: iteration 1,752, overflow 0.195, HPWL 1,106,257 um,
       inflation +33.98%
     - not read
   * - lanes, arbiter, crossbar; spine to y 164.4, band in three columns;
       65%
     - diverged: iteration 1,371, overflow 0.195, HPWL 994,766 um
     - detailed placement failed (``DPL-0036``)
   * - the same, spine to y 195.2, band in two columns; 65%
     - diverged: iteration 1,205, overflow 0.193, HPWL 1,041,290 um
     - detailed placement failed (``DPL-0036``)
   * - lanes; spine to y 155.0, band in three columns (x 33.6 to 236.3); 50%
     - diverged: iteration 1,427, overflow 0.196, HPWL 1,066,469 um,
       inflation +15.53%
     - -54.7 ps, TNS -4.6 ns, on the arbiter's ``dispatch_job_q``; lanes
       at x 38 to 236 um (5th to 95th percentile), arbiter 4.6 to 262 um
   * - lanes, arbiter, crossbar; spine to y 172.5, band in four columns; 55%
     - stopped by hand at iteration 2,640, the lanes' region at overflow
       0.26
     - not placed

Two other ways were tried once each. A fenced placement without the timing
and routability modes as a seed, refined by the flow's placement with
``-incremental``: the seed diverged as well (iteration 359, overflow 0.249),
and the installed placer skips an incremental placement whose cells are all
placed (``GPL-0156``), so nothing was refined; stopped. A weight of 4 on the
19,651 nets whose pins are all in one lane (``dbNet setWeight``): the
placement's iterations came out identical to the unweighted run, so the
installed placer does not read the weight; stopped.

Global route
------------

The stage's loss in ``grt-reset-fix.rst`` came after placement: placement
timing met on the core paths, the tree's repair ended at +0.2 ps, the flow's
repair at global route at -51.6 ps, and its incremental reroute took that to
-337.7 ps. On that run's database the worst path's widest stage is a
``BUFx12`` at x 211 um driving 56.9 fF to an ``AND4`` at x 99 um, 308.7 ps,
on net ``net13781``, whose pins lie 112 um apart at about the same height in
the read band. Its route guides run 19 um on M2, 70 on M3, 85 on M4, 148 on
M5, 72 on M6 and 10 on M7, about 400 um for a 115 um net: the router took it
around the band's full horizontal layers through the vertical ones.

The flow's global route has a resistance-aware layer assignment
(``ENABLE_RESISTANCE_AWARE``, ``global_route -resistance_aware``), which the
flow passes to its first route and to its incremental reroutes;
``flow/grt_repair.tcl`` now passes it to the repair rounds' reroutes as
well. Two runs from the same tree database (``4_cts.odb`` of
``7064499``), side by side at 7 threads each (the flow's
``do-5_1_grt``, in build folders of their own): resistance-aware alone, and
resistance-aware with ``-critical_nets_percentage 10`` in
``GLOBAL_ROUTE_ARGS``.

.. list-table::
   :header-rows: 1

   * - Figure (SS, correlated estimates, no OCV)
     - Without (``grt-reset-fix.rst``)
     - Resistance-aware
   * - End of the flow's repair
     - -51.6 ps
     - +1.07 ps (15 endpoints failing before it)
   * - After the flow's incremental reroute
     - -337.7 ps, TNS -41.5 ns, hold -2.0 ps
     - +1.1 ps, TNS 0, hold -2.6 ps
   * - Repair rounds (repair / reroute)
     - -155.6 / -250.5, -247.7 / -249.8 ps
     - round 1: +5.2 / +5.2 ps, hold +10.0 ps; it gained less than 5 ps,
       so no second round
   * - End of the stage
     - -249.8 ps, TNS -26.8 ns, hold +10.0 ps, 106,190 instances
     - +5.2 ps (``hresetn`` to ``ahb_resp``, of its 100 ps), core paths
       +20.8 ps (``u_code_fifo.almost_full_q``), TNS 0, hold +10.0 ps,
       104,966 instances
   * - ``hresetn`` to ``ahb_resp`` and ``ahb_readyout``
     - +5.35 and +14.87 ps
     - +5.21 and +15.19 ps
   * - Overflow, wire
     - 0, 1,587,420 um
     - 0, 1,564,255 um
   * - M6 crossings, innermost west column (of 2,625 tracks)
     - 1,581
     - 1,601
   * - ``net13781``'s route guides
     - M2 19, M3 70, M4 85, M5 148, M6 72, M7 10 um
     - M2 4, M3 3, M4 5, M5 4, M6 133, M7 27 um
   * - Stage time at 7 threads
     - 1 h 35 min
     - 48 min (the first route 1,272 s against 843 s)

The picture ``grt-resistance-aware.png`` is the resistance-aware run's
(placement as in ``grt-reset-fix.png``). The run with
``-critical_nets_percentage 10`` as well gave the same figures
at every step, to the instance count, so the percentage is not taken.
``ENABLE_RESISTANCE_AWARE = 1`` is in ``flow/config.mk`` and in the route
stage's stamp; the resistance-aware run's outputs are the base's global
route at the commit that adds it.

Detailed route, round 0
-----------------------

``make route NUM_CORES=12 DETAILED_ROUTE_STOP_MINUTES=45`` on the
resistance-aware global route (flow of ``814e6e5``), alone on the machine
but for the record's writing: pin access, then round 0 of the router's
schedule, which left 72,734 violations after 77 min 54 s of the round
(84 min 42 s for the run, 41.1 GB at its peak); the run stopped there, as
asked, and kept its database as ``5_2_route_part.odb``. The same stop on the
global route without the resistance-aware assignment (``route-split.rst``,
``2d58501``) left 63,146 violations after 70 minutes for the whole run, 40.7
GB. Round 0's violations came 15% higher and the round about a quarter
slower. Where the extra violations lie was not analysed; that the
resistance-aware routes move the band's long nets up to M6 and M7, as with
the worst net above, is a likely cause. Whether the later rounds
close them at the rate of the earlier routes is not known; the full route
still does not fit in a run of eight hours.

Reading
-------

Three different fences (the lanes alone in the spine, the lanes with the
band's inner columns, the lanes with the arbiter and the crossbar), each at
more than one size, missed: the installed global placer does not converge
with a fence on this design, the runs that legalized came out 34 to 226 ps
worse at placement than the flow without a fence, and the best of them still
spreads the lanes over 200 um of the band. The cause is the spine's size: its
free rows hold about half of the cells that the Floorplan gives it at the
placement density, so a fence that keeps the lanes in it pushes the arbiter,
the result queue and the ingress out, and their paths to the lanes stretch
instead. The fence stays in the tree, out of the flow
(``flow/lane_region.tcl``), for a placer that honours it.

The lanes therefore still spread over the read band, as the placer draws
them from the netlist. What turned that spread into the stage's -249.8 ps was
the global router sending the lanes' long band nets around on the vertical
layers; with the resistance-aware assignment those nets take M6, and the
base's global route of the current RTL ends met, above both figures stated
before the register bus change (-88.4 ps at global route, -115.6 ps on the
capped route). Whether the detailed route keeps it is not measured: no
detailed route of this RTL has ended, and its round 0 now leaves 15% more
violations than before.
