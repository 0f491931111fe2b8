# occlusion

`occlusion` is the extrapolation-side occlusion classifier of a 4K120 frame-rate converter in game
mode. It projects the motion vectors of the two previous fields forward by a register-set phase,
picks a foreground and a background vector for every 4x4 sub-block, tracks how fast the boundary
between them grows, and labels each sub-block normal, covering or uncovering. It is built flat in
IHP SG13G2 with ten single-port SRAMs and a 118.8 MHz core clock.

![routed layout](runs/layout.png)

The picture is the final database of the base revision in run `build/rel34`: eight band SRAMs
and the P and U history SRAMs in two rows along the long edges, the pin gaps in the middle of
both rows, the register port at the east end, and the logic band between the rows, filled.

## State

**The ECO revision is signed off; the base revision reads SIGNOFF OPEN.** Run `build/rel34`,
a clean clone of 9c6b19a, laid the base out from synthesis (its timing ECO stage and what follows
it were run again at b4417a5), and the metal-only ECO revision was built on its routed database
in a second clone that held a copy of the base folder. `make signoff-eco SIGNOFF_ARGS=--record`
gave SIGNOFF PASS with 31 checks and every own check passing or open
(runs/signoff_eco_rel34.txt, runs/own_checks_eco_rel34.txt). `make signoff-base
SIGNOFF_ARGS=--record` gave SIGNOFF OPEN: 29 checks passed, DRC and LVS among them, and the
faults check is open, because the planted crowding of the array region cannot be told from the
clean design while that region misses its density target (runs/signoff_rel34.txt,
runs/own_checks_rel34.txt, runs/object_holes.rst). signoff/pending lists the array density, the
starting utilization and that fault with their causes. The run's checkout was moved to later
commits before each sign-off (views, records, the pending list); no input of the layout
changed.

The labels follow the plan's section Function. A hole's side is followed from the own block
through the neighbours that move with it to the first block beyond the object, a hole's
foreground is its own block, and an older vector takes part only where every block under it at
t-1 agrees with it. The independent review of that function (doc/design_review.rst, Review of
the hole rule that follows the object) leaves B2 to B10 open, each with its case and proposal,
besides the open rows of the reviews before it.

The starting utilization misses its target. The floorplan check reads 56.4% of the core at the
floorplan (cells, ties and macros; the floorplan step reports 53.9%) against 50%, since the mended
ranking added about 12,500 logic cells and the locked limits cap the die at 4,281,500 um2.
signoff/pending lists it, and `tools/check_floorplan.py` prints it as OPEN.

Release 1.0 (commit 5db1374, section Release 1.0) is the last declared release. Its labels
carry the faults that the later rows of doc/design_review.rst mend.

The layout runs from synthesis, so it needs no ECO or metal change of an earlier base. The
flow's metal-only ECO scripts in `flow/eco/` are those that build the ECO revision on it.

## Targets

Figures of the RTL of 9c6b19a from run `build/rel34` (sign-off figures unless the flow is named;
slow corner with 5% OCV for setup).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 8.42 ns, setup slack >= 0 | +0.095 ns (base), +0.094 ns (ECO revision) | `build/rel34` |
| Hold, every corner | >= 0 | +0.021 ns (base, shift mode, fast corner), +0.024 ns (ECO revision) | `build/rel34` |
| Sign-off checks | SIGNOFF PASS | base: SIGNOFF OPEN, 29 checks passed, DRC and LVS among them, faults open: the planted crowding of the array cannot be told from the clean design while the array density misses (signoff/pending; lock, frozen, levels, record not applicable; runs/signoff_rel34.txt); ECO revision: SIGNOFF PASS, 31 checks, frozen and goals among them (lock, levels, record not applicable) (runs/signoff_eco_rel34.txt) | `build/rel34` |
| Own checks | pass | base: all pass or open, skew 0.409 ns slow and 0.230 ns fast, scan shift, four-state reset, latency, SRAM inputs, spare report; the floorplan check prints the starting utilization and the array region density (51.3% against 50%) OPEN (runs/own_checks_rel34.txt); ECO revision: all pass or open, disturbance 0 of 400, scan shift, latency of the patched RTL, spare report (298 used, 82 freed), base layers (0 differences below Metal1), skew 0.416 ns slow and 0.230 ns fast, four-state reset, SRAM inputs; the same two floorplan targets OPEN (runs/own_checks_eco_rel34.txt) | `build/rel34` |
| Starting utilization | 50% | 56.4% of the core by the floorplan check (cells, ties and macros), 53.9% by the floorplan step's report; open in signoff/pending | `build/rel34`, CI placement |
| Power | no limit stated; sign-off reports it | 87.80 mW (base), 87.79 mW (ECO revision); IR drop 0.120% (base), 0.120% (ECO revision) | `build/rel34` |
| Bench | every run passes | 12 of 12 runs, 16 of 16 items, base and ECO revisions | sign-off `bench` |
| Coverage | 90% of lines and branches | 100% of lines (869), 99.7% of branches (346 of 347), with the exclusions of signoff/occlusion.toml. The branch left is the negative limit of the label's velocity (rtl/label_formatter.sv line 96): no ranking reaches below -8,191, and only a history word from the client below -8,192 would; the bench's client returns the design's own words | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 96.7% of all (29 of 30), 95% of control (19 of 20). Survivor 94 (`preloading` never reset) is proved unobservable at the ports by `make -C formal prove-preloading`. Survivor 21 forces bit 3 of older candidate 15's second-row sum, which is read only for mv_y from -63 to -33, where that candidate, with a multiplier of at least 256, never covers the sub-block; shown on the model over every PHASE, no proof run | sign-off `mutants` |
| Model and unit tests | pass | `make ci-model` (365 tests), array unit bench at CAND_COLS 2, 3 and 4, tracker unit bench | b4417a5 |
| Throughput | a 960-sub-block row within 1,760 cycles | A row is issued in 960 + CAND_COLS - 1 cycles, and the next row's first label follows the row's first label within 960 + CAND_COLS cycles, 962 at CAND_COLS 2 (`FIGURE row_cycles`) | bench `+test=workload` |
| Band read to label | at most 12 cycles at CAND_COLS 2 and 3, 13 at the last labels of a row at 4 | 11 at the last labels of a row, 10 elsewhere (CAND_COLS 2) | `make check-latency` in `build/rel34` |
| Size | about 31,000 cells (estimate) | 56,033 logic cells without buffers and ties at CAND_COLS 2, the smallest accepted value; the specification states the corrected size and its reason | synthesis of `build/rel34`; runs/sizing.rst |
| Die area | within the locked 4,281,500 um2 | 4,102.69 x 1,043.56 um (4.28 mm2), unchanged | `flow/config.mk` |

## Functional ECO

The ECO revision `occlusion_eco` (CONF_THR at address 6) is specified (doc/plan.rst, section
Functional ECO; doc/interface.rst), reviewed (doc/design_review.rst, ECO review), and written as
an RTL patch (`eco/occlusion_eco.patch`, applied by `make eco-rtl` to a copy) with its testbench
patch (`eco/occlusion_eco_tb.patch`) and cases (`tests/cases_eco/`). Both patches apply to the
current RTL and the ECO bench passes 12 of 12. A hole's foreground is its own block, so the
hold of a hole reads the confidences of both vectors of its growth.

The ECO is made in metal and via layers only, on spare cells that the base carries (doc/plan.rst,
section Metal-only ECO): `make eco` synthesizes the patch onto the spare kinds, copies the cones
in, assigns spares, and routes the changed nets in the database among the base's wiring. The
spare plan holds 1,039 spares, sized from the ECO's own need (runs/spare_need.rst). On
`build/rel34` the ECO took 298 spares and kept 82 freed gates, routed 655 nets with 0 markers and
0 antenna violations (8 spare diodes), moved no cell (sign-off goals `eco_disturbance` 0 and
`eco_cells_changed` 0), and left every layer below Metal1 as the base's.

`make eco-all-layer` keeps the all-layer method of release 1.0. It is outside the build and CI,
and runs as `make eco` at commit 5db1374, on that release's base.

## Release 1.1

Release 1.1 (spares, decap and the metal-only ECO) was not declared. Its base was signed off on
run `build/rel11` (a clean clone of 36f068c: SIGNOFF PASS, 30 checks), and its ECO revision
failed only the cell-count goal (runs/eco_b11a.rst), which the mended flow meets. Both carry the
four defects.

## Release 1.0

**Release 1.0 is commit 5db1374.** One `make signoff SIGNOFF_ARGS=--record` from a clean
checkout (run `build/rel7`: a clone of eb57cc4 whose checkout was moved to 5db1374, records and
the pending list only, before its first sign-off step) rebuilt both revisions to GDS and views
and gave SIGNOFF PASS on both: `occlusion` 28 checks, `occlusion_eco` 29 checks, DRC and LVS
included in each, with every own check passing on both (runs/signoff_rel7.txt). Its databases
are byte-identical to those of runs `build/rel6` and `build/eco5`: the base's `6_final.odb`
to `build/rel6`'s, and every ECO stage database through `6_final.odb` to `build/eco5`'s (the
GDS files differ from those runs' at byte 18, in the header's time of writing, and were not
compared further). The
release bars, `signoff run --release`, give SIGNOFF PASS on both revisions: on the base of
`build/rel7` (29 checks) and of `build/rel6` (runs/release_rel6.txt), and on the ECO revision
of `build/eco5` (30 checks, runs/release_eco5.txt). The ECO revision's disturbance is 2 by
sign-off's goal (cells moved plus cells resized) and 1 instance by the own check, against 400.
To build it, check out that commit and run `make signoff` there. It carries the four defects
of the first verification (doc/design_review.rst, Function review of the boundary labels).

## RTL freeze

RTL freeze was declared at commit 5f5dcf4. Since then the RTL has changed only for faults that
verification or review found and for shorter paths that layout runs asked for, each change
naming its reason in its commit message. The RTL, its patches and the benches that are signed
off are those of commit 9c6b19a (RTL) and b4417a5 (benches and flow), laid out in run
`build/rel34`. The die is unchanged: 4,102.69 x 1,043.56 um (4.28 mm2), with the core at 9.60,
11.34 to 4,092.96, 1,031.94 um.

After freeze an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message, and it reruns the whole flow and sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists them in order |
| `model/` | Bit-exact reference model in Python |
| `tests/` | Case generator and generated cases, model unit tests, unit benches, latency check |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `formal/` | The plain tracker loop and its equivalence proof; the proofs behind mutant 92 and the head_fifo coverage exclusions |
| `eco/` | The ECO revision's RTL and testbench patches, applied by `make eco-rtl` to copies under `build/eco/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages, Python on OpenDB for macros, pins and scan |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | Run records and the layout picture |
| `tools/` | Own checks (floorplan, scan shift, four-state reset, skew, ECO disturbance), the view figures of the integration notes, and the CI installer |

## Tools

The project needs the installed tools of this machine and nothing fetched at build time: Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, the ORFS platform files in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed
off.

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/occlusion.toml --only lock,design,bench,coverage,mutants`, the model's
unit tests, the loop proof, the flow through placement with its constraint and floorplan checks,
and `signoff run --early` on the placed database.

Only `SIGNOFF PASS` from the `signoff` command is signed off. The own checks cover what the
command does not measure, and each that misses stands in `signoff/pending` under a key without a
colon. `signoff run` takes the flow folder as `-D flow=FOLDER` (default `build/flow`).

| Command | Result |
|---|---|
| `make synth floorplan pdn place` | The flow stages, databases in `build/flow/` |
| `make cts route finish views` | Clock tree, routing with two repair rounds, a mend and a timing ECO stage, GDS and the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC by mode) |
| `make signoff` | Both revisions from a clean checkout: `make signoff-base`, then `make signoff-eco`; hours, outside CI (`SIGNOFF_ARGS=--record` writes their rows of runs/signoff.csv) |
| `make signoff-base` | The base build to GDS and views, `signoff run signoff/occlusion.toml` and every own check |
| `make signoff-eco` | The ECO revision from the base's routed database (`make eco`), its views, `signoff run signoff/occlusion_eco.toml`, and the own checks on it: disturbance, scan shift, latency of the patched RTL, skew, four-state reset, utilization, SRAM inputs |
| `make release` | `signoff run --release` on both revisions as built |
| `make view-figures` | The clock and port tables of doc/integration.rst, printed from both revisions' Liberty views (tools/view_figures.py) |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-skew check-scan check-xprop check-utilization check-latency check-sram-inputs` | The own checks on the final database: skew and port registers, scan shift through every chain, four-state reset, utilization and floorplan, band read to label, slew and slack on every SRAM input at each corner |
| `make -C formal prove-loop` | Equivalence proof of the tracker loop |
| `make -C formal prove-preloading prove-head-fifo` | Proofs that mutant 92 is unobservable and that three head_fifo branches are unreachable |
| `make eco-rtl` | The ECO revision's RTL and testbench under `build/eco/` |
| `make -C tests/unit/array test` | Array unit test against the model at CAND_COLS 2, 3 and 4 |
| `python3 tests/gen_cases.py` | Regenerates the bench cases from the model |
