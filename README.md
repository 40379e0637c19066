# Andijan-SPU

Andijan-SPU is the dictionary string-predicate unit of one slice of a
columnar analytics accelerator. It holds a sorted dictionary page of 4,096
entries of 16 bytes in sixteen SRAM banks, answers lower-bound, upper-bound and
prefix lookups against the page with six interleaved binary-search lanes, and
filters a stream of 16-bit codes against four code ranges into a 64-bit bitmap
per cycle. It is implemented flat as the level `spu` on ASAP7 at 1.0 GHz with
18 SRAM macros, in one outline that the base revision and the final revision
(run-length encoded code pages) share.

![Base revision at global route](runs/route-global.png)

The picture is the base revision after global routing and its repairs (cells
in blue, flip-flops darker, clock cells red, SRAMs grey), from the run
recorded in `runs/first-route.rst`.

## Status

The base revision is **not signed off**. The RTL, the testbench, the
reference model and the constraints are in place, and the committed flow has
carried the base revision through the clock tree and global routing with no
overflow. Detailed routing, GDS and the whole sign-off run are not done at
this commit, so every layout, timing and deck check of the sign-off command
is still open. The RTL is frozen, and the outline with it (see RTL freeze
below). The table gives each target
against what has been measured, with the run and commit that measured it.
Open items and their figures stand in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lookup throughput | at least 750 bounds per kcycle | 750.0 | testbench `test=workload,seed=1`, `8d646f3` |
| Filter throughput | at least 1000 bitmap beats per kcycle | 1000.0 | testbench `test=workload,seed=1`, `8d646f3` |
| Testbench | every run passes | 10 of 10 runs pass | `signoff run --only lock,design,bench`, `8d646f3` |
| Gate-level runs on the synthesized netlist | every run passes | 10 of 10 runs pass from three random starts and from all ones | `signoff run` without a routed database (its layout checks could not run), `2bfe915` |
| Mutants | 26 of 30 drawn, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants`, `8d646f3` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | `signoff run --only coverage`, `8d646f3` |
| Synthesized cells | about 48,000 planned | 78,937 with six lanes (plan corrected, see `runs/lane-sizing.rst`); 78,741 for the frozen RTL | `runs/first-placement.rst`, `4efd6bb`; `runs/rtl-freeze.rst` |
| SLVT share | at most 32% of cells | 14.2% after synthesis, 8.4% placed | `runs/first-placement.rst`, `4efd6bb` |
| Utilization | 52% (base), scan-inserted netlist with taps | 52.05% (52.86% after placement repair) | `runs/first-placement.rst`, `4efd6bb` |
| Outline | 1.3:1 | 264.330 x 203.310 um core, 269.946 x 207.630 um die (56,048.9 um2), frozen; the frozen netlist fills 51.94% at the floorplan | `runs/rtl-freeze.rst`, `ae7b304` |
| Setup at SS with OCV, `func` | no negative slack | +25.5 ps at placement, ideal clocks; -17.1 ps after the tree (3 clock-gate enables); -103.0 ps after repair at global route, -251.2 ps in the stage's closing report | `runs/first-placement.rst`, `runs/cts-sram-taps.rst`, `runs/first-route.rst`; `e133edc` and `2bfe915` |
| Hold at SS and FF | no negative slack | +10.0 ps after the tree (3,647 hold buffers, placement parasitics); -57.9 ps after repair at global route (flow, both corners loaded), -5.2 ps at FF in a session of its own | `runs/cts-sram-taps.rst`, `runs/first-route.rst`; `e133edc` and `2bfe915` |
| Setup and hold in `shift` | no negative slack | not measured | |
| Global route overflow | none before detailed routing | 0 (layer adjustments by layer; 2,113 after 15 rounds with the stock ones) | `runs/first-route.rst`, `2bfe915` |
| M6 crossings, innermost west column | about 1,250 (design review R10) | 1,585 at global route (60.4% of tracks) | `runs/first-route.rst`, `2bfe915` |
| Clock insertion and spread | measured (no limit) | `clk` 326.5 to 578.9 ps at SS, spread 252.4 ps (placement parasitics, an estimate) | `make clock-skew SKEW_DB=4_cts.odb`, `e133edc` |
| Four-state reset run | no control output unknown after reset | pass, 18,657 samples | `make four-state`, `18c4d0e` |
| Scan flush | every chain shifts | 16 chains of 1,477 or 1,478 flops shift, 1,734 cycles, on the placed database | `scripts/scan_flush.sh` on `3_place.odb`, flow of `fbcf591` |
| Final revision area | at most 56/52 of the base | 1.070 at synthesis (estimate), with the run field as length less one | `runs/rle-area.rst`, `d0b6976` |
| Static IR drop | at most 3% per rail | not measured | |
| Detailed-route violations | none | 88,852 after the first round, 39,009 at 90% of the second when stopped | `runs/first-route.rst`, `2bfe915` |
| DRC and LVS | clean | not run (no GDS) | |

SRAM timing in these figures rests on the typical-only SRAM views with a 10%
derate, so every slack through an SRAM is an estimate.

Closed: the testbench, mutant and coverage checks, both throughput goals,
the gate-level runs on the synthesized netlist, the floorplan and scan check
on the placed database, placed setup timing in `func` within the 5% bound of
the period, the scan flush on the placed database, and global routing
without overflow.

Open: detailed routing (run on `2bfe915`'s global route and stopped at 90%
of its second round with 39,009 violations, `runs/first-route.rst`), GDS and every layout, timing and deck check that needs them;
setup after global route, where the worst paths run from the core reset
register to the clock gates' enables (`runs/first-route.rst`); the hold left
at SRAM read registers; the M6 crossings over the innermost columns, 27%
above the plan's budget; clock insertion of about 520 ps; timing in `shift`;
static IR drop; placing and routing the frozen RTL; and the final revision.
The final revision's run-length decoder exists as a patch in `eco/final/`
whose area fits the outline at synthesis, but whose timing is not yet closed
and which the top-level testbench has not yet run. CI takes longer than its
20-minute aim: a clean clone with an empty HOME passed all 8 steps in 29
minutes (1,725 s) on 14 cores at commit `f0f4c73`, and before that in 33
minutes on 8 cores at `6df867c` and 30 minutes on 12 cores at `fbcf591`.

Global routing at this size takes over two hours at 4 threads, most of it in
the flow's timing repair; detailed routing at 14 threads needed over 40 GB of
memory in its first round.

## RTL freeze

The RTL is frozen at commit `ae7b304`, and the
outline with it (`OUTLINE_CORE_SIZE` in `flow/config.mk`). The last change
before the freeze came from the second plan review (design review R15 to
R20), whose six cases became directed tests: five held on the design as it
stood, and one (R17, a register write at the first `hclk` edge after
`hresetn` rose) failed and was fixed in the register-bus slave. The routed
database of the runs in `runs/first-route.rst` predates the freeze.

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
four-state run. Neither has yet been run to its end.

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
| `runs/` | Run table, run records and the layout picture |
