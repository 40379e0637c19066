More repair rounds after global route's own reroute (adopted)
=============================================================

Cause
-----

On run E1c's tree (``route-layers.rst``) the flow's repair at global route
ends at -3.1 ps, and the project's report after the stage's last
incremental reroute reads -107.5 ps (TNS -9.6 ns, hold -14.4 ps). Between
the two, the stage legalises the repair's new and resized cells (moves of
up to 18.3 um) and routes their nets again. The worst path after it, a
lane's key register to its context bound register
(``g_lane[2].u_lane.cur_key_q[98]`` to ``g_context[2].hi_q[1]``), passes a
BUFx3 that the repair had left driving 53.7 fF at 162 ps of slew, and the
OR4 after it then takes 343 ps. The same path read -196.6 ps at sign-off on
the two-round route (``route-two-rounds.rst``), with the net at 61.8 fF. So
the stage hands the detailed router a database whose timing it has not
repaired on its final routes.

Change
------

``flow/grt_repair.tcl`` (``POST_GLOBAL_ROUTE_TCL``) runs up to
``GRT_REPAIR_ROUNDS`` (3) more rounds after the flow's own: repair setup
and hold on the global routes (the flow's ``repair_timing`` with a setup
margin of ``GRT_REPAIR_SETUP_MARGIN``, 20 ps, in these rounds only),
legalise, and route the changed nets again incrementally. Rounds stop when
setup and hold are met, or when a round gains less than 5 ps. If the
incremental reroute ends congested (GRT-0116), the whole global route runs
again, and the next round repairs on its routes. Each round's slack is
written to ``5_grt_repair.rpt``, and the global-route report
(``flow/route_report.tcl``) follows.

Runs
----

Each is ``make grt`` at 7 threads from the cached tree of the base
(``4_cts.odb``, which repeats run E1c's), two side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - After the flow's reroute
     - Round 1 repair, reroute
     - Round 2 repair, reroute
     - Outcome
   * - G2 (the script of ``7cd3694`` without its fallback, margin on
       make's line), and the base rebuilt at ``7cd3694``
     - 20 ps
     - -107.5 ps, TNS -9,587.4 ps, hold -14.4 ps
     - 276 endpoints under the margin: 108 cells resized (31 up, 77 to a
       faster Vt), 17 buffers, 18 pin swaps; +20.4 ps; after the
       incremental reroute (moves of at most 2.1 um) +16.9 ps, hold -3.0 ps
     - 1 buffer, +20.4 ps; reroute +20.4 ps, hold +4.9 ps
     - setup +20.4 ps, TNS 0, hold +4.9 ps; no overflow; 95,601 cells (42
       more than E1c); M6 crossings over the innermost west column 1,594
       (60.7%, E1c 1,592); stage 60 min 25 s (the rounds 5 min 52 s)
   * - G1 (as G2, margin 0)
     - 0 ps
     - as above
     - +0.7 ps, hold +4.9 ps; the incremental reroute stopped on GRT-0116
     - not reached
     - stage failed
   * - G1b (``7cd3694``, margin 0 on make's line)
     - 0 ps
     - as above
     - +0.7 ps; incremental reroute congested, whole global route without
       overflow: -135.0 ps, TNS -18,669.6 ps, hold -51.1 ps
     - not run: the gain test stopped the rounds
     - -135.0 ps; since ``a74ee9a`` a round after a whole reroute always
       goes on
   * - G1c (``a74ee9a``, margin 0 on make's line)
     - 0 ps
     - as above
     - as G1b: whole global route, -135.0 ps, hold -51.1 ps
     - round 2: setup +0.4 ps, hold -20.3 ps; incremental reroute -19.1 ps,
       TNS -46.6 ps; round 3: +0.1 ps, hold +8.9 ps; reroute -0.9 ps, TNS
       -1.3 ps, hold +7.9 ps
     - -0.9 ps after three rounds, 95,952 cells (393 more than E1c), stage
       71 min 15 s beside two other runs

G2, the base rebuilt at ``7cd3694`` and the base rebuilt again at
``a74ee9a`` (55 min 53 s) gave the same report line for line. The picture
is ``grt-repair-rounds.png``, from the run at ``a74ee9a``. The worst setup endpoints at global route are now clock-gate
enables at +20.4 ps (``u_results.g_lane[4].g_entry[3].u_entry_gate``); the
worst hold endpoints are bank read registers at +10.05 ps at SS (the fast
corner's worst is +4.9 ps).

The G1 runs show that the incremental reroute can congest after a very
small change (cells moved at most 2.1 um), and that a whole reroute then
costs more than the repair gained; with the rounds going on after it (G1c)
the stage came back to -0.9 ps in three rounds, for ten times the cells of
margin 20. Margin 20 ps passed both of its incremental reroutes and is
adopted, with the fallback in place for a netlist where the reroute
congests.

Final revision
--------------

The final revision's scratch build (``final-global-route.rst``: the base's
pin script in place of the frozen pins) ran the same stage at ``a74ee9a``,
7 threads, beside the base's run (1 h 9 min 56 s). After the flow's reroute
it stood where it did before, -104.6 ps, TNS -3,144.5 ps, hold +2.0 ps.
Round 1 repaired to -66.0 ps and its reroute left -67.3 ps (TNS
-1,023.3 ps); round 2 reached -63.4 ps, TNS -328.7 ps, hold +10.0 ps, and
gained less than 5 ps, so the rounds stopped. No overflow; 99,900 cells.

Its worst paths end on the code buffer SRAM of bank 1
(``u_code_fifo.g_bank[1].u_code_buffer.u_macro``, address pins 0 to 5,
-63.4 to -36.8 ps), from the run-length decoder's run-end registers
(``u_rle_decoder.current_end_q``) through about twenty gates. The last net,
a BUFx12 to ``addr_in[0]``, carries 52.4 fF and reaches the macro pin at
320.5 ps of slew, 142 ps after its driver. Cell locations read from that
database with OpenROAD: the decoder's 880 cells lie at x = 155 to 263 um
(centroid 202.1, 52.6 um), east of the two code buffer SRAMs (x = 114.5 to
147.8 um), while the path's last gates sit at the west edge (the AOI21 and
the BUFx12 at x = 14.5 and 15.9 um, an OR2 at x = 62.0 um), so the path
crosses the die twice before it reaches the SRAM. Repair does not fix it by
sizing; the cause is the placement of the decoder and of the code buffer's
address logic, and it is open for the final.

Round 0 of the detailed route (a measurement)
---------------------------------------------

``make eco NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=0 ECO_ROUNDS=0`` at
``e0f266b`` on the base's global route of ``a74ee9a`` (the route capped at
round 0, and the ECO stage only extracting and placing fill) as the only
job on the machine:

* round 0 left 63,209 router violations (E1c 63,562), with the same kinds
  on the same layers (M2 end-of-line keep-out 10,710, M2 and M3 recheck
  7,589 and 5,478, M3 and M4 spacing 3,258 and 3,350, shorts 9,516 in all);
  58 min 52 s at 12 threads, peak 40.7 GB; wire 1,358,593 um (E1c
  1,359,088);
* the ECO stage's OpenRCX extraction of that route read setup -104.8 ps,
  TNS -18,594.1 ps, 391 endpoints, hold -9.1 ps on 4 endpoints.

So the repair rounds leave the router's work as it was, and round 0 of the
route takes back about 125 ps of the margin on its worst path. The ECO
stage repairs on the extraction of the full route; how much is left after
the full route has not been measured. The two-round route of E1c read
-196.6 ps (615 endpoints) at the same extraction, after two rounds, so the
two figures are not like for like.
