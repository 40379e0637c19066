# Andijan-SPU

Andijan-SPU is the dictionary string-predicate unit of one slice of a
columnar analytics accelerator. It holds a sorted dictionary page of 4,096
entries of 16 bytes in sixteen SRAM banks, answers lower-bound, upper-bound and
prefix lookups against the page with six interleaved binary-search lanes, and
filters a stream of 16-bit codes against four code ranges into a 64-bit bitmap
per cycle. It is implemented flat as the level `spu` on ASAP7 at 1.0 GHz with
18 SRAM macros, in one outline that the base revision and the final revision
(run-length encoded code pages) share.

![Base revision, first pass, routed](runs/first-pass.png)

The picture is the routed base revision of the first pass (cells in blue,
flip-flops darker, clock cells red, SRAMs grey), from the run recorded in
`runs/first-pass.rst`.

## Status

The base revision is **not signed off**. The first whole sign-off run of
the routed base ended `SIGNOFF FAIL`. It ran on branch `first-pass`
(`bd9d359`, recorded at `50b4fa7` in `runs/signoff.csv`), whose RTL is that
of `d0b6976`, before the freeze, and whose detailed route was stopped after
its first round, so the database keeps that round's 61,850 router
violations. Every other failed check failed only on a row of
`signoff/pending` under which nothing failed any more, and those rows have
been removed. What is still open, with its figures, stands in
`signoff/pending`. The RTL is frozen at `ae7b304`, and the outline with it
(see RTL freeze below). The frozen RTL has not yet been placed or routed.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookup throughput | at least 750 bounds per kcycle | 750.0 | sign-off run, bench `test=workload,seed=1`, `bd9d359`; 750.0 on the frozen RTL, `ae7b304` (`runs/rtl-freeze.rst`) |
| Filter throughput | at least 1000 bitmap beats per kcycle | 1000.0 | sign-off run, bench `test=workload,seed=1`, `bd9d359`; 1000.0 on the frozen RTL, `ae7b304` |
| Testbench | every run passes | 10 of 10 runs pass | sign-off run, `bd9d359`; frozen RTL, `ae7b304` (`runs/rtl-freeze.rst`) |
| Gate-level runs | every run passes on the synthesized and the final netlist | 20 of 20, from three random starts and from all ones | sign-off run, `bd9d359`; 10 of 10 on the synthesized netlist only for the frozen RTL, `ae7b304` |
| Equivalence | RTL, synthesized and final netlists agree | both proofs pass | sign-off run, `bd9d359` |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off run, `bd9d359`, and frozen RTL, `ae7b304` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | sign-off run, `bd9d359`, and frozen RTL, `ae7b304` |
| Synthesized cells | about 48,000 planned | 78,919 with six lanes (plan corrected, `runs/lane-sizing.rst`); 78,741 for the frozen RTL | sign-off run, `bd9d359`; `runs/rtl-freeze.rst` |
| SLVT share | at most 32% of cells | 7.6% routed | `scripts/slvt_share.tcl` on the first pass, `bd9d359` |
| Utilization | 52% (base) at the floorplan, scan-inserted netlist with taps | 51.94% for the frozen RTL at the floorplan; 63.73% routed in the first pass | `runs/rtl-freeze.rst`, `ae7b304`; `runs/first-pass.rst` |
| Outline | 1.3:1 | 264.330 x 203.310 um core, 269.946 x 207.630 um die (56,048.9 um2), frozen | `runs/rtl-freeze.rst`, `ae7b304` |
| Setup at SS with OCV, `func` | no negative slack | -385.6 ps (1,522 endpoints), from the core reset register to the clock-gate enables | sign-off run, `bd9d359` |
| Hold, `func` | no negative slack | -63.5 ps at SS, -69.4 ps at FF | sign-off run, `bd9d359` |
| Setup and hold, `shift` | no negative slack | setup +923.8 ps; hold -337.1 ps at SS, on the register-bus crossing into D pins that scan_en deselects; with the shift constraints of `5578d33`, hold -63.5 ps (an SRAM read register) and output hold -167.3 ps on `scan_out[15]` | sign-off run, `bd9d359`; `signoff run --only slack,exceptions,sdc,constrained` on the same database |
| Clock port skew and slew | 50 ps at the ports, 60 ps of slew | 118.1 ps; 60.24 ps on one pin at TT | sign-off run, `bd9d359` |
| Clock insertion and spread | measured (no limit) | `clk` 310.1 to 662.7 ps at SS, spread 352.6 ps (181.5 ps from the 1st to the 99th percentile); SRAM clocks 79.8 to 160.9 ps ahead of their registers | `scripts/clock_skew.tcl` on the first pass, extracted parasitics, `bd9d359` |
| Global route overflow | none before detailed routing | 0 (layer adjustments by layer; 2,113 after 15 rounds with the stock ones) | `runs/first-route.rst`, `2bfe915` |
| M6 crossings, innermost west column | about 1,250 (design review R10) | 1,585 at global route (60.4% of tracks) | `runs/first-route.rst`, `2bfe915` |
| Detailed routing | no violation | 61,850 in the sign-off check, 3,325 shorts (round 0 only) | sign-off run, `bd9d359` |
| DRC | clean | 2,807 markers in 19 rules, 114 of 567 windows | sign-off run, `bd9d359` |
| LVS | clean | shorts from the router, every other item passes | sign-off run, `bd9d359` |
| Static IR drop | at most 3% per rail | 1.68% (an estimate: SRAM power as their views state, supply fed over the M9 pins) | sign-off run, `bd9d359` |
| Power | measured | 162.0 mW, 121.9 mW of it in the SRAMs (an estimate) | sign-off run, `bd9d359` |
| Four-state reset run | no control output unknown after reset | pass, 18,657 samples | `make four-state` in `make signoff`, `bd9d359`; `scripts/four_state.sh` on the frozen RTL, `ae7b304` |
| Scan flush | every chain shifts | 16 chains of 1,477 or 1,478 flops, 1,734 cycles, on the routed database | `scripts/scan_flush.sh` on `6_final.odb`, `bd9d359` |
| Final revision area | at most 56/52 of the base | 1.070 at synthesis (estimate), with the run field as length less one | `runs/rle-area.rst`, `d0b6976` |

SRAM timing in these figures rests on the typical-only SRAM views with a 10%
derate, so every slack through an SRAM is an estimate.

Closed: the testbench, mutant and coverage checks, both throughput goals,
the gate-level runs and both equivalence proofs on the routed netlist,
structure, crossings, placement and taps, macros, the supply grid, power,
static IR drop within its limit, the constraint checks, the scan flush on
the routed database, the four-state run, RTL freeze and the fixed outline.

Open: a full detailed route (the first pass keeps round 0's violations);
setup in `func`, where the reset-to-clock-gate paths miss by 385.6 ps; hold
in `func` at the SRAM read and lane key registers; output hold in `shift`
on `scan_out[15]`, whose chain ends on a register-bus flop; clock port
skew, insertion of up to 663 ps and one clock pin's slew; slew on the
reset's buffer chains; the M6 crossings over the innermost columns, 27%
above the plan's budget; routing congestion in the band above the west
bank columns; placing and routing the frozen RTL; and the final revision.
The final revision's run-length decoder exists as a patch in `eco/final/`,
with a unit testbench, whose area fits the outline at synthesis but whose
timing is not closed and which the top-level testbench has not run.

CI passed all 8 steps from a clean clone with an empty HOME at `9870fbc` in
1,642 s on 14 cores, and at `5578d33` in 1,734 s; both miss the 20-minute
aim. Its early run on the
placed database also passed the sdc, exceptions and constrained checks with
the new shift constraints. Earlier passes took 1,869 s on 12 cores at
`d310110` and 3,039 s with `CI_CORES=1` beside a 14-thread route at
`5f18d0c`.

No single run has gone from a clean checkout to GDS. The stages that built
the first pass took about 4 h 30 min in all, most of it in global routing
with repair (2 h 17 min at 4 threads) and round 0 of detailed routing
(59 min at 14 threads, 44 GB); `runs/first-pass.rst` gives each stage.

## RTL freeze

The RTL is frozen at commit `ae7b304`, and the outline with it
(`OUTLINE_CORE_SIZE` in `flow/config.mk`). The last change before the freeze
came from the second plan review (design review R15 to R20), whose six cases
became directed tests: five held on the design as it stood, and one (R17, a
register write at the first `hclk` edge after `hresetn` rose) failed and was
fixed in the register-bus slave. The routed databases of `runs/first-route.rst`
and `runs/first-pass.rst` predate the freeze. The worst setup path, from the
core reset register to the clock-gate enables, is to be closed in the flow,
so it did not change the RTL.

## Building and testing

The project needs the machine's sign-off command `signoff` (version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit comes with
OpenROAD-flow-scripts; no kit file is copied into the repository.

The test command, which CI runs, is:

    sh .ci/run

It runs the lock, design, testbench, mutant and coverage checks of the
sign-off command, the reference model's tests, the flow through global
placement with a check of the placed database, the early sign-off run on
that database, and the floorplan and scan check.

The flow stages are Makefile targets that rerun when the content of their
inputs changes: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route` and `make final`. `build/` may be a link to a cache
folder. `make views` writes the hand-off views (GDS, abstract LEF, Liberty
for each corner, netlist, SPEF, SDC) one corner a session, and `make signoff`
builds everything to GDS, runs the sign-off command with `--record` and then
the project's own scripts: utilization, SLVT share, clock skew on the
extracted parasitics, the scan flush on the routed database and the
four-state run. Both ran to their end on the first pass (`runs/first-pass.rst`),
where `make signoff` ended with an error because the sign-off run failed. A
capped detailed route, as in the first pass, is set by
`DETAILED_ROUTE_END_ITERATION` in `flow/config.mk`, which the route stamp
covers.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/macros/` holds the SRAM simulation models |
| `tb/` | The self-checking top-level testbench |
| `model/` | The Python reference model and its tests |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, scan and clock tree scripts |
| `scripts/` | The project's own measurements (utilization, SLVT share, floorplan and scan check, scan flush, four-state run, clock skew, views) |
| `signoff/` | The sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes and the design review |
| `eco/final/` | The final revision's run-length decoder as a patch on the base RTL, its apply script and its unit testbench |
| `runs/` | Run table, run records, the sign-off record `signoff.csv` and the layout pictures |
