# SCAN
# Chains are stitched by location inside the placement stage, once the cells
# have their global positions.
SCAN_STITCH_TCL   = flow/scan_stitch.tcl
SCAN_CORE_CHAINS  = 7
SCAN_COLUMN_WIDTH = 40
SCAN_PORT_BUFFER  = sg13g2_buf_2
PLACE_SETTINGS   += $(SCAN_CORE_CHAINS) $(SCAN_COLUMN_WIDTH) $(SCAN_PORT_BUFFER)

# LIBRARIES FOR THE TYPICAL VIEW
SC_LIB_TYP      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP  = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
RCX_RULES       = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# CLOCK TREE
CTS_MIN_LAYER          = Metal4
CTS_ROOT_BUFFER        = sg13g2_buf_16
CTS_BUFFERS            = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_SINK_BUFFER        = sg13g2_buf_8
# Shortest half-perimeter (um) of a trunk net that gets the double rule
CTS_TRUNK_MIN_SPAN     = 200
CTS_BUFFER_PATTERN     = sg13g2_buf_*
CTS_CLUSTER_SIZE       = 8
CTS_CLUSTER_DIAMETER   = 60
CTS_BUFFER_DISTANCE    = 100
CTS_SRAM_BUFFER        = sg13g2_buf_8
CTS_SRAM_LEVELS        = 1
CTS_SRAM_EARLY         = 0.15
CTS_DELAY_BUFFER       = sg13g2_buf_2
CTS_BALANCE_TOLERANCE  = 0.1
CTS_BALANCE_ROUNDS     = 8
# Sinks whose leaves keep two places free for the ECO's flops: the register
# file, the tracker, and the settings path through the ingest notch
CTS_SPARE_PATTERNS     = u_reg_port.* u_boundary_tracker.* u_vec_ingest.frame_copy* u_frame_queue.* committed_set* cur_set*
CTS_SPARE_CLUSTER_SIZE = 6
# Fanout limit of tree nets (the Liberty limit) and the slow-corner slew that
# a tree buffer's loads may see, for 150 ps at the typical corner
CTS_MAX_FANOUT         = 8
CTS_PIN_SLEW           = 0.18
# Delay in front of the core reset synchronizer's reset pins
RESET_DELAY_CELL       = sg13g2_dlygate4sd1_1

# TIMING REPAIR
CTS_SETUP_MARGIN     = 0.0
CTS_TNS_END_PERCENT  = 100
CTS_REPAIR_PASSES    = 10
GRT_TNS_END_PERCENT  = 100
GRT_SLEW_MARGIN      = 20
GRT_CAP_MARGIN       = 20
GRT_REPAIR_PASSES    = 5
HOLD_MARGIN          = 0.05
ROUTE_HOLD_MARGIN    = 0.1
ROUTE_HOLD_TARGET    = 0.01
ROUTE_HOLD_CELL      = sg13g2_dlygate4sd1_1
ROUTE_HOLD_SETUP_RESERVE = 0.5
# The repair on the routed database (1) or none (0)
ROUTE_REPAIR         = 1
# Setup moves and passes of the repair on the routed database
ROUTE_SETUP_SEQUENCE = sizeup,swap,buffer
# The second repair sizes only: its buffer move stopped build/rel15 with
# RSZ-0074 on a net whose global route, rerouted by the first repair in
# another session, no longer reached both pins.
ROUTE_SETUP_SEQUENCE_AGAIN = sizeup,swap
ROUTE_SETUP_PASSES   = 10
# Slew limit (ns) of the repair on the routed database
ROUTE_MAX_SLEW       = 0.8
HOLD_BUFFER_PERCENT  = 30
# Timing ECO on the routed database, after the last reroute of the repairs:
# hold target at the fast corner (ns), and SRAM inputs above this fraction of
# the SRAM views' slow-corner slew limit (ns) get a buffer of this cell
ECO_HOLD_TARGET      = 0.05
ECO_SETUP_MARGIN     = 0.1
# Setup slack (ps) under which the timing ECO sizes before its delay cells
ECO_SETUP_TRIGGER    = 30
ECO_SRAM_SLEW_LIMIT  = 0.5952
ECO_SLEW_FRACTION    = 0.8
ECO_SRAM_BUFFER      = sg13g2_buf_4
# An endpoint still under ECO_SKEW_BELOW ns after the sizing, whose flop starts
# paths with ECO_SKEW_AHEAD ns to spare and whose D pin has ECO_SKEW_HOLD ns of
# hold slack, gets this cell on its own clock pin. The sizing's estimate read
# up to 0.12 ns above the rerouted extraction in build/rel34.
ECO_SKEW_BELOW       = 0.2
ECO_SKEW_CELL        = sg13g2_buf_4
ECO_SKEW_AHEAD       = 0.5
ECO_SKEW_HOLD        = 0.2

# ROUTING
ANTENNA_CELL   = sg13g2_antennanp
FILL_CELLS     = sg13g2_fill_1 sg13g2_fill_2
# Decap (pF) of one cycle's switched capacitance at the typical corner, and
# each cell's capacitance at 1.2 V from the kit's typical models (doc/plan.rst)
DECAP_TARGET_PF = 474
DECAP_CELLS     = sg13g2_decap_8 0.03546 sg13g2_decap_4 0.01792
SPREAD_WINDOW  = 20
SPREAD_PADDING = 2

# OWN CHECKS
SKEW_LIMIT        = 0.6
PORT_SKEW_LIMIT   = 0.5
SKEW_CLOCK_PORTS  = core_clk {vec_* lab_* hist_*} reg_clk {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
VIEW_DIR          = $(FLOW_DIR)/views
VIEW_CORNERS      = slow typ fast
TOOLS_DIR         = tools

export SC_LIB_FAST MACRO_LIBS_FAST SC_LIB_TYP MACRO_LIBS_TYP RCX_RULES TOOLS_DIR
export SCAN_CORE_CHAINS SCAN_COLUMN_WIDTH SCAN_PORT_BUFFER
export CTS_MIN_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_SINK_BUFFER CTS_TRUNK_MIN_SPAN CTS_BUFFER_PATTERN CTS_CLUSTER_SIZE
export CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_SRAM_BUFFER CTS_SRAM_LEVELS CTS_SRAM_EARLY
export CTS_DELAY_BUFFER CTS_BALANCE_TOLERANCE CTS_BALANCE_ROUNDS CTS_SPARE_PATTERNS CTS_SPARE_CLUSTER_SIZE CTS_MAX_FANOUT CTS_PIN_SLEW RESET_DELAY_CELL
export CTS_SETUP_MARGIN CTS_TNS_END_PERCENT CTS_REPAIR_PASSES GRT_TNS_END_PERCENT GRT_REPAIR_PASSES
export GRT_SLEW_MARGIN GRT_CAP_MARGIN
export ROUTE_SETUP_SEQUENCE ROUTE_SETUP_PASSES ROUTE_MAX_SLEW
export ECO_HOLD_TARGET ECO_SETUP_MARGIN ECO_SETUP_TRIGGER ECO_SRAM_SLEW_LIMIT ECO_SLEW_FRACTION ECO_SRAM_BUFFER
export ECO_SKEW_BELOW ECO_SKEW_CELL ECO_SKEW_AHEAD ECO_SKEW_HOLD
export DECAP_TARGET_PF DECAP_CELLS HOLD_MARGIN ROUTE_HOLD_MARGIN ROUTE_HOLD_TARGET ROUTE_HOLD_CELL ROUTE_HOLD_SETUP_RESERVE HOLD_BUFFER_PERCENT ANTENNA_CELL FILL_CELLS SPREAD_WINDOW SPREAD_PADDING
export SKEW_LIMIT PORT_SKEW_LIMIT SKEW_CLOCK_PORTS VIEW_DIR

.PHONY: cts route finish views check-skew check-scan check-xprop check-utilization check-sram-inputs

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_6_timing_eco.odb
finish: $(FLOW_DIR)/6_final.gds

CTS_INPUTS = $(FLOW_DIR)/4_place.odb $(SDC_FILE) flow/load_corners.tcl flow/cts.tcl flow/unchain.tcl flow/margins.tcl flow/wire_rc.tcl tools/report_skew.tcl
CTS_SETTINGS = $(WIRE_CAP_SCALE) $(FLOW_MAX_SLEW) $(ECO_LOOP_RESERVE) $(REPAIR_DONT_USE) $(REPAIR_DELAY_CELLS) $(REPAIR_DELAY_SWAP) $(CTS_MIN_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_SINK_BUFFER) $(CTS_TRUNK_MIN_SPAN) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
  $(CTS_BUFFER_DISTANCE) $(CTS_SRAM_BUFFER) $(CTS_SRAM_LEVELS) $(CTS_SRAM_EARLY) $(CTS_DELAY_BUFFER) \
  $(CTS_BALANCE_TOLERANCE) $(CTS_BALANCE_ROUNDS) $(CTS_SPARE_PATTERNS) $(CTS_SPARE_CLUSTER_SIZE) $(CTS_MAX_FANOUT) $(CTS_PIN_SLEW) $(RESET_DELAY_CELL) \
  $(CTS_SETUP_MARGIN) $(CTS_TNS_END_PERCENT) $(CTS_REPAIR_PASSES) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT)

ROUTE_INPUTS = $(FLOW_DIR)/5_cts.odb $(SDC_FILE) flow/load_corners.tcl flow/route.tcl flow/unchain.tcl flow/margins.tcl flow/spread_markers.tcl \
  flow/extract.tcl flow/wire_rc.tcl
ROUTE_SETTINGS = $(WIRE_CAP_SCALE) $(FLOW_MAX_SLEW) $(ECO_LOOP_RESERVE) $(REPAIR_DONT_USE) $(REPAIR_DELAY_CELLS) $(REPAIR_DELAY_SWAP) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_UPPER) \
  $(GRT_TNS_END_PERCENT) $(GRT_REPAIR_PASSES) $(GRT_SLEW_MARGIN) $(GRT_CAP_MARGIN) $(ROUTE_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(ANTENNA_CELL) \
  $(FILL_CELLS) $(SPREAD_WINDOW) $(SPREAD_PADDING) $(DECAP_TARGET_PF) $(DECAP_CELLS)

REPAIR_INPUTS = $(SDC_FILE) flow/load_corners.tcl flow/extract.tcl flow/open_nets.tcl flow/post_route_repair.tcl flow/margins.tcl flow/wire_rc.tcl
REPAIR_SETTINGS = $(WIRE_CAP_SCALE) $(FLOW_MAX_SLEW) $(REPAIR_DONT_USE) $(REPAIR_DELAY_CELLS) $(REPAIR_DELAY_SWAP) $(ROUTE_MAX_SLEW) $(CTS_PIN_SLEW) $(CTS_SRAM_BUFFER) $(ECO_LOOP_RESERVE) $(ROUTE_REPAIR) $(ROUTE_SETUP_SEQUENCE) $(ROUTE_SETUP_SEQUENCE_AGAIN) \
  $(ROUTE_SETUP_PASSES) $(ROUTE_HOLD_TARGET) $(ROUTE_HOLD_CELL) $(ROUTE_HOLD_SETUP_RESERVE) $(ANTENNA_CELL) $(FILL_CELLS)

ECO_INPUTS = $(FLOW_DIR)/6_5_mend.odb $(SDC_FILE) flow/load_corners.tcl flow/extract.tcl flow/open_nets.tcl flow/margins.tcl flow/timing_eco.tcl flow/wire_rc.tcl
ECO_SETTINGS = $(WIRE_CAP_SCALE) $(ECO_LOOP_RESERVE) $(REPAIR_DONT_USE) $(REPAIR_DELAY_CELLS) $(REPAIR_DELAY_SWAP) $(ROUTE_SETUP_PASSES) $(ECO_SETUP_MARGIN) $(ECO_SETUP_TRIGGER) $(ECO_HOLD_TARGET) $(ECO_SRAM_SLEW_LIMIT) $(ECO_SLEW_FRACTION) $(ECO_SRAM_BUFFER) $(MACRO_HALO) \
  $(ECO_SKEW_BELOW) $(ECO_SKEW_CELL) $(ECO_SKEW_AHEAD) $(ECO_SKEW_HOLD) \
  $(ROUTE_HOLD_CELL) $(ROUTE_HOLD_SETUP_RESERVE) $(ANTENNA_CELL) $(FILL_CELLS)

FINISH_INPUTS = $(FLOW_DIR)/6_6_timing_eco.odb $(SDC_FILE) flow/load_corners.tcl flow/finish.tcl flow/timing_groups.tcl \
  flow/extract.tcl

$(FLOW_DIR)/5_cts.inputs: $(FLOW_DIR)/4_place.odb FORCE
	$(call checksum,$(CTS_INPUTS),$(CTS_SETTINGS))

$(FLOW_DIR)/6_route.inputs: $(FLOW_DIR)/5_cts.odb FORCE
	$(call checksum,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(FLOW_DIR)/6_3_repair.inputs: $(FLOW_DIR)/6_2_route.odb FORCE
	$(call checksum,$(FLOW_DIR)/6_2_route.odb $(REPAIR_INPUTS),$(REPAIR_SETTINGS))

$(FLOW_DIR)/6_4_repair.inputs: $(FLOW_DIR)/6_3_repair.odb FORCE
	$(call checksum,$(FLOW_DIR)/6_3_repair.odb $(REPAIR_INPUTS),$(REPAIR_SETTINGS))

$(FLOW_DIR)/6_5_mend.inputs: $(FLOW_DIR)/6_4_repair.odb FORCE
	$(call checksum,$(FLOW_DIR)/6_4_repair.odb $(SDC_FILE) flow/load_corners.tcl flow/extract.tcl flow/open_nets.tcl flow/mend_opens.tcl,$(ROUTE_REPAIR))

$(FLOW_DIR)/6_6_timing_eco.inputs: $(FLOW_DIR)/6_5_mend.odb FORCE
	$(call checksum,$(ECO_INPUTS),$(ECO_SETTINGS))

$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/6_6_timing_eco.odb FORCE
	$(call checksum,$(FINISH_INPUTS),$(FILL_CELLS))

# STAGES
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/5_cts.log

$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/6_route.inputs
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG_DIR)/6_route.log

# Two rounds of repair on the routed database. The second sees the extracted
# wires of the nets that the first one routed again, whose estimates had
# read 0.3 ns optimistic in build/s9.
$(FLOW_DIR)/6_3_repair.odb: $(FLOW_DIR)/6_3_repair.inputs
ifeq ($(ROUTE_REPAIR),1)
	REPAIR_FROM=6_2_route REPAIR_TO=6_3_repair REPAIR_SEQUENCE=$(ROUTE_SETUP_SEQUENCE) $(OPENROAD) flow/post_route_repair.tcl 2>&1 | tee $(LOG_DIR)/6_3_repair.log
else
	cp $(FLOW_DIR)/6_2_route.odb $@
endif

$(FLOW_DIR)/6_4_repair.odb: $(FLOW_DIR)/6_4_repair.inputs
ifeq ($(ROUTE_REPAIR),1)
	REPAIR_FROM=6_3_repair REPAIR_TO=6_4_repair REPAIR_SEQUENCE=$(ROUTE_SETUP_SEQUENCE_AGAIN) $(OPENROAD) flow/post_route_repair.tcl 2>&1 | tee $(LOG_DIR)/6_4_repair.log
else
	cp $(FLOW_DIR)/6_3_repair.odb $@
endif

# Nets that the repairs' routing left open are routed once more.
$(FLOW_DIR)/6_5_mend.odb: $(FLOW_DIR)/6_5_mend.inputs
ifeq ($(ROUTE_REPAIR),1)
	$(OPENROAD) flow/mend_opens.tcl 2>&1 | tee $(LOG_DIR)/6_5_mend.log
else
	cp $(FLOW_DIR)/6_4_repair.odb $@
endif

# The last hold and SRAM slew fixes come after every reroute of the repairs.
$(FLOW_DIR)/6_6_timing_eco.odb: $(FLOW_DIR)/6_6_timing_eco.inputs
	$(OPENROAD) flow/timing_eco.tcl 2>&1 | tee $(LOG_DIR)/6_6_timing_eco.log

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/def2gds.py
	$(PYTHON_EXE) flow/def2gds.py --def $(FLOW_DIR)/6_final.def --top $(DESIGN_TOP) --out $@ \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
	  2>&1 | tee $(LOG_DIR)/6_gds.log

# HAND-OFF VIEWS
# Each timing model is written in a session of its own, with only its corner
# loaded, so that no corner's clock-to-output leaks into another's view. The
# models read the functional constraints without the ports' driving cell.
# The ECO revision keeps the cell name of the base.
VIEW_MODES      = func shift
VIEW_SDC        = constraints/views/func.sdc
VIEW_ECO_DESIGN = $(DESIGN_TOP)
ECO_DIR        ?= build/eco

.PHONY: views-eco

# Views of the run folder $(1) for the cell $(2)
view_files = $(addprefix $(1)/views/$(2),.gds .lef .v \
  $(foreach c,$(VIEW_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(VIEW_MODES),_$(m).sdc))

define view_rules
$(1)/views/$(2).gds: $(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/$(2).lef: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.lef $$@

$(1)/views/$(2).v: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.v $$@

$(1)/views/$(2)_typ.spef: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.spef $$@

$(1)/views/$(2)_%.spef: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final_$$*.spef $$@

$(1)/views/$(2)_%.lib: $(1)/views/$(2)_%.spef $(1)/6_final.odb flow/timing_model.tcl $(VIEW_SDC) $(wildcard constraints/*.sdc)
	@mkdir -p $(1)/logs
	FLOW_DIR=$(1) VIEW_DIR=$(1)/views VIEW_DESIGN=$(2) VIEW_CORNER=$$* VIEW_SDC=$(VIEW_SDC) \
	  $$(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(1)/logs/6_view_$$*.log

$(1)/views/$(2)_%.sdc: $(1)/6_final.odb flow/timing_model.tcl flow/load_corners.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(1)/logs $$(@D)
	FLOW_DIR=$(1) VIEW_DIR=$(1)/views VIEW_DESIGN=$(2) VIEW_MODE=$$* \
	  $$(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(1)/logs/6_view_$$*.log
endef

$(eval $(call view_rules,$(FLOW_DIR),$(DESIGN_TOP)))
ifneq ($(abspath $(ECO_DIR)),$(abspath $(FLOW_DIR)))
$(eval $(call view_rules,$(ECO_DIR),$(VIEW_ECO_DESIGN)))
endif

views: $(call view_files,$(FLOW_DIR),$(DESIGN_TOP))
views-eco: $(call view_files,$(ECO_DIR),$(VIEW_ECO_DESIGN))

# COMMITTED VIEWS
# Sign-off compares the copies in views/ with every rebuild. Each Liberty copy
# opens with a comment that names its generator. The LEF is copied unchanged,
# because sign-off compares it byte for byte and a comment line fails it.
HANDOFF_LIBS = $(foreach c,$(VIEW_CORNERS),$(DESIGN_TOP)_$(c).lib)

# Views of the run folder $(1) into views/$(2), built by make $(3)
define handoff_copy
	@mkdir -p views/$(2)
	cp $(1)/views/$(DESIGN_TOP).lef views/$(2)/$(DESIGN_TOP).lef
	for lib in $(HANDOFF_LIBS); do \
	  { echo "/* Written by flow/timing_model.tcl (make $(3)) and copied by make handoff-views */"; \
	    cat $(1)/views/$$lib; } > views/$(2)/$$lib; \
	done
endef

.PHONY: handoff-views
handoff-views: $(addprefix $(FLOW_DIR)/views/,$(DESIGN_TOP).lef $(HANDOFF_LIBS)) \
  $(addprefix $(ECO_DIR)/views/,$(DESIGN_TOP).lef $(HANDOFF_LIBS))
	$(call handoff_copy,$(FLOW_DIR),base,views)
	$(call handoff_copy,$(ECO_DIR),eco,views-eco)

# The clock and port tables of doc/integration.rst, from each revision's
# Liberty views (tools/view_figures.py)
.PHONY: view-figures
view-figures: views views-eco
	$(PYTHON) tools/view_figures.py $(FLOW_DIR)/views $(DESIGN_TOP)
	$(PYTHON) tools/view_figures.py $(ECO_DIR)/views $(VIEW_ECO_DESIGN)

# OWN CHECKS
# check-skew reads the tree at placement estimates after the tree stage
# (SKEW_STAGE=5_cts) and with the extracted parasitics of each corner on the
# final database (the default).
SKEW_STAGE ?= 6_final
ifeq ($(SKEW_STAGE),6_final)
SKEW_SPEF_slow = $(VIEW_DIR)/$(DESIGN_TOP)_slow.spef
SKEW_SPEF_fast = $(VIEW_DIR)/$(DESIGN_TOP)_fast.spef
endif

check-skew:
	SKEW_DB=$(FLOW_DIR)/$(SKEW_STAGE).odb SKEW_SPEF=$(SKEW_SPEF_slow) SKEW_CORNER=slow \
	  SKEW_REPORT=$(REPORT_DIR)/$(SKEW_STAGE)_skew_slow.txt SKEW_CLOCK_LAYER=$(CTS_MIN_LAYER) \
	  $(OPENROAD) tools/report_skew.tcl 2>&1 | tail -8
	SKEW_DB=$(FLOW_DIR)/$(SKEW_STAGE).odb SKEW_SPEF=$(SKEW_SPEF_fast) SKEW_CORNER=fast \
	  SKEW_REPORT=$(REPORT_DIR)/$(SKEW_STAGE)_skew_fast.txt SKEW_CLOCK_LAYER=$(CTS_MIN_LAYER) \
	  $(OPENROAD) tools/report_skew.tcl 2>&1 | tail -8

SRAM_MODELS = $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

check-scan: $(FLOW_DIR)/6_final.odb
	$(PYTHON) tools/scan_shift_sim.py --netlist $(FLOW_DIR)/6_final.v --chains $(FLOW_DIR)/scan_chains.txt \
	  --liberty $(SC_LIB_TYP) --sram-models $(SRAM_MODELS) --build $(FLOW_DIR)/scan_sim --threads $(NUM_THREADS) \
	  2>&1 | tee $(REPORT_DIR)/scan_shift.txt

# Worst slew and slack on every SRAM input group, one corner a session, on the
# views' extracted parasitics
check-sram-inputs: views
	status=0; for corner in $(VIEW_CORNERS); do \
	  SRAM_CORNER=$$corner SRAM_DB=$(FLOW_DIR)/6_final.odb SRAM_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	  SRAM_REPORT=$(REPORT_DIR)/sram_inputs_$$corner.txt $(OPENROAD) tools/report_sram_inputs.tcl \
	  > $(LOG_DIR)/sram_inputs_$$corner.log 2>&1 || status=1; \
	  cat $(REPORT_DIR)/sram_inputs_$$corner.txt || status=1; \
	done; exit $$status

# The starting utilization is read at the floorplan, which the ECO revision
# shares with its base.
FLOORPLAN_DB ?= $(FLOW_DIR)/2_floorplan.odb
check-utilization: $(FLOW_DIR)/6_final.odb
	$(OPENROAD_PYTHON) tools/check_floorplan.py $(FLOW_DIR)/6_final.odb flow/config.mk --pending signoff/pending \
	  --floorplan-db $(FLOORPLAN_DB) --decap-cells "$(DECAP_CELLS)" 2>&1 | tee $(REPORT_DIR)/check_floorplan_final.txt

check-xprop: $(FLOW_DIR)/6_final.odb
	$(PYTHON) tools/xprop_sim.py --netlist $(FLOW_DIR)/6_final.v --liberty $(SC_LIB_TYP) \
	  --sram-models $(SRAM_MODELS) --build $(FLOW_DIR)/xprop_sim 2>&1 | tee $(REPORT_DIR)/xprop.txt

# Spare cells against flow/spares.txt. The base has no spare map, so every
# spare must still be as spares.tcl made it.
.PHONY: check-spares
check-spares: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(REPORT_DIR)
	$(OPENROAD_PYTHON) tools/spare_report.py $(FLOW_DIR)/6_final.odb $(SPARE_PLAN) \
	  2>&1 | tee $(REPORT_DIR)/spares.txt
