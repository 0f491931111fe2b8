include = "signoff/occlusion.limits.toml"
design = "design_eco.json"
patience = 4

# The base run's folder and the ECO's, which make eco builds from it;
# -D base=FOLDER -D eco=FOLDER judges other runs.
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN
# The revision is a metal-only change: the base's cells stay in their places,
# fill and decap included, and so do its clock tree, pins, pin order and
# outline. The new logic runs on the base's spare cells. Macros and the power
# grid are held by make check-eco-disturbance.

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

# TARGETS

[[goal]]
figure = "eco_disturbance"
value = "cells_moved + cells_resized"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed"
max = 0

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/eco/occlusion.lef"
built = "$eco/views/occlusion.lef"

[[rebuilt]]
committed = "views/eco/occlusion_*.lib"
built = "$eco/views/occlusion_*.lib"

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
reason = "scan flops are swapped in and the eight chains stitched on the base floorplan database, after synthesis; the ECO keeps the chains, whose spare flops take its new registers in place"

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
# One for each own check of the ECO revision, on a damaged copy of a built
# file or a patched copy of the ECO patch. Of the three targets only
# check-eco-latency builds, and it builds the patched RTL alone. The commands
# run on one thread each, since the latency harness builds on three.

[[fault]]
name = "eco_disturbance_over"
build = "openroad -no_init -exit -threads 1 -python tests/faults/shift_cells.py build/eco/6_final.odb --base build/flow/6_final.odb --count 450"
command = "make check-eco-disturbance"
says = "existing instances moved or resized, limit 400"
needs = ["build/flow/6_final.odb", "build/eco/6_final.odb"]

[[fault]]
name = "eco_label_stage"
patch = "tests/faults/eco_label_stage.patch"
command = "make check-eco-latency"
says = "labels above 12 cycles"

# The open link is the one into a spare flop of the tracker site, which the
# metal-only ECO may have taken for one of its registers.
[[fault]]
name = "eco_scan_link_open"
build = "python3 tests/faults/netlist_pin.py build/eco/6_final.v SCD open --instance 'spare_tracker_flop_0'"
command = "make check-eco-scan ECO_THREADS=1"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/6_final.v"]

[[fault]]
name = "spare_counted_twice"
build = "python3 tests/faults/duplicate_spare_use.py build/eco/spare_map.txt"
command = "make check-eco-spares"
says = "counted twice"
needs = ["build/eco/6_final.odb"]

[[fault]]
name = "moved_cell_in_eco_gds"
build = "python3 tests/faults/move_eco_cell.py build/eco/6_final.gds"
command = "make check-eco-base-layers"
says = "placement of"
needs = ["build/flow/6_final.gds", "build/eco/6_final.gds"]
