# Andijan-SPU

Andijan-SPU is the dictionary string-predicate unit of one slice of a
columnar analytics accelerator. It holds a sorted dictionary page of 4,096
entries of 16 bytes in sixteen SRAM banks, answers lower-bound, upper-bound and
prefix lookups against the page with six interleaved binary-search lanes, and
filters a stream of 16-bit codes against four code ranges into a 64-bit bitmap
per cycle. It is implemented flat as the level `spu` on ASAP7 at 1.0 GHz with
18 SRAM macros, in one outline that the base revision and the final revision
(run-length encoded code pages) share.

![Base revision, route of the current RTL stopped after round 1](runs/route-round1-ra.png)

The picture is the base revision's detailed route of the current RTL,
stopped after the router's round 1 on the resistance-aware global route
(`a597bdd`): the flow's own routing picture from its final stage, reduced
with ImageMagick, with the router's 21,912 violations as white crosses,
from the run recorded in `runs/route-resistance-aware.rst`.

## Status

Neither revision is signed off. The sign-off command has not passed on any
database. `signoff/pending` lists what is open, keyed to the revision and
to the item that fails now: with no routed database of the current RTL made
by the committed flow, the
routing, DRC, LVS, slack, clock and electrical checks of `spu-base` fail on
the missing `6_final.odb` (their `run` item), and each row gives the last
figures measured (`signoff run --only routing,drc,lvs,slack,clocks,electrical`
at HEAD reads all six OPEN). A whole run would also fail every other check
that reads the routed database (gate-level runs, equivalence, crossings,
placement, power, IR drop and the rest) on the same missing file; they have
no pending row, since nothing of this RTL was measured by them, and the
final revision has none either.

The current RTL (the register bus held idle by the `hresetn` pin from its
fall, `7064499`) has been taken through global route for the base and
through placement for the final. With the resistance-aware layer assignment
(`814e6e5`) the base's global route ends met on the correlated estimates:
setup +5.2 ps on `hresetn` to `ahb_resp` (of its 100 ps), core paths
+20.8 ps, TNS 0, hold +10.0 ps, no overflow (`runs/lane-region.rst`;
-249.8 ps without it, `runs/grt-reset-fix.rst`). Every lane's cells still
spread over the whole width of the read band, where the Specification's
Floorplan puts the lanes in the spine; a placement fence for them, in eight
shapes, made the global placer diverge and was left out of the flow
(`bccdbd2`).

No finished route of this RTL exists. The full detailed route takes longer
than the eight hours that a run can hold this machine, and resuming a
stopped route grew past the machine's memory in both of the router's modes
(`runs/route-split.rst`). On the resistance-aware global route a route
stopped after schedule round 1 (`make route DETAILED_ROUTE_STOP_MINUTES=200`
at `a597bdd`, `runs/route-resistance-aware.rst`) left 21,912 violations
after 3 h 50 min of rounds 0 and 1, with the router at 47.3 GB of the
machine's 48.3 GB, against 16,072 after 2 h 16 min on the global route
before. That stopped route, taken by hand through the ECO stage's
threshold-voltage swaps (43 cells) and the final stage, was measured with
`signoff run --only parasitics,slack,clocks,electrical,power,ir`: setup met
at SS (+0.2 ps, no failing endpoint; -115.6 ps on the last capped route
below), hold -2.8 ps at SS on 2 input-port endpoints and -0.6 ps at FF on 1,
clk port-register skew 56.6 ps at SS against 50 (40 of 1,286 port registers
over; 67.1 ps before), 135 pins over the slew limit at SS, IR drop 1.48% and
158 mW (estimates). In `shift` the outputs `ahb_resp` and `ahb_readyout`
miss by 1,588 ps on the path from `hresetn`: the reset pins' 1 ns bound is
shared by both modes, and the shift mode's output delay of 2,500 ps leaves
it -1,500 ps (the path itself is 88 ps). With 21,912 violations left,
routing, DRC and LVS were not run on it, and the later rounds' detours are
not in these figures.

The last route that ran past round 1, of the RTL before that change, was the
base's detailed route capped at schedule round 11 with 191 router violations
(`runs/route-steps.rst`, `2e88e5e`). A whole run of the sign-off command on
it (a measurement at `7362fb4`, `runs/eco-routed.rst`) ended `SIGNOFF FAIL`
with 154 routing faults, 9 DRC markers in 4 rules on the sampled windows,
LVS clean but for the router's 26 shorts, setup -115.6 ps at SS (422
endpoints), output setup -13.8 ps on `dict_tready`, hold -2.9 ps at SS and
-6.8 ps at FF, clk port-register skew 67.1 ps against 50, and 547 pins over
the slew limit at SS; IR drop 1.58% and 158.1 mW (estimates). Its `record`
check also failed, because a measurement run without `--record` is compared
with `runs/signoff.csv`, which holds the first pass's figures (rewritten by
the recorded run of `make signoff`).

Closed, each by the run named:

- Testbench, coverage and mutants on both revisions' RTL. At `7064499`,
  `signoff run --only design,bench,coverage,mutants`: base 14 of 14 bench
  items, 99.70% of lines, 99.51% of branches; final 99.75%, 99.63%. In CI
  at `2d58501`, with the bench that drives random write data once `hresetn`
  falls: mutants base 28 of 30 and 17 of 20, final 29 of 30 and 19 of 20;
  the survivors are those of `runs/mutants.rst` (clock gates' `reset_q`, the
  loader's `ready_q`, a crossbar select, a bank's `read_done_q`).
- Throughput goals: 750 bounds and 1000 bitmap beats per kcycle (base), 1000
  run-length bitmap beats per kcycle (final), from the bench at `7064499`.
- Four-state run of both revisions, with the outputs before the first clock
  edge in reset (`make four-state`, at `7064499`).
- Utilization: base 52.66% at the floorplan (the outline was sized to 52% at
  RTL freeze), final 54.88% at its own floorplan with the frozen pins,
  within its 56% (`make check-floorplan`, at `ff66ad9`).
- RTL freeze and the fixed outline (264.330 x 203.310 um core, 269.946 x
  207.630 um die; `runs/rtl-freeze.rst`, `ae7b304`; the floorplan check
  holds it at `ff66ad9`).
- CI passes: all 11 steps passed at `332b2d8` in 1,513 s from a clean clone
  with an empty HOME, on 15 otherwise idle cores (the later commit changes
  only the README and a comment of the flow configuration). That run missed
  the 20-minute aim (below); within it at `1c9c3d4` in 1,086 s, at
  `c7275ce` in 1,051 s, at `1dfe6a3` in 1,037 s and at `50f3f13` in 954 s
  the same way.
  Earlier at `2d58501` in 2,811 s with `CI_CORES=3` beside a detailed route,
  and at `ff66ad9` in 1,474 s with `CI_CORES=6` beside a global route.
- On the first pass's routed netlist only (`bd9d359`, RTL before the
  freeze's two later changes): gate-level runs, both equivalence proofs,
  structure, crossings, placement and taps, macros, supply grid, power, IR
  drop, the constraint checks and the scan flush.

Open:

- A finished detailed route of the current RTL (above), and with it every
  check of the routed database: routing, DRC, LVS, the timing checks,
  gate-level runs, equivalence, crossings, power and IR drop on this RTL.
- Setup on a finished route: measured on this RTL only on the route
  stopped after round 1 (met at SS, +0.2 ps, after the ECO stage's
  threshold-voltage swaps; `runs/route-resistance-aware.rst`), whose wires
  the later rounds change. The ECO stage repairs a routed database by
  threshold-voltage swaps only (`ECO_MODE=vt`), since its own route of a
  whole routed die grew past the machine's 47 GB (`runs/eco-routed.rst`),
  so it repairs no hold.
- `shift` output setup from `hresetn` to `ahb_resp` and `ahb_readyout`:
  -1,588.1 ps at SS on the round-1 route, a conflict between the reset
  pins' 1 ns bound (`constraints/spu_resets.sdc`, shared by both modes) and
  the shift mode's 2,500 ps output delay, new with the register bus reset
  change. What the tester does with the resets while shifting is not
  stated in the Specification (section Clocks, resets and modes), so the
  constraint is not changed.
- CI's 20-minute aim on the latest run: 1,513 s at `332b2d8`, where every
  step took 30 to 50% longer than at `1c9c3d4` (1,086 s) with the same CI
  steps and no other job on the machine; the detailed route of the same
  session also ran its round 0 8% slower than a session before on the same
  inputs. Not analysed further.
- The lanes' placement: every lane spreads over the read band (x 7 to 250
  um, 5th to 95th percentile) instead of sitting in the spine, so which lane
  path is longest follows the netlist. Three fence designs in eight shapes
  (the lanes alone, with the band's inner columns, with the arbiter and the
  crossbar) missed: the installed global placer diverged with every fence,
  and the best legalized one read -54.7 ps at placement against -20.7 ps
  without (`runs/lane-region.rst`, `bccdbd2`). The spine's free rows hold
  about half of the cells the Floorplan gives it. The fence script stays,
  out of the flow (`flow/lane_region.tcl`).
- Hold, clock port-register skew and slew: on the round-1 route of this
  RTL, hold -2.8 ps at SS (2 endpoints from `code_tdata[192]`) and -0.6 ps
  at FF (1, from `code_tvalid`), clk port-register skew 56.6 ps at SS (40 of 1,286
  over) and 50.3 ps at TT (1 over), 135 pins over the slew limit
  at SS (worst 517.4 ps) and one over the capacitance limit
  (`runs/route-resistance-aware.rst`). The clock tree plan (`runs/cts-plan.rst`,
  `runs/port-clocks.rst`) was missed by five attempts and stays pending with
  the committed tree's figures.
- The final revision's placement repair ends at 56.19% utilization against
  the floorplan check's own 56% bound on placement (`make check-floorplan
  REVISION=final` at `ff66ad9`; the documented goal, at the floorplan, is
  met); its layout past placement, the run-length decoder's pair-end sums
  (about 900 ps of logic from the code buffer's gated output register,
  `runs/decoder-skid.rst`, `d518291`), and its views and release.
- Cell growth from synthesis (79,865 cells with the 18 SRAMs) to global
  route (96,819 without the 8,147 taps), 21% against an aim of about 10%,
  and the M6 crossings over the innermost west bank column, 1,601 against
  about 1,250 in the plan (design review R10); both from the global route of
  `runs/lane-region.rst` (flow of `814e6e5`).

Not yet checked on the current RTL, and known risks:

- The `hresetn` pin now reaches `ahb_readyout` and `ahb_resp` through one
  gate. With the specification's output budget (900 ps of the bus period) and
  its 1 ns bound on `set_max_delay`, that path has 100 ps in `func`; on the
  round-1 route the sign-off command read +11.9 ps and +21.0 ps at SS
  (`runs/route-resistance-aware.rst`). The sign-off
  command's crossings check, whose reset scheme lets a raw reset reach only
  synchronizer chains, passed on this run's tree database (6 of 6 items; a
  measurement with a scratch configuration naming `4_cts.odb`), not yet on
  a routed netlist.
- The resistance-aware global route that closes setup leaves the detailed
  router 15% more violations after round 0 (72,734 against 63,209) and 37%
  more after round 1 (21,912 against 16,072), takes 64% and 71% longer for
  those rounds, and brings the router to 47.3 GB of the machine's 48.3 GB
  at 12 threads (44.1 GB before) (`runs/route-resistance-aware.rst`, against
`runs/route-steps.rst`). Later
  rounds are not measured on it; a full route at 12 threads may not fit in
  memory.
- A route resumed from its saved database worked on the flow's small gcd
  example but grew past this machine's memory on this design, in both of the
  router's modes (`runs/route-split.rst`); so does the ECO stage's own route
  on a routed database (`runs/eco-routed.rst`). The full route does not fit
  in one eight-hour run, so no detailed route of any RTL has ended without
  violations.

## Targets

Each figure names its run and commit; older ones are of the RTL before the
register bus reset change unless the row says otherwise. Slack through an
SRAM rests on the typical-only SRAM views with a 10% derate, so every such
figure, IR drop and power are estimates. `runs/runs.rst` lists every flow
run, and each record in `runs/` gives its details.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookup throughput | at least 750 bounds per kcycle | 750.0 | bench `test=workload,seed=1`, `signoff run --only design,bench`, `7064499` |
| Filter throughput | at least 1000 bitmap beats per kcycle | 1000.0 (base and final) | as above, and `-D revision=final` |
| Testbench | every run passes | 10 of 10 runs on each revision | as above |
| Mutants | 26 of 30 drawn, 14 of 20 in control | base 28 and 17, final 29 and 19; the survivors are those of `runs/mutants.rst` (three proved equivalent at the ports by `make mutant-proofs`, at `b5b63f7`) | CI, `2d58501` |
| Coverage | 90% of lines and branches | base 99.70%, 99.51%; final 99.75%, 99.63% | `signoff run --only coverage`, `7064499` |
| Four-state reset run | no control output unknown after reset | pass, 840 samples before the first clock edge, 18,657 after reset, both revisions | `make four-state`, `7064499` |
| Utilization | base 52% at RTL freeze, final at most 56%, scan-inserted netlist with taps at the floorplan | base 52.66% (53.82% after placement repair); final 54.88% (56.19% after placement repair, over the floorplan check's own 56% on placement) | `make check-floorplan`, `ff66ad9` |
| Synthesized cells | 80,000 planned | 79,865 (base) | `make synth`, `7064499` |
| Outline | 1.3:1, die at most 56,049 um2 | 269.946 x 207.630 um die (56,048.9 um2), frozen | `runs/rtl-freeze.rst`, `ae7b304` |
| Setup at SS, `func` | no negative slack | route stopped after round 1, after the ECO stage's swaps: met, +0.2 ps (an estimate through the SRAMs; the later rounds' wires not in it); `shift`: `hresetn` to `ahb_resp` -1,588.1 ps (constraint conflict, above); global route: +5.2 ps, core paths +20.8 ps, TNS 0 (correlated estimates, no OCV; -249.8 ps without the resistance-aware layer assignment); capped route of the RTL before the reset change: -115.6 ps, TNS -21.89 ns, 422 endpoints, -105.3 ps after the ECO stage's threshold-voltage swaps on a copy | global route with the flow of `814e6e5` on the tree of `7064499` (`runs/lane-region.rst`); `make grt`, `7064499` (`runs/grt-reset-fix.rst`); `signoff run --only parasitics,slack,clocks,electrical,power,ir` at `a597bdd` (`runs/route-resistance-aware.rst`); `signoff run` at `7362fb4` and the ECO stage at `20d1672` (`runs/eco-routed.rst`) |
| Hold, `func` and `shift` | no negative slack | route stopped after round 1: -2.8 ps at SS (2 endpoints), -0.6 ps at FF (1), both from input ports; global route: met at SS and FF, worst +10.0 ps (estimates, `func`); capped route: -2.9 ps at SS, -6.8 ps at FF | as above |
| Clock port skew and slew | 50 ps at the ports, 60 ps of slew at TT | route stopped after round 1: 56.6 ps at SS (40 of 1,286 port registers over), 50.3 at TT (1), 48.6 at FF; clock slew 28.5 ps (`runs/route-resistance-aware.rst`, `a597bdd`); capped route: 67.1 ps at SS (47 of 1,286 port registers over), 62.6 at TT, 61.1 at FF; clock slew 41.5 ps | `signoff run` at `7362fb4` |
| Clock tree | plan: about 300 ps of insertion, 60 ps of spread | 3,222 hold buffers at the tree; insertion and spread not measured on this tree (the worst path's launch clock at 504 ps, capture at 460 ps); the committed tree on an earlier RTL: 429.0 to 542.7 ps over 23,877 register pins, 94.4 ps from the 1st to the 99th percentile (placement estimate, `runs/cts-lean.rst`, `b5b63f7`); five rebuilt trees missed the plan | `make grt`, `7064499`; `runs/cts-plan.rst`, `runs/port-clocks.rst` |
| M6 crossings, innermost west column | about 1,250 (design review R10) | 1,601 at global route | flow of `814e6e5` (`runs/lane-region.rst`) |
| Global route overflow | none before detailed routing | 0, wire 1,564,255 um | flow of `814e6e5` (`runs/lane-region.rst`) |
| Detailed routing | no violation | current RTL: 21,912 router violations after round 1 on the resistance-aware global route, where a run stopped at its time limit (3 h 58 min at 12 threads, 47.3 GB), 72,734 after round 0; 63,146 on the global route before (70 min), whose resume did not fit in memory; capped route of the RTL before the reset change: 191 router violations after schedule round 11 (5 h 10 min, 12 threads), 154 faults in the sign-off command's check | `make route DETAILED_ROUTE_STOP_MINUTES=200` at `a597bdd` (`runs/route-resistance-aware.rst`), `=45` at `814e6e5` (`runs/lane-region.rst`) and at `2d58501` (`runs/route-split.rst`); `runs/route-steps.rst` (`2e88e5e`), `runs/eco-routed.rst` (`7362fb4`) |
| DRC, LVS | clean | capped route: 9 DRC markers in 4 rules on 114 of 567 windows; LVS: the router's 26 shorts, every other item passes | `signoff run` at `7362fb4` |
| Slew, capacitance | Liberty's and the SDC's limits | route stopped after round 1: 135 pins over the slew limit at SS (worst 517.4 ps), one over the capacitance limit (26.85 fF); capped route: 547 pins over the slew limit at SS (worst 484.4 ps), one over the capacitance limit | `signoff run --only ...` at `a597bdd`; `signoff run` at `7362fb4` |
| Static IR drop | at most 3% per rail | route stopped after round 1: VDD 1.48%, VSS 1.34%; capped route: 1.58% (estimates) | as above |
| Power | measured | route stopped after round 1: 158 mW; capped route: 158.1 mW, 122.1 mW of it in the SRAMs (estimates) | as above |
| SLVT share | at most 32% of cells | 7.6% routed (first pass) | `scripts/slvt_share.tcl`, `bd9d359` |
| Scan flush | every chain shifts | 16 chains of 1,477 or 1,478 flops on the first pass's routed database | `scripts/scan_flush.sh`, `bd9d359` |

## RTL freeze

The RTL is frozen at commit `ae7b304`, and the outline with it
(`OUTLINE_CORE_SIZE` in `flow/config.mk`). It has changed twice since, each
time for a fault that a check found: the core reset is distributed through
registered copies, because its single synchronizer register missed setup by
385.6 ps at 1,522 clock-gate enables in the first pass's sign-off run
(`bd9d359`; design review R21, `runs/reset-distribution.rst`); and the `hresetn` pin
forces the register bus idle, because its outputs were unknown from
power-up until the first `hclk` edge in reset (`7064499`). The outline
stays as frozen.

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit comes with
OpenROAD-flow-scripts; no kit file is copied into the repository. Only
`SIGNOFF PASS` from `signoff` is a sign-off.

The test command, which CI runs, is:

    sh .ci/run

It runs the lock check; the reference model's tests; the four-state run of
both revisions (the final's sources made from the base with `eco/final/`,
which fails if the patch no longer applies); the sign-off command's design,
testbench, mutant and coverage checks of the base and then of the final;
the flow through global placement with a check of the placed database; the
early sign-off run on that database; and the floorplan and scan check.
`CI_CORES` sets the cores it uses (default all).

`make mutant-proofs` runs the equivalence proofs of the surviving mutants
outside CI (26 min 20 s on one core at `b5b63f7`, where it passed).

The flow stages are Makefile targets that rerun when the content of their
inputs changes: `make synth`, `make floorplan`, `make place`, `make
place-report` (placement timing, congestion estimate, M6 crossings and
picture), `make cts`, `make grt`, `make route`, `make eco` (setup repair on
the routed database's extracted parasitics by threshold-voltage swaps, which
move no wire, then the fill; `ECO_MODE=route` repairs freely and routes
again, which does not fit in this machine's memory) and `make final`. They
build the base revision in `build/base`; with `REVISION=final` they build
the final revision in `build/final` from a copy of the RTL with `eco/final/`
applied, placed in the frozen outline with every pin copied from the base's
floorplan (where the pin script fixes them; the final's sign-off compares
them with the base's routed database). `build/` may be a link to a cache
folder.

`make route DETAILED_ROUTE_STOP_MINUTES=N` ends the detailed route at the
first round boundary past N minutes and keeps its database as
`5_2_route_part.odb`; the stage then fails, and the next `make route` starts
over. `make route ROUTE_RESUME=1` resumes the kept route instead, which on
this design grew past the machine's memory (`runs/route-split.rst`). A capped
route (`DETAILED_ROUTE_END_ITERATION`, a measurement and never the signed-off
run) goes into the route's stamp.

`make check-floorplan` checks the outline, the macros and the utilization
(with `REVISION=final`, the final's 56% at its floorplan). `make gds` builds
both revisions, and `make signoff` builds everything to GDS and runs, for
the base and then the final, the sign-off command with `--record` and the
project's own scripts: the floorplan check, utilization, SLVT share, clock
skew on the extracted parasitics, the scan flush on the routed database and
the four-state run (`signoff run signoff/spu.toml -D revision=final` for the
final's sign-off alone). `make views` writes the hand-off views (GDS,
abstract LEF, Liberty for each corner, netlist, SPEF, SDC) one corner a
session. `make pin-table` writes `doc/pins.csv`, every signal pin's edge,
layer and location, from the floorplan.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | The self-checking top-level testbench |
| `model/` | The Python reference model and its tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, scan, clock tree, wire parasitic, routing and ECO scripts |
| `scripts/` | The project's own measurements (utilization, SLVT share, floorplan and scan check, scan flush, four-state run, clock skew, cell area by region, views, the correlation of estimated wire parasitics with extraction) |
| `formal/` | Equivalence proofs of the surviving mutants, run by `make mutant-proofs` |
| `signoff/` | The sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes and the design review |
| `designs/` | The final revision's design file for the sign-off command, naming the patched copy that make writes |
| `eco/final/` | The final revision's run-length decoder as a patch on the base RTL, its apply script and its unit testbench |
| `runs/` | Run table, run records, the sign-off record `signoff.csv` and the layout pictures |
