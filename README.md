# occlusion

`occlusion` is the extrapolation-side occlusion classifier of a 4K120 frame-rate converter in game
mode. It projects the motion vectors of the two previous fields forward by a register-set phase,
picks a foreground and a background vector for every 4x4 sub-block, tracks how fast the boundary
between them grows, and labels each sub-block normal, covering or uncovering. It is built flat in
IHP SG13G2 with ten single-port SRAMs and a 118.8 MHz core clock.

![routed layout](runs/layout.png)

The picture is the final database of run `build/rel6`: eight band SRAMs and the P and U
history SRAMs in two rows along the long edges, the pin gaps in the middle of both rows, the
register port at the east end, and the logic band between the rows, filled.

## Targets

**The base revision `occlusion` is signed off**: `signoff` gives SIGNOFF PASS for it on run
`build/rel6`, one `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit b5f954f at 7
threads, modes `func` and `shift` at the slow, typical and fast corners, DRC and LVS included,
28 checks passed, and every own check passes (runs/signoff_fourth.rst; excerpts in
runs/signoff_rel6.txt and runs/own_checks_rel6.txt; figures in runs/signoff.csv). The signoff/pending
list holds no row of the base, and `signoff run --release` on the same run gives SIGNOFF PASS
too, 29 checks with `record` (runs/release_rel6.txt). The figures below are of that run. The commits after b5f954f
change one input of the base flow: flow/post_route_repair.tcl gained a step (23d020c) that only
the ECO flow switches on (`REPAIR_LOCK_UNCHANGED`). A clean clone of eb57cc4 (run `build/rel7`,
`make signoff SIGNOFF_ARGS=--record` at 7 threads) rebuilt the base to a final database
byte-identical to that of `build/rel6` (`cmp` of the two `6_final.odb`).

The DRC runs the kit's main rule tables. Its extra rule sets are left out, as a release run of
a block over 10,000 cells leaves them out (`[decks] extra_rules = false`); the largest of them
ran over three hours alone on this die. Density is not checked, since the block has no metal
fill and the top level fills. Flow figures (placed slack, loop slack) come from the flow's own
timing, the rest from `signoff` or the own checks named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 8.42 ns, setup slack >= 0 | +0.068 ns routed and extracted, both modes (sign-off `slack`) | `build/rel6`, b5f954f |
| Hold, every corner | >= 0 | +0.018 ns, fast corner (sign-off `slack`) | `build/rel6`, b5f954f |
| Placed slack, slow corner, 5% OCV, ideal clocks (flow figure) | >= -0.42 ns | -0.018 ns | `build/rel6`, b5f954f |
| Port budgets | vec, lab 3.4 ns; hist 4.6 ns; reg 9.0 ns | met in `func` at every corner (sign-off `slack`, `sdc`) | `build/rel6`, b5f954f |
| Electrical | Liberty and SDC limits | met (sign-off `electrical`); SRAM data inputs at most 0.199 ns against 0.595 ns slow, every SRAM input group within its limit at each corner (runs/sram_inputs_rel6.txt) | `build/rel6`, b5f954f |
| Clock-pin slew, typical | 150 ps | met (sign-off `clocks`) | `build/rel6`, b5f954f |
| Starting utilization | 50% | 50.0% at the outline's freeze; 59.8% placed at the end with cells, buffers, repair and tree | `build/place_try2`, 16e5b9b; `build/rel6` |
| Array region density | at most 50% | 47.7% final (43.9% placed) | `make check-utilization` on `build/rel6`, b5f954f |
| Die area at RTL freeze | at most 4,281,500 um2 (lock goal) | 4,102.69 x 1,043.56 um (4.28 mm2), sign-off `goals` passes | `build/rel6`, b5f954f |
| Core skew | 0.6 ns | 0.494 ns slow, 0.268 ns fast over 6,832 sinks, SRAM pins included; port registers within 0.226 ns of the mean | `make check-skew` on `build/rel6` |
| Static IR drop | 3% per rail | 0.077% and 0.078% on the two rails, fed over the 54 TopMetal1 pin shapes of each net (sign-off `ir`) | `build/rel6`, b5f954f |
| Power | | 81.1 mW, typical corner, `+test=workload` (sign-off `power`) | `build/rel6`, b5f954f |
| Throughput | a 960-sub-block row within 1,760 cycles | A row is issued in 960 + CAND_COLS - 1 cycles, and the next row's first label follows the row's first label within 960 + CAND_COLS cycles, 962 at CAND_COLS 2 (`FIGURE row_cycles`) | bench `+test=workload` |
| Band read to label | at most 12 cycles at CAND_COLS 2 and 3, 13 at the last labels of a row at 4 | 11 at the last label of a row, 10 elsewhere (CAND_COLS 2) | `make check-latency` on the RTL |
| Size | about 31,000 cells (estimate) | 43,867 cells without buffers and ties at CAND_COLS 2, the smallest accepted value; the specification states the corrected size and its reason | `build/rel6` (synthesis unchanged since `build/release3`); runs/sizing.rst |
| Bench | every run passes | 16 of 16 items | sign-off on `build/rel6` |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20; the survivor (`preloading` never reset) is proved unobservable at the ports by `make -C formal prove-preloading` | sign-off on `build/rel6` |
| Coverage | 90% of lines and branches | 100% of lines (738) and branches (282), with the exclusions of signoff/occlusion.toml, three of them proved by `make -C formal prove-head-fifo` | sign-off on `build/rel6` |
| Tracker loop | restructured, 0.5 ns kept for the ECO | proved equal to the first version; 1.455 ns of routed slack (flow figure) | `make -C formal prove-loop`; `build/rel6` |
| Scan | eight chains that shift | all 8 chains, 0 mismatches | `make check-scan` on `build/rel6` |
| Four-state reset | no control output unknown after reset | passes, 546 samples, on the final netlist | `make check-xprop` on `build/rel6` |

## Functional ECO

The ECO revision `occlusion_eco` (CONF_THR at address 6) is specified (doc/plan.rst, section
Functional ECO; doc/interface.rst), reviewed (doc/design_review.rst, ECO review), and written as
an RTL patch (`eco/occlusion_eco.patch`, applied by `make eco-rtl` to a copy) with its testbench
patch (`eco/occlusion_eco_tb.patch`) and cases (`tests/cases_eco/`). It is built as a script on
the signed-off base's routed database (`make eco`, flow/eco/): no macro, grid shape or clock
tree buffer is added or moved by design, the 43 new flops join existing clock leaves and scan
chains, and the patched logic's cones are copied in by register name.

**The ECO revision `occlusion_eco` is signed off**: `signoff run signoff/occlusion_eco.toml
--release` gives SIGNOFF PASS on run `build/eco5`, 30 checks passed with DRC, LVS, `frozen`
and `record` (runs/release_eco5.txt). `build/eco5` is the ECO script run from `build/rel6` at
the flow of eb57cc4 (unchanged for the build since 23d020c), at the pinned 4 threads of the ECO
stages, started from the routed ECO stage of `build/eco4`, whose inputs it shares
(runs/eco_rel6.rst). The earlier run `build/eco4` failed `frozen` on one clock tree buffer that
the flow's repair round moved; since 23d020c that round keeps every unchanged cell locked
(`REPAIR_LOCK_UNCHANGED`, set only by the ECO flow), and in `build/eco5` no base cell of the
clock tree moved.

| Target | Specification | Measured on `build/eco5` |
|---|---|---|
| Setup and hold | >= 0 | +0.042 ns and +0.020 ns (sign-off `slack`) |
| Disturbance | at most 400 existing instances moved or resized | 2 by sign-off's goal `eco_disturbance` (cells moved plus cells resized); 1 instance by `make check-eco-disturbance`, the register port's decode gate `_114746_`, sized up and moved 3.8 um; 372 added, 92 removed |
| Equivalence | the patched RTL | `equiv` and `rtl` pass |
| DRC and LVS | clean | pass (`drc`, `lvs`), in the release run and in the run of `make signoff-eco` |
| Frozen macros, grid, clock tree, pins | unchanged, new flops excepted | pass, 43 new flops under `except` (sign-off `frozen`) |
| Power | | 81.2 mW, typical corner (sign-off `power`) |
| Own checks | as for the base | all pass (runs/own_checks_eco5.txt): scan shift on all 8 chains, latency 12 cycles, skew 0.543 ns slow and 0.263 ns fast, four-state reset, array region 48.0%, SRAM inputs |

The picture of the ECO revision is runs/layout_eco.png (run `build/eco5`). The sign-off run
inside `make signoff-eco` on `build/eco5` passed 28 checks with DRC and LVS and failed two on
records only: `frozen` on the then stale pending row of `build/eco4` (no miss left under it), and
`record` on the disturbance recorded for `build/eco4` (11). The row was removed and the record
renewed (5db1374) before the release run (runs/signoff_eco5.txt).

## Release 1.1

Release 1.1 gives the base spare cells and decap, and makes the functional ECO in metal and via
layers only, so that one base-layer mask set serves both revisions (doc/plan.rst, section
Metal-only ECO; doc/design_review.rst, Spare and metal-only ECO review). **Release 1.1 is not
declared yet**: the base revision is signed off from a clean clone, and the ECO revision's
sign-off fails on its cell-count goal (state below).

**The 1.1 base `occlusion` is signed off**: SIGNOFF PASS, 30 checks with DRC, LVS, `rebuilt`
(4 of 4) and `faults` (7 of 7), on run `build/rel11`, a clean clone of 36f068c built by `make
signoff SIGNOFF_ARGS=--record` at 7 threads (runs/signoff_rel11.txt). Before its sign-off the
checkout moved to later commits that change no input of the base (ECO scripts, the pending
list, the committed base views, records), and after the base's views make was restarted as
`make -j2 signoff-base signoff-eco SIGNOFF_ARGS=--record` so that the ECO could build beside
the base's sign-off. Every own check passes on it (runs/own_checks_rel11.txt). Its figures equal
those of run `build/b11a` after that run's second pass (runs/base_b11a.rst), whose sign-off
passed 31 checks with `record`; the two runs' databases differ in bytes from the global route
on, with equal timing reports, and the cause is not known.

| Target | Specification | Measured on `build/rel11` (base 1.1) |
|---|---|---|
| Setup, hold | >= 0 | +0.033 ns slow corner, +0.020 ns fast corner, shift mode (sign-off `slack`) |
| Core skew | 0.6 ns | 0.571 ns slow, 0.294 ns fast over 6,921 sinks, the 89 spare flops among them |
| Scan | eight chains that shift, spares on them | all 8 chains (7 x 986 or 987 and 78 flops), 0 mismatches |
| Four-state reset | no control output unknown after reset | passes, 546 samples |
| Array region density | at most 50%, logic and spares | 48.0%; decap 167.4 pF and fill reported beside it |
| Band read to label | at most 12 cycles | 12 |
| SRAM inputs | each group within its slew limit | 0 groups over at each corner |
| Spares | 1.5 times the ECO's need by kind and site | spare report passes, 931 present |
| Decap | 474 pF (switched capacitance at typical) | 14,634 cells, 474.0 pF: 167.4 array, 89.4 west, 217.2 east |
| Die area | unchanged (lock goal) | 4.28 mm2, `goals` passes |
| Power | | 81.19 mW typical (sign-off `power`) |

| Part | State |
|---|---|
| Spare plan and decap in the specification | doc/plan.rst, section Metal-only ECO: 931 spares of eleven kinds at five ECO sites and a 12 x 2 sprinkle, sized from the ECO's own need (run `build/need`, runs/spare_need.rst); 474 pF of decap. Review findings S1 to S11 in doc/design_review.rst |
| Metal-only ECO | `make eco` (flow/eco/): synthesis onto the spare kinds, cones with dead gates kept as spares, minimum-cost spare assignment, spare buffers on long nets and on nets over the fanout limit, the changed nets routed in the database among the base's wiring, antennas on spare diodes. Four runs on `build/b11a` (runs/eco_b11a.rst): the held route did not converge; the in-database route routed clean but the revision broke the fanout limit on five nets; the fanout split around the mean of spread loads stalled the router; with local groups the route reached 0 markers. `make eco-all-layer` keeps the 1.0 method |
| ECO sign-off | **Not signed off.** The fourth ECO run on `build/b11a` gave SIGNOFF FAIL with 30 checks passed, `frozen` with `base_layers` (no cell moved or resized, fill and decap in place), `equiv`, `rtl`, DRC, LVS, `slack` (setup +0.043 ns, hold +0.020 ns), `electrical` and `faults` among them (runs/signoff_eco_b11a.txt; picture runs/layout_eco_b11a.png). Failed: `goals`, eco_cells_changed 65 (cells_added 5, cells_removed 60; cells_moved 0, cells_resized 0; nets_rerouted 869), since sign-off counts a cell by its connections and the route step removed 60 tie nets left with one pin while the cones took 5 unconnected spare tie cells (listed in signoff/pending with the fix); and `record`, which still holds the 1.0 ECO's figures. Every own check passes on it (runs/own_checks_eco_b11a.txt): scan shift, latency 12, spare report (307 used), base layers (0 differences below Metal1), skew 0.573 ns, four-state reset, density 48.0%, SRAM inputs, disturbance 0. The ECO of the clean clone `build/rel11` at 7e32dda routed to the same route figures and had not finished its sign-off |
| ECO configuration | `[frozen]` keeps `base_layers`, `clock_tree`, `pins`, `pin_order`, `outline` with no exception, and the goals allow no cell added, removed, moved or resized. Own checks added: `check-eco-spares` and `check-eco-base-layers` (GDS comparison below Metal1) |
| Hand-off views | LEF and Liberty of both revisions under views/, compared by `[[rebuilt]]`. The base copies are of `build/b11a` (second pass) and pass on `build/rel11`; the ECO copies are of the fourth metal-only ECO run of `build/b11a` (views/README.rst); its LEF equals the base's |
| Planted faults | A `[[fault]]` for every own check that `make signoff` runs (tests/faults/); the base's 7 pass on `build/rel11` and `build/b11a`; the ECO's 5 pass on the fourth metal-only ECO run of `build/b11a` (sign-off `faults`) |

To build release 1.0, check out its commit and run the same command there: `git checkout 5db1374
&& make signoff`. Its ECO is the all-layer one, which 1.1 keeps as `make eco-all-layer`.

## Release 1.0

**Release 1.0 is commit 5db1374.** One `make signoff SIGNOFF_ARGS=--record` from a clean
checkout (run `build/rel7`: a clone of eb57cc4 whose checkout was moved to 5db1374, records and
the pending list only, before its first sign-off step) rebuilt both revisions to GDS and views
and gave SIGNOFF PASS on both: `occlusion` 28 checks, `occlusion_eco` 29 checks, DRC and LVS
included in each, with every own check passing on both (runs/signoff_rel7.txt). Its databases
are byte-identical to those of the runs that the targets above name: the base's `6_final.odb`
to `build/rel6`'s, and every ECO stage database through `6_final.odb` to `build/eco5`'s (the
GDS files differ from those runs' at byte 18, in the header's time of writing, and were not
compared further). The
release bars, `signoff run --release`, give SIGNOFF PASS on both revisions: on the base of
`build/rel7` (29 checks) and of `build/rel6` (runs/release_rel6.txt), and on the ECO revision
of `build/eco5` (30 checks, runs/release_eco5.txt). The ECO revision's disturbance is 2 by
sign-off's goal (cells moved plus cells resized) and 1 instance by the own check, against 400.
The commits after 5db1374 change records, documentation, the view-figures report and its test,
and no input of the build.

## RTL freeze

RTL freeze was declared at commit 5f5dcf4 and reopened for four defects found by verification
of 4e62e44: covering and uncovering labels that did not follow the motion of a boundary, a
one-sided candidate window at CAND_COLS 2, `reg_ack` rising during a core reset, and the timing
ECO stage comparing its setup trigger in the wrong unit. The plan's section Function and the
reference model were changed first (976f4c4), then the RTL; an independent review of that
change (doc/design_review.rst, Function review of the boundary labels) found further faults in
the first version, which 3c66dfb mends. The `reg_ack` mend is 8adb612, the flow mend fc30bdc.
The die is unchanged: 4,102.69 x 1,043.56 um (4.28 mm2), with the core at 9.60, 11.34 to
4,092.96, 1,031.94 um.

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
