include = "signoff/occlusion.limits.toml"
design = "design.json"
patience = 4

# The flow's output folder; -D flow=FOLDER judges another run of the flow.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/base/occlusion.lef"
built = "$flow/views/occlusion.lef"

[[rebuilt]]
committed = "views/base/occlusion_*.lib"
built = "$flow/views/occlusion_*.lib"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer, and the synchronized core reset also clears the acknowledge synchronizer through a two-flop reset synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives each reset as an input timed against its own shift clock, and core_rst_n then also clears the acknowledge synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_hold"]
reason = "the register request level enters core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core"]
reason = "the core acknowledge level returns to reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "the holding flops load only while the register side is idle and are read by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
reason = "the read-data hold loads with the core acknowledge and is sampled in reg_clk only after the synchronized acknowledge rises"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched on the floorplan database, after synthesis"

# LAYOUT DECKS

[decks]
# The kit's main rule tables run in full. Its extra rule sets are left out, as a
# release run of a block over 10,000 cells leaves them out: the largest of them
# ran 11,655 s alone on this 4.3 mm2 die. The command prints this on every run.
extra_rules = false

# POWER

[power]
workload = "test=workload"

# COVERAGE

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n_out = test_mode ? rst_n_in : stage2_q;"]
reason = "test_mode is held at 0 in the functional mode, so the reset bypass acts only in scan test, which the functional bench does not run"

[[coverage.exclude]]
module = "issue_ctrl"
text = ["if (preload_index == 2'(LAST_PRELOAD)) begin"]
reason = "at CAND_COLS 2 a row preloads a single column, so the first preload entry is always the last and the count never continues"

[[coverage.exclude]]
module = "head_fifo"
text = ["assign idle_read_pointer = idle_from_store ? read_next : read_pointer;", ": (idle_from_store && !idle_push) ? stored_down"]
reason = "a word enters the store only behind a valid head, and the head empties only when nothing is stored, so the idle case never loads the head from the store; make -C formal prove-head-fifo proves both arms unreachable from reset at every depth in use"

[[coverage.exclude]]
module = "head_fifo"
text = ["assign take_stored = (take_push && !take_from_store) ? stored_up"]
reason = "take_push is a push while words are stored and take_from_store is true whenever words are stored, so the condition is false for every state and input; make -C formal prove-head-fifo proves it"

# FAULTS
# One for each own check of make signoff, on a damaged copy of a built file
# or a patched copy of the RTL. The commands read the built files only, with
# make -o on every prerequisite, because the stages' input checksums would
# rerun the flow in a copy. They run on one thread each, since the faults run
# two at a time and the latency harness builds on three.

[[fault]]
name = "scan_link_open"
build = "python3 tests/faults/netlist_pin.py build/flow/6_final.v SCD open --chain 3 --chains build/flow/scan_chains.txt"
command = "make -o build/flow/6_final.odb check-scan NUM_THREADS=1"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "ack_flop_without_reset"
build = "python3 tests/faults/netlist_pin.py build/flow/6_final.v RESET_B \"1'b1\" --instance 'reg_ack*'"
command = "make -o build/flow/6_final.odb check-xprop"
says = "XPROP FAIL"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "clock_sink_on_root"
build = "openroad -no_init -exit -threads 1 -python tests/faults/move_clock_sink.py build/flow/6_final.odb 'col_frame_start*'"
command = "make check-skew NUM_THREADS=1"
says = "FAIL slow core skew"
needs = ["build/flow/6_final.odb", "build/flow/views/occlusion_slow.spef", "build/flow/views/occlusion_fast.spef"]

# The read enable of band 2 gets 0.4 pF more in the slow-corner parasitics,
# about what a 2 mm detour would add. The check runs at that corner alone.
# With 0.2 pF the pin reached 0.485 ns against its 0.595 ns limit on
# build/rel23, whose repair drives that net harder, and the fault went unseen.
[[fault]]
name = "sram_read_enable_slew"
build = "python3 tests/faults/load_sram_pin.py build/flow/views/occlusion_slow.spef u_band_buffer.u_band_2.u_macro A_REN --cap-pf 0.4"
command = "make -o views check-sram-inputs VIEW_CORNERS=slow NUM_THREADS=1"
says = "groups_over_limit 1"
needs = ["build/flow/6_final.odb", "build/flow/views/occlusion_slow.spef"]

[[fault]]
name = "array_crowded"
build = "openroad -no_init -exit -threads 1 -python tests/faults/crowd_array.py build/flow/6_final.odb --strip 300"
command = "openroad -no_init -exit -threads 1 -python tools/check_floorplan.py build/flow/6_final.odb flow/config.mk --floorplan-db build/flow/2_floorplan.odb --pending signoff/pending"
says = "FAIL array region density"
needs = ["build/flow/6_final.odb", "build/flow/2_floorplan.odb"]

[[fault]]
name = "label_stage"
patch = "tests/faults/label_stage.patch"
command = "make check-latency"
says = "labels above 12 cycles"

[[fault]]
name = "spare_input_untied"
build = "openroad -no_init -exit -threads 1 -python tests/faults/untie_spare.py build/flow/6_final.odb"
command = "make -o build/flow/6_final.odb check-spares"
says = "spare_tracker_nand2_0 lost its tie on A"
needs = ["build/flow/6_final.odb"]
