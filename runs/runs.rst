Runs
====

One row for each flow run that decided something. Slack figures are at the
SS corner in ``func`` unless the row says otherwise. Each row's record in
this folder gives the details.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - Lane sizing (``lane-sizing.rst``)
     - ``303f8ee``
     - synthesis
     -
     -
     -
     -
     -
     - 74,775 cells, 11,380 um2
   * - First placement (``first-placement.rst``)
     - ``4efd6bb``
     - global and detailed placement
     - +25.5
     - 0
     - not timed
     - 932
     - not run
     - 78,937 cells, 52.86% placed
   * - Clock tree trial (``cts-trial.rst``)
     - ``4efd6bb``
     - clock tree, repair stopped
     - about -20
     - not recorded
     - -220
     - not run
     - not run
     - 18,950 hold buffers when stopped
   * - Clock tree, t6 (``cts-stitch.rst``)
     - ``fbcf591``
     - clock tree with repair
     - -0.0004
     - not recorded
     - +7.8 (FF), +10.0 (SS)
     - not run
     - not run
     - 2,041 hold buffers, 906 gate copies
   * - Clock tree, SRAM buffers (``cts-sram-taps.rst``)
     - ``e133edc``
     - clock tree with repair
     - -17.1 (3 clock-gate enables)
     - -36.8 (flow's endpoint TNS)
     - +10.0 (flow, both corners)
     - not run
     - not run
     - 3,647 hold buffers, 907 gate copies
   * - Global route, stock adjustments (``first-route.rst``)
     - ``e133edc``
     - global route, stopped after 16 rounds
     - not timed
     -
     -
     - 2,113 after 15 rounds
     - not run
     -
   * - Global route, layer adjustments (``first-route.rst``)
     - ``2bfe915``
     - global route with repair
     - -103.0 (flow), -251.2 (closing report)
     - -20,140 (closing report)
     - -57.9 (flow, both corners)
     - 0
     - not run
     - +0.9% in repair, 1,016 slew buffers
   * - Detailed route (``first-route.rst``)
     - ``2bfe915``
     - detailed route, stopped at 90% of round 2
     - not timed
     -
     -
     - 0 (global route)
     - 88,852 after round 1, 39,009 in round 2
     -
   * - First pass (``first-pass.rst``)
     - ``bd9d359``
     - detailed route round 0, GDS, whole sign-off run
     - -385.6
     - -118,000 (1,522 endpoints)
     - -63.5 (func SS), -69.4 (func FF), -337.1 (shift SS)
     - 0 (global route)
     - 61,850 router, 2,807 DRC markers
     - 63.73% routed, 102,580 cells
   * - Shift constraints on the first pass (``first-pass.rst``)
     - ``5578d33`` constraints, ``bd9d359`` database
     - ``signoff run --only slack,exceptions,sdc,constrained``
     - as the first pass in ``func``
     -
     - -63.5 (shift SS, was -337.1); output hold -167.3 on ``scan_out[15]``
     -
     - not run
     - sdc and constrained cut off by the run's time limit
   * - Final revision area (``rle-area.rst``)
     - ``b3d08fb``
     - synthesis of base and final
     -
     -
     -
     -
     -
     - 11,087.8 um2, 1.068 times the base
   * - Final revision area, run length less one (``rle-area.rst``)
     - ``d0b6976``
     - synthesis of base and final
     -
     -
     -
     -
     -
     - 11,108.3 um2, 1.070 times the base
   * - RTL freeze (``rtl-freeze.rst``)
     - ``ae7b304``
     - synthesis and floorplan
     -
     -
     -
     -
     -
     - 78,741 cells, 51.94% at the frozen outline
   * - Registered reset distribution, clock tree (``reset-distribution.rst``)
     - ``e72bbec``
     - clock tree, decoder-room floorplan
     - -17.6 after repair (-255.7 before)
     -
     -
     -
     -
     - 79,658 cells synthesized, 3,765 hold buffers
   * - Floorplan A, no decoder room (``floorplan-band.rst``)
     - ``6c0ae18``
     - global route, stopped in hold repair
     - -215.4 after setup repair (-484.2 before)
     - -31,337
     -
     - 0
     -
     - 95,306 cells after the tree, 3,099 hold buffers
   * - Floorplan B, read band at mid-height (``floorplan-band.rst``)
     - ``6c0ae18`` with the band
     - clock tree, then a global route without repair
     - -322.5 before repair
     - -111,572
     - -62.4
     - 0
     -
     - 94,907 cells after the tree, 4,820 hold buffers
   * - Read band in the flow, global route (``floorplan-band.rst``)
     - ``2ae09a1``
     - global route with repair, 50 min 46 s at 6 threads
     - -92.9 (-252.7 before repair)
     - -1,727
     - -13.7
     - 0
     -
     - 104,017 instances, 61.72% (52.54% at the floorplan)
   * - Scan output budget, shift (``scan-out-budget.rst``)
     - constraints of ``14383b4``, ``bd9d359`` database
     - ``signoff run --only slack``
     - as the first pass in ``func``
     -
     - -63.5 (shift SS); ``scan_out[15]`` output hold +179.1 (was -167.3)
     -
     - not run
     -
   * - Final revision fill (``final-revision.rst``)
     - ``2ae09a1``
     - floorplan of the patched RTL, scratch build
     -
     -
     -
     -
     -
     - 54.78% (base 52.54%), 15,423.9 um2 of cells
   * - Clock tree plan, runs 1 to 3 (``cts-plan.rst``)
     - first pass placement, pre-freeze RTL
     - clock tree
     - -0.06, +0.10, -6.2
     -
     - -72.1, -43.8, -86.7 left
     -
     -
     - 110, 948, 5 hold buffers; none adopted
   * - Clock tree plan, run 4 (``cts-plan.rst``)
     - ``e72bbec``
     - clock tree
     - -27.9
     -
     - met
     -
     -
     - 10,773 hold buffers, spread 147.2 ps; not adopted
   * - Final revision on the distributed reset (``final-revision.rst``)
     - ``91670dd``
     - synthesis of base and final
     -
     -
     -
     -
     -
     - 11,210.3 um2, 1.072 times the base
   * - Sizing and gate skew, 8 rounds (``gate-skew.rst``)
     - ``64c4838`` and the changes of that record
     - global route, repair (stopped before the report)
     - -58.3 (end of repair)
     - not reached
     - not reached
     - not reached
     -
     - 217 skew buffers, 7,147 hold buffers at the tree; not adopted
   * - Scan-flop sizing, no skew (``gate-skew.rst``)
     - ``64c4838`` and the changes of that record
     - global route with repair
     - -69.1 (+0.1 at the end of repair)
     - -6,965
     - -11.6
     - 0
     -
     - 5,416 hold buffers at the tree; routed in detail
   * - Detailed route of the sized run (``route-detail-band.rst``)
     - ``64c4838`` with the flow changes of ``01a5a73``
     - detailed route, stopped in round 1
     -
     -
     -
     - 0
     - 92,862 router violations after round 0
     - 59 min 55 s for round 0 at 14 threads, 41.7 GB peak
   * - M2 to M4 derated by 0.55, 0.45, 0.30 (``route-detail-band.rst``)
     - the same database, scratch script
     - global route (stopped on GRT-0116)
     -
     -
     -
     - 8 (M4 4, M6 4)
     - not run
     - wire 1,764,559 um (+8%)
   * - M2 to M4 derated by 0.45, 0.35, 0.25 (``route-detail-band.rst``)
     - the same database, scratch script
     - global route, stopped in its second set of extra rounds
     -
     -
     -
     - still overflowing after 30 extra rounds
     - not run
     - stopped after 70 minutes
   * - ECO stage trial (``eco-trial.rst``)
     - ``flow/eco.tcl`` of ``b623be2`` less its DRT-1231 retry, on an older routed database
     - ECO repair, legalisation, global route; detailed route stopped at 10% of round 0
     - -385.6 extracted before; -117.2 by the resizer's estimate after (1% of endpoints repaired)
     - -118,471 before
     - -66.8 before, -4.5 after (resizer)
     - 4,108 nets rerouted globally
     - DRT-1231 logged on 3 pins
     - 26 buffers, 769 hold buffers, 532 resized
   * - Committed flow rebuilt (``pad-hold-cells.rst``, run A)
     - ``dafd4f1``
     - global route with repair, 7 threads
     - -69.1 (-272.0 before repair, +0.1 at its end)
     - -6,965
     - -11.6
     - 0
     - not run
     - 102,270 instances after the tree, 5,416 hold buffers; the same figures as the scan-flop sizing run
   * - Cell padding and HB delay cells (``pad-hold-cells.rst``, run B)
     - trial ``19b439f``
     - global route with repair, 7 threads; detailed route rounds 0 and 1 at 12 threads
     - -208.6 (-432.2 before repair, -41.4 at its end)
     - -52,347
     - -4.4
     - 0
     - round 0: 86,315 violations (58 min); round 1: 27,886 (1 h 35 min)
     - 99,889 instances after the tree, 2,833 hold cells; wire +5%; rejected
   * - HB delay cells alone (``pad-hold-cells.rst``, run C)
     - ``896ede0`` with the trial's cell list
     - global route with repair, 3 threads (placement as run A's); stopped at the reroute after repair (GRT-0116)
     - -45.2 at the end of repair (-267.7 before)
     - -10,186 at the end of repair
     -
     - congestion after repair
     - not run
     - 99,828 instances after the tree, 2,975 hold cells; not adopted
   * - HB delay cells alone at 7 threads (``pad-hold-cells.rst``, run D)
     - ``896ede0`` with the trial's cell list
     - global route with repair, 7 threads; stopped at the reroute after repair (GRT-0116)
     - -45.2 at the end of repair (-267.7 before), as run C
     - -10,186 at the end of repair
     -
     - congestion after repair
     - not run
     - the same figures as run C: the cell list, not the thread count
   * - Sign-off checks on the padded trial's route (``signoff-padded-trial.rst``)
     - trial ``19b439f``, route of run B (rounds 0 and 1)
     - ECO stage without repair, final stage, ``signoff run --only parasitics,slack,clocks,electrical,power,ir`` (a measurement)
     - -359.8 at SS (extracted)
     - -129,300
     - +0.5 (met in both modes at SS and FF)
     - 27,886 router violations left
     - not run
     - port skew 116.2 ps; 905 slew misses at SS; drop 1.08/1.09%; 158.5 mW
   * - Port-register clocks after the tree (``port-clocks.rst``)
     - ``efefbab``, scratch session on run A's tree
     - clock tree (script after the SRAM taps)
     -
     -
     -
     -
     -
     - 193 clock devices, 43 taken out; 255 of 3,097 port registers over 25 ps (742 before), worst 86.3 ps (55.8 before); not adopted
   * - Derates 0.55, 0.45, 0.20 on M2 to M4, M5 to M7 0.10 and 0.05 (``route-layers.rst``, E1)
     - ``9a6784d`` with the derates, run A's tree
     - global route, 8 threads, stopped (GRT-0116)
     -
     -
     -
     - 1 (M6) after 30 extra rounds
     - not run
     - wire 1,725,605 um
   * - Derates 0.50, 0.45, 0.15 (``route-layers.rst``, E1b)
     - ``9a6784d`` with the derates, run A's tree
     - global route, 4 threads; stopped after ``repair_design`` (GRT-0116)
     -
     -
     -
     - 0 at first, 3 after the reroute
     - not run
     - wire 1,675,517 um
   * - Derates 0.55, 0.45, 0.15, 0.05, 0, 0 (``route-layers.rst``, E1c)
     - ``9a6784d`` with the derates of ``4a6547c``, run A's tree
     - global route with repair (61 min, 4 threads); detailed route at 12 threads
     - -107.5 (-147.4 before repair, -3.1 at its end)
     - -9,587
     - -14.4
     - 0
     - round 0: 63,562 violations (56 min 47 s, 40.0 GB)
     - wire 1,588,408 um at global route; adopted
   * - Gated nets of at most 15 registers left to their gate (``cts-lean.rst``, XA)
     - ``b5b63f7`` with ``CTS_DIRECT_GATE_SINKS = 15``, committed placement
     - global route, 7 threads; stopped in setup repair (not converging)
     - -151.0 at the start of repair, best -107.7 after 2,970 iterations
     - -16,329 at the start of repair
     -
     - 0 after 14 extra rounds
     - not run
     - 2,323 fewer clock cells (4,320), 91,875 cells after the tree; wire 1,573,189 um; left off
   * - ``PLACE_DENSITY`` 0.60 (``place-density.rst``, XB)
     - ``b5b63f7`` with the density, committed floorplan
     - global route, 7 threads; stopped in setup repair
     - -56.8 after the tree's repair
     - -274 after the tree's repair
     -
     - 0 after 17 extra rounds
     - not run
     - 6,097 hold buffers (5,416); wire 1,647,679 um (+3.7%); rejected
   * - Detailed route continued from a saved route (``route-resume.rst``)
     - ``55d419b``, run B's route after rounds 0 and 1
     - detailed route, 12 threads; stopped at 30% of round 0
     -
     -
     -
     -
     - 10,553 violations at 30% of round 0 (a fresh round 0: 20,687)
     - round 0 three times slower than fresh (18 min 56 s to 30%), 40.6 GB; a route stays one stage
   * - Detailed route of E1c's global route (``route-full.rst``)
     - ``5ec7d5d``, run E1c's stage cache
     - detailed route, 14 threads; stopped at 90% of round 6 after 5 h 35 min
     -
     -
     -
     -
     - 63,562, 15,969, 14,451, 2,052, 797 and 458 after rounds 0 to 5; 377 at 90% of round 6
     - rounds 0 to 2 took 3 h 44 min (14 threads no faster than 12), 45.6 GB peak; no database
   * - Final revision to global route (``final-global-route.rst``)
     - ``d0f5868``, a scratch build with the base's pin script
     - global route with repair (1 h 3 min, 7 threads)
     - -104.6 (-44.6 after placement)
     - -3,145
     - +2.0
     - 0
     - not run
     - 99,801 cells (+4.4% on the base), wire 1,635,679 um (+3.0%), M6 crossings 1,679 on the innermost west column
   * - Base rebuilt from a clean checkout on a new machine (``final-global-route.rst``)
     - ``d0f5868``
     - global route with repair (1 h 29 min from synthesis, 7 threads)
     - -107.5
     - -9,587
     - -14.4
     - 0
     - not run
     - E1c's figures repeated exactly (5,416 hold buffers, 95,559 cells, 1,588,408 um)
   * - Two rounds of detailed route on the adopted flow (``route-two-rounds.rst``)
     - ``d0f5868``, the rebuilt stage cache
     - detailed route rounds 0 and 1 (12 threads), ECO extraction, GDS; ``signoff run --only`` six checks
     - -196.6 (sign-off, SS)
     - -42,580
     - -0.6 (SS), -7.2 (FF)
     - 0 (global route)
     - 63,562 and 15,969 router violations (E1c's)
     - 539 slew misses at SS; port-register skew 65.8 ps; IR 1.58%, 1.14%; 158.06 mW
   * - Repair rounds after global route's reroute, margin 20 ps (``grt-repair-rounds.rst``)
     - ``a74ee9a`` (and ``7cd3694``, the same figures)
     - global route with repair and two more repair rounds (7 threads, 55 min 53 s)
     - +20.4 (global route, no OCV)
     - 0
     - +4.9
     - 0
     - not run
     - 95,601 cells (42 more than E1c); at margin 0 the incremental reroute congested, and the whole reroute left -135.0
   * - Final revision's scratch build with the repair rounds (``grt-repair-rounds.rst``)
     - ``a74ee9a``
     - global route with repair and two more repair rounds (7 threads, 1 h 9 min 56 s)
     - -63.4 (global route, no OCV)
     - -328.7
     - +10.0
     - 0
     - not run
     - 99,900 cells; worst paths from the run-length decoder to the bank-1 code buffer SRAM's address
   * - Round 0 of the detailed route of the repaired global route (``grt-repair-rounds.rst``)
     - ``e0f266b``, global route of ``a74ee9a``
     - detailed route round 0 (12 threads, 58 min 52 s), ECO extraction
     - -104.8 (OpenRCX extraction)
     - -18,594
     - -9.1
     - 0 (global route)
     - 63,209 router violations
     - wire 1,358,593 um; a measurement
   * - Detailed route in single steps, round 2 left out (``route-steps.rst``)
     - ``2e88e5e``, the base's cache at the global route of ``a74ee9a``
     - detailed route, 12 threads, schedule round 2 left out; round limit set to 11 in the running process
     -
     -
     -
     -
     - 63,209, 16,072, then 2,881, 1,511, 1,034, 540, 420, 375, 291, 219 and 191 after schedule rounds 3 to 11
     - 5 h 10 min, 44.1 GB peak; rounds 0 to 8 in 4 h 36 min; first routed database of the current RTL (191 violations), stamped as capped at 11
   * - ECO on the capped route (``eco-routed.rst``)
     - ``5c7adbd``, the cached route of ``2e88e5e``
     - ECO repair, then round 0 of its route, stopped by the kernel at 20% (49 GB); two more starts with other allocators stopped by hand
     - -115.6 (extraction, before repair)
     - -21,910
     - -8.7
     -
     - 191 router violations (the route's)
     - repair: 532 cells changed, 463 hold buffers; memory grew about 3 GB a minute in the router
   * - Sign-off command on the capped route, patches lost (``eco-routed.rst``)
     - ``d518291``, ECO stage without rounds at ``5c7adbd``
     - ``signoff run`` (a measurement), 43 min 53 s at 7 threads
     - -115.6
     - -21,890
     - -6.8 (FF)
     -
     - 35,182 DRC markers in 9 rules; 49,182 routing faults
     - SIGNOFF FAIL; port skew 67.1 ps; 547 slew pins; IR 1.58%; 158.1 mW (estimate)
   * - Sign-off command on the capped route, patches kept (``eco-routed.rst``)
     - ``7362fb4``
     - ``signoff run`` (a measurement), 33 min 36 s at 7 threads
     - -115.6
     - -21,890
     - -6.8 (FF)
     -
     - 9 DRC markers in 4 rules; 154 routing faults; LVS: 26 shorts
     - SIGNOFF FAIL (open: routing, drc, lvs, slack, clocks, electrical)
   * - Final revision with the decoder's input skid (``decoder-skid.rst``)
     - ``d518291`` (patch), scratch build
     - global route's own repair (stopped in its hold repair)
     - -146.7 (end of the flow's repair; without the skid -32.9)
     -
     -
     -
     -
     - 84,522 synthesized cells (+1,107); not adopted (``aa8803c``)
   * - Correlated wire parasitics (``rc-correlation.rst``)
     - ``1c1c711`` (merged at ``069c3e3``)
     - global route with the repair rounds, from a clean build (place 4 threads, the rest 7)
     - -88.4 (estimates x1.2 capacitance, x1.1 resistance)
     - -4,608
     - -22.4 (FF)
     - 0
     - not routed
     - 104,556 instances; 4,063 hold buffers at the tree; wire 1,595,783 um
   * - Threshold-voltage ECO on a copy of the capped route (``eco-routed.rst``)
     - ``20d1672``
     - ECO stage, ``ECO_MODE=vt ECO_ROUNDS=2``, 4 threads, 9 min
     - -105.3 (extraction; -115.6 before)
     - -12,597
     - -8.7
     -
     - no wire moved
     - 280 cells swapped to another threshold voltage; 227 failing endpoints (424 before)
   * - Register bus reset change, base to global route (``grt-reset-fix.rst``)
     - ``7064499`` (flow of ``ff66ad9``)
     - global route with the repair rounds, from an empty build (place 4 threads, the rest 7)
     - -249.8 (lane 2's context bound registers; -51.6 at the end of the flow's repair, -337.7 after its reroute)
     - -26,845
     - +10.0
     - 0
     - not routed at the record's writing
     - 106,190 instances; 3,222 hold buffers at the tree; wire 1,587,420 um; final placed at 54.88% (floorplan), 56.19% (placement)
   * - Route stopped at a time limit, then resumed (``route-split.rst``)
     - ``2d58501`` (stop), ``50f3f13`` (resume at round 1)
     - detailed route round 0 at 12 threads, stopped there after 70 min (40.7 GB); two resumes stopped by hand
     -
     -
     -
     -
     - 63,146 router violations after round 0
     - resume: incremental pass 2 GB a minute to 39 GB at 20%; rip-up round 1.3 GB a minute, under 20% after 22 min; not adopted as the default (``ROUTE_RESUME=1``)
   * - Lanes' placement fence, eight shapes (``lane-region.rst``)
     - RTL of ``7064499``, ``flow/lane_region.tcl`` of ``bccdbd2``
     - placement, 4 threads, two runs side by side
     - -54.7 at best (-232.2 and -246.5 for the spine alone; -20.7 without a fence)
     - -4,648 at best
     -
     -
     -
     - the global placer diverged with every fence (overflow 0.19 to 0.25 at its revert); two shapes failed detailed placement; not adopted
   * - Resistance-aware global route (``lane-region.rst``)
     - flow of ``814e6e5``, from the tree of ``7064499``
     - global route with the repair rounds, 7 threads (48 min); a twin run with ``-critical_nets_percentage 10`` gave the same figures
     - +5.2 (``hresetn`` to ``ahb_resp``; core paths +20.8; +1.1 after the flow's reroute)
     - 0
     - +10.0
     - 0
     -
     - 104,966 instances; wire 1,564,255 um; M6 innermost west 1,601
   * - Route round 0 on the resistance-aware global route (``lane-region.rst``)
     - ``814e6e5``
     - detailed route round 0 at 12 threads, stopped there (``DETAILED_ROUTE_STOP_MINUTES=45``), 84 min 42 s, 41.1 GB
     -
     -
     -
     -
     - 72,734 router violations after round 0 (63,146 on the global route without the assignment)
     -
   * - Route to round 1 on the resistance-aware global route, and timing on it (``route-resistance-aware.rst``)
     - ``a597bdd``
     - detailed route stopped after round 1 at 12 threads (3 h 58 min, 47.3 GB), then the ECO stage (threshold-voltage swaps, 43 cells) and the final stage by hand, no stamps; ``signoff run --only parasitics,slack,clocks,electrical,power,ir``
     - +0.2 (met at SS; ``shift``: ``hresetn`` to ``ahb_resp`` -1,588.1, a constraint conflict)
     - 0
     - -2.8 (SS), -0.6 (FF)
     -
     - 21,912 router violations after round 1 (16,072 on the global route before)
     - 135 pins over the slew limit at SS; 158 mW, IR drop 1.48% (estimates)

The dispatch window record (``dispatch-window.rst``) is a unit simulation and
has no row here.

At ``2bfe915`` a whole ``signoff run`` was started by mistake by ``make -n
signoff`` (make runs a recipe line that calls ``$(MAKE)`` even under ``-n``)
while the flow stood at global routing. Every check that needs the routed
database errored on the missing file, and its record was not kept. It showed
that the ``[power]`` workload named no run of the bench (fixed to
``test=workload,seed=1``), and that all 10 gate-level runs pass on the
synthesized netlist.
