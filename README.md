# occlusion

`occlusion` is the extrapolation-side occlusion classifier of a 4K120 frame-rate converter in game
mode. It projects the motion vectors of the two previous fields forward by a register-set phase,
picks a foreground and a background vector for every 4x4 sub-block, tracks how fast the boundary
between them grows, and labels each sub-block normal, covering or uncovering. It is built flat in
IHP SG13G2 with ten single-port SRAMs and a 118.8 MHz core clock.

![routed layout](runs/layout.png)

The picture is the final database of run `build/s10`: eight band SRAMs and the P and U history
SRAMs in two rows along the long edges, the pin gaps in the middle of both rows, the register
port at the east end, and the logic band between the rows, filled.

## Targets

The design is **not signed off**. The frozen RTL (5f5dcf4) has been taken to a routed GDS by the
flow of 7b5bfcc (run `build/s10`) and judged by `signoff` in full, modes `func` and `shift` at
the slow, typical and fast corners, DRC included (runs/signoff_second.rst, excerpt in
runs/signoff_s10.txt). 26 checks pass, among them routing, DRC, LVS, equivalence, gate-level
simulation, crossings, clocks, power and IR drop, and setup is met at every corner. Two remain
open: hold misses by 0.041 ns at the fast corner on one SRAM data input, and two SRAM data
inputs exceed their slew limit. The own checks pass except the array region's density (50.4%
against 50%). Every miss stands in `signoff/pending`.

The DRC runs the kit's main rule tables. Its extra rule sets are left out, as a release run of
a block over 10,000 cells leaves them out (`[decks] extra_rules = false`); the largest of them
ran over three hours alone on this die. Density is not checked, since the block has no metal
fill and the top level fills.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 8.42 ns, setup slack >= 0 | +0.034 ns routed and extracted, both modes | `build/s10`; runs/signoff_second.rst |
| Hold, every corner | >= 0 | -0.041 ns at the fast corner on one SRAM data input; met at slow and typical | `build/s10` |
| Placed slack, slow corner, 5% OCV, ideal clocks | >= -0.42 ns | -0.046 ns (TNS -0.14 ns) | `build/s10` |
| Port budgets | vec, lab 3.4 ns; hist 4.6 ns; reg 9.0 ns | met in `func` at every corner (sign-off `slack`, `sdc`) | `build/s10` |
| Electrical | Liberty and SDC limits | two SRAM data inputs over their slew limit (0.749 ns against 0.595 ns slow) | `build/s10` |
| Clock-pin slew, typical | 150 ps | met (sign-off `clocks`) | `build/s10` |
| Starting utilization | 50% | 50.0% at the outline's freeze; 61.2% final with cells, repair and tree | `build/place_try2`, 16e5b9b; `build/s10` |
| Array region density | at most 50% | 50.4% final | `make check-utilization` on `build/s10` |
| Die area at RTL freeze | | 4,102.69 x 1,043.56 um (4.28 mm2), RTL freeze at 5f5dcf4 | `flow/config.mk` |
| Core skew | 0.6 ns | 0.527 ns slow, 0.294 ns fast, SRAM pins included; port registers within 0.211 ns of the mean | `make check-skew` on `build/s10` |
| Static IR drop | 3% per rail | 0.081% on VDD, 0.087% on VSS, fed over the 54 TopMetal1 pin shapes of each net (sign-off `ir`) | `build/s10` |
| Power | | 88.3 mW, typical corner, `+test=workload` (sign-off `power`) | `build/s10` |
| Throughput | a 960-sub-block row within 1,760 cycles | 962 cycles (`FIGURE row_cycles`) | bench `+test=workload` |
| Band read to label | at most 12 cycles | 12 at the last block of a row, 10 elsewhere | `tests/check_latency/run.sh` |
| Size | about 31,000 cells | 44,225 cells without buffers and ties at CAND_COLS 2 | `build/place_try8`; runs/sizing.rst |
| Bench | every run passes | 16 of 16 items | sign-off on `build/s10` |
| Mutants | 85% of all, 70% of control | 30 of 30, 19 of 20 (survivor: `preloading` never reset) | sign-off on `build/s10` |
| Coverage | 90% of lines and branches | 99.73% of lines, 98.96% of branches, in CI | `signoff --only coverage` |
| Tracker loop | restructured, 0.5 ns kept for the ECO | proved equal to the first version; 1.449 ns of routed slack | `make -C formal prove-loop`; `build/s10` |
| Scan | eight chains that shift | all 8 chains, 0 mismatches | `make check-scan` on `build/s10` |
| Four-state reset | no control output unknown after reset | passes, 546 samples, on the RTL and the final netlist | `make check-xprop` on `build/s10` |

## RTL freeze

RTL freeze is declared at commit 5f5dcf4, the last change to `rtl/`. That change came from the
four-state reset run on run `build/s8`: the queues' head register loaded an idle input while
empty, so `lab_sof` was unknown after reset (runs/signoff_first.rst). The die at freeze is
4,102.69 x 1,043.56 um (4.28 mm2), with the core at 9.60, 11.34 to 4,092.96, 1,031.94 um.

After freeze an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message, and it reruns the whole flow and sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `design.json` lists them in order |
| `model/` | Bit-exact reference model in Python |
| `tests/` | Case generator and generated cases, model unit tests, unit benches, latency check |
| `tb/` | Self-checking top-level testbench (twelve runs) |
| `formal/` | The plain tracker loop and the equivalence proof of the restructured one |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD and Yosys stages, Python on OpenDB for macros, pins and scan |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | Run records and the layout picture |
| `tools/` | Own checks (floorplan, scan shift, four-state reset, skew) and the CI installer |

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
| `make cts route finish views` | Clock tree, routing, GDS and the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC) |
| `make signoff` | The whole build from a clean checkout, then `signoff run signoff/occlusion.toml` and every own check; hours, outside CI |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make check-skew check-scan check-xprop check-utilization check-latency` | The own checks on the final database: skew and port registers, scan shift through every chain, four-state reset, utilization and floorplan, band read to label |
| `make -C formal prove-loop` | Equivalence proof of the tracker loop |
| `make -C tests/unit/array test` | Array unit test against the model at CAND_COLS 2, 3 and 4 |
| `python3 tests/gen_cases.py` | Regenerates the bench cases from the model |
