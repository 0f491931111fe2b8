# FUNCTIONAL ECO
# The ECO revision is a script on the base run's routed database. eco-rtl
# writes the patched RTL and its design file. Every step writes a database of
# its own, so a rerun starts at the first step whose inputs changed.
#
# The default method is metal-only: the patch is built from the base's spare
# cells and changes wires and vias only. The all-layer method of release 1.0
# adds, places and sizes new cells, so it needs base masks of its own. It
# stays as the fallback for a patch that the spares cannot carry, built by
# make eco-all-layer in ECO_ALL_DIR.
ECO_METHOD  ?= metal_only
ECO_ALL_DIR ?= build/eco_all
ECO_DIR     ?= build/eco
ECO_BASE    ?= $(FLOW_DIR)
ECO_DESIGN  ?= design_eco.json
# Runs repeat exactly only at a fixed thread count.
ECO_THREADS  = 4
# Fill within this distance (um) of a new cell's seed makes room for it.
ECO_FILL_WINDOW = 20
# Existing instances that may move or change size
ECO_MAX_DISTURBANCE = 400

ECO_LOG_DIR      = $(ECO_DIR)/logs
ECO_REPORT_DIR   = $(ECO_DIR)/reports
OPENROAD_ECO     = openroad -no_init -exit -threads $(ECO_THREADS)
ECO_DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
# The base flow's scripts run on the ECO folder as their flow folder.
ECO_AS_FLOW      = FLOW_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_DIR)/views
ECO_SCRIPTS      = flow/eco/eco_netlist.py

export ECO_FILL_WINDOW

.PHONY: eco eco-synth eco-all-layer check-eco-disturbance check-eco-scan check-eco-latency signoff-eco release

eco: $(ECO_DIR)/6_final.gds
eco-synth: $(ECO_DIR)/1_synth.v

eco-all-layer:
	$(MAKE) eco ECO_METHOD=all_layer ECO_DIR=$(ECO_ALL_DIR)

define eco_checksum
	@mkdir -p $(dir $@) $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ifeq ($(ECO_METHOD),metal_only)
# METAL-ONLY ECO
# Synthesis maps onto the spare kinds alone: every Liberty cell that is not a
# logic spare of the plan, or the plain twin of its scan flop, is dont_use.
# Clock gates stay usable, since the RTL instantiates them. Delay cells and
# diodes are spares for timing and antennas, not for logic.
ECO_LIB_CELLS    := $(shell sed -n 's/^ *cell *[(] *"\?\([A-Za-z0-9_]*\)"\? *[)].*/\1/p' $(SC_LIB_SLOW))
ECO_CLOCK_GATES  := $(shell awk '$$1 == "cell" { cell = $$2 } /clock_gating_integrated_cell/ { print cell }' \
                      $(SC_LIB_SLOW) | tr -d '()"')
ECO_SPARE_LOGIC  := $(shell awk '$$1 == "spare" && $$3 != "delay" && $$3 != "diode" { print $$4 }' $(SPARE_PLAN) | sort -u)
ECO_SYNTH_CELLS  := $(sort $(patsubst sg13g2_sdf%,sg13g2_df%,$(ECO_SPARE_LOGIC)) $(ECO_CLOCK_GATES))
ECO_DONT_USE     := $(filter-out $(ECO_SYNTH_CELLS),$(ECO_LIB_CELLS))
# Longest wire (um) from a driver of the patch to its loads before a spare
# buffer takes them. A spare buf_4 drives 750 um of the estimated wire
# (0.13 pF) well within the flow's slew limit at the slow corner, and the
# span reaches every other column of the sprinkle (340 um apart).
ECO_BUFFER_SPAN    = 750
# The kit's Liberty fanout limit, which sign-off's electrical check holds
# every net to; the patch's nets over it hand loads to spare buffers.
ECO_MAX_FANOUT     = 8
ECO_SPARE_SETTINGS = $(ECO_BUFFER_SPAN) $(ECO_MAX_FANOUT) $(ECO_HOLD_TARGET) $(ROUTE_HOLD_SETUP_RESERVE) $(ECO_LOOP_RESERVE) $(CTS_MIN_LAYER)
# Last detailed-route iteration of each round of the ECO route (64 is the
# router's own), and the most rounds (flow/eco/spare_route.py). Rounds of
# iterations 0 to 2 with the nets in markers ripped up between them did not
# converge in build/b11a (97, then 144 markers); one full route did, once
# the fanout split took local groups.
ECO_ROUTE_END_ITER = 64
ECO_ROUTE_ROUNDS   = 1
export ECO_BUFFER_SPAN ECO_MAX_FANOUT ECO_THREADS ECO_ROUTE_END_ITER ECO_ROUTE_ROUNDS

# INPUT CHECKSUMS
$(ECO_DIR)/1_synth.inputs: FORCE | eco-rtl
	@test -f $(ECO_DESIGN) || { echo "$(ECO_DESIGN) is missing"; exit 1; }
	$(call eco_checksum,$(ECO_DESIGN) $(ECO_DESIGN_FILES) flow/synth.tcl flow/abc.script $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW),$(SYNTH_SETTINGS) $(ECO_DONT_USE))

# The base's routed database is built first when the base is this checkout's.
$(ECO_DIR)/2_cones.inputs: $(ECO_DIR)/1_synth.v FORCE | $(ECO_BASE)/6_final.odb
	$(call eco_checksum,$(ECO_BASE)/6_final.odb $(ECO_DIR)/1_synth.v flow/eco/cones.py $(ECO_SCRIPTS) $(SC_LIB_SLOW),$(TIEHI_CELL) $(TIELO_CELL) $(TIE_SHARE_FANOUT))

$(ECO_DIR)/3_spares.inputs: $(ECO_DIR)/2_cones.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/2_cones.odb $(ECO_DIR)/eco_changes.txt flow/eco/spares.py $(ECO_SCRIPTS),$(CTS_MAX_FANOUT) $(CTS_BUFFER_PATTERN))

$(ECO_DIR)/4_timing.inputs: $(ECO_DIR)/3_spares.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/3_spares.odb $(ECO_DIR)/3_spare_map.txt flow/eco/spare_timing.tcl $(SDC_FILE) flow/load_corners.tcl flow/wire_rc.tcl $(RC_SCRIPT),$(WIRE_CAP_SCALE) $(ECO_SPARE_SETTINGS))

$(ECO_DIR)/5_route.inputs: $(ECO_DIR)/4_timing.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/4_timing.odb $(ECO_DIR)/4_spare_map.txt $(ECO_BASE)/6_final.odb flow/eco/spare_route.py $(ECO_SCRIPTS),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CTS_MIN_LAYER) $(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_UPPER) $(ECO_THREADS) $(ECO_ROUTE_END_ITER) $(ECO_ROUTE_ROUNDS))

$(ECO_DIR)/6_final.inputs: $(ECO_DIR)/5_route.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/5_route.odb $(filter-out $(FLOW_DIR)/%,$(FINISH_INPUTS)),$(FILL_CELLS))

# SYNTHESIS
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.inputs
	DESIGN_FILES="$(ECO_DESIGN_FILES)" DONT_USE_CELLS="$(ECO_DONT_USE)" OUT_DIR=$(ECO_DIR) ABC_SCRIPT=flow/abc.script \
	  yosys -q -l $(ECO_LOG_DIR)/1_synth.log -c flow/synth.tcl

# LOGIC PATCH
# As in the all-layer method, but the dead gates stay in place with their
# inputs tied and their outputs open, as new spares.
$(ECO_DIR)/2_cones.odb: $(ECO_DIR)/2_cones.inputs
	$(OPENROAD_PYTHON) flow/eco/cones.py $(ECO_BASE)/6_final.odb $(ECO_DIR)/1_synth.v $@ \
	  $(ECO_DIR)/eco_changes.txt --keep-dead 2>&1 | tee $(ECO_LOG_DIR)/2_cones.log

# SPARE ASSIGNMENT
# Each step that takes spares writes the spare map so far: 3_ and 4_spare_map.txt,
# then spare_map.txt with the diodes of the routing step.
$(ECO_DIR)/3_spares.odb: $(ECO_DIR)/3_spares.inputs
	$(OPENROAD_PYTHON) flow/eco/spares.py $(ECO_DIR)/2_cones.odb $(ECO_DIR)/eco_changes.txt $@ \
	  $(ECO_DIR)/3_spare_map.txt $(ECO_REPORT_DIR)/3_spares.txt 2>&1 | tee $(ECO_LOG_DIR)/3_spares.log

# TIMING WITH SPARES
$(ECO_DIR)/4_timing.odb: $(ECO_DIR)/4_timing.inputs
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/eco/spare_timing.tcl 2>&1 | tee $(ECO_LOG_DIR)/4_timing.log

# ROUTING
# In the database: the changed nets lose their wires and are routed again
# among the base's, which the detailed router may move; no cell moves.
$(ECO_DIR)/5_route.odb: $(ECO_DIR)/5_route.inputs
	$(OPENROAD_PYTHON) flow/eco/spare_route.py $(ECO_BASE)/6_final.odb $(ECO_DIR)/4_timing.odb $@ $(ECO_DIR) \
	  2>&1 | tee $(ECO_LOG_DIR)/5_route.log

# FINISH
# finish.tcl reads the last stage of the base flow by name.
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.inputs
	cp -p $(ECO_DIR)/5_route.odb $(ECO_DIR)/6_6_timing_eco.odb
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/finish.tcl 2>&1 | tee $(ECO_LOG_DIR)/6_final.log

# SCAN CHAINS
# The chains are those of the base, whose spare flops take the new registers
# in place.
eco: $(ECO_DIR)/scan_chains.txt

# The base's placement writes its chains beside its databases.
$(ECO_DIR)/scan_chains.txt: $(ECO_BASE)/6_final.odb
	@mkdir -p $(@D)
	cp -p $(ECO_BASE)/scan_chains.txt $@

else
# ALL-LAYER ECO
# INPUT CHECKSUMS
$(ECO_DIR)/1_synth.inputs: FORCE | eco-rtl
	@test -f $(ECO_DESIGN) || { echo "$(ECO_DESIGN) is missing"; exit 1; }
	$(call eco_checksum,$(ECO_DESIGN) $(ECO_DESIGN_FILES) flow/synth.tcl flow/abc.script $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW),$(SYNTH_SETTINGS))

# The base's routed database is built first when the base is this checkout's.
$(ECO_DIR)/1_cones.inputs: $(ECO_DIR)/1_synth.v FORCE | $(ECO_BASE)/6_final.odb
	$(call eco_checksum,$(ECO_BASE)/6_final.odb $(ECO_DIR)/1_synth.v flow/eco/cones.py $(ECO_SCRIPTS) $(SC_LIB_SLOW),$(TIEHI_CELL) $(TIELO_CELL))

$(ECO_DIR)/2_scan.inputs: $(ECO_DIR)/1_cones.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/1_cones.odb $(ECO_BASE)/scan_chains.txt flow/eco/scan.py $(ECO_SCRIPTS),$(SCAN_CORE_CHAINS) $(SCAN_EXCLUDE) $(CTS_MAX_FANOUT) $(CTS_BUFFER_PATTERN))

$(ECO_DIR)/3_place.inputs: $(ECO_DIR)/2_scan.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/2_scan.odb flow/eco/place.tcl flow/eco/fill.tcl,$(ECO_FILL_WINDOW) $(FILL_CELLS))

$(ECO_DIR)/4_clock.inputs: $(ECO_DIR)/3_place.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/3_place.odb flow/eco/clock.py $(ECO_SCRIPTS),$(CTS_MAX_FANOUT) $(CTS_BUFFER_PATTERN))

$(ECO_DIR)/4_size.inputs: $(ECO_DIR)/4_clock.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/4_clock.odb flow/eco/size.tcl flow/eco/fill.tcl $(SDC_FILE) flow/load_corners.tcl flow/margins.tcl flow/wire_rc.tcl,$(REPAIR_SETTINGS) $(ECO_FILL_WINDOW))

$(ECO_DIR)/5_route.inputs: $(ECO_DIR)/4_size.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/4_size.odb $(ECO_BASE)/6_final.odb flow/eco/touched.py flow/eco/route.tcl \
	  $(SDC_FILE) flow/load_corners.tcl flow/extract.tcl flow/open_nets.tcl,$(ROUTE_SETTINGS))

$(ECO_DIR)/6_4_repair.inputs: $(ECO_DIR)/5_route.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/5_route.odb $(REPAIR_INPUTS),$(REPAIR_SETTINGS) lock_unchanged)

$(ECO_DIR)/6_5_mend.inputs: $(ECO_DIR)/6_4_repair.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/6_4_repair.odb $(SDC_FILE) flow/load_corners.tcl flow/extract.tcl flow/open_nets.tcl flow/mend_opens.tcl,$(ROUTE_REPAIR))

$(ECO_DIR)/6_6_timing_eco.inputs: $(ECO_DIR)/6_5_mend.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/6_5_mend.odb $(filter-out $(FLOW_DIR)/%,$(ECO_INPUTS)),$(ECO_SETTINGS))

$(ECO_DIR)/6_final.inputs: $(ECO_DIR)/6_6_timing_eco.odb FORCE
	$(call eco_checksum,$(ECO_DIR)/6_6_timing_eco.odb $(filter-out $(FLOW_DIR)/%,$(FINISH_INPUTS)),$(FILL_CELLS))

# SYNTHESIS
# The base flow's synthesis, with its settings, on the patched sources
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.inputs
	DESIGN_FILES="$(ECO_DESIGN_FILES)" OUT_DIR=$(ECO_DIR) ABC_SCRIPT=flow/abc.script \
	  yosys -q -l $(ECO_LOG_DIR)/1_synth.log -c flow/synth.tcl

# LOGIC PATCH
# Changed registers get the fan-in cones of the new netlist, and the old
# cones' dead gates go.
$(ECO_DIR)/1_cones.odb: $(ECO_DIR)/1_cones.inputs
	$(OPENROAD_PYTHON) flow/eco/cones.py $(ECO_BASE)/6_final.odb $(ECO_DIR)/1_synth.v $@ \
	  $(ECO_DIR)/eco_changes.txt 2>&1 | tee $(ECO_LOG_DIR)/1_cones.log

# SCAN
$(ECO_DIR)/2_scan.odb: $(ECO_DIR)/2_scan.inputs
	$(OPENROAD_PYTHON) flow/eco/scan.py $(ECO_DIR)/1_cones.odb $(ECO_BASE)/scan_chains.txt \
	  $(ECO_DIR)/eco_changes.txt $@ $(ECO_DIR)/scan_chains.txt 2>&1 | tee $(ECO_LOG_DIR)/2_scan.log

# PLACEMENT
$(ECO_DIR)/3_place.odb: $(ECO_DIR)/3_place.inputs
	ECO_DIR=$(ECO_DIR) $(OPENROAD_ECO) flow/eco/place.tcl 2>&1 | tee $(ECO_LOG_DIR)/3_place.log

# CLOCK LEAVES
$(ECO_DIR)/4_clock.odb: $(ECO_DIR)/4_clock.inputs
	$(OPENROAD_PYTHON) flow/eco/clock.py $(ECO_DIR)/3_place.odb $(ECO_DIR)/eco_changes.txt $@ \
	  $(ECO_REPORT_DIR)/4_clock.txt 2>&1 | tee $(ECO_LOG_DIR)/4_clock.log

# SIZING OF THE NEW LOGIC
$(ECO_DIR)/4_size.odb: $(ECO_DIR)/4_size.inputs
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/eco/size.tcl 2>&1 | tee $(ECO_LOG_DIR)/4_size.log

# ROUTING
$(ECO_DIR)/5_route.odb: $(ECO_DIR)/5_route.inputs
	$(OPENROAD_PYTHON) flow/eco/touched.py $(ECO_BASE)/6_final.odb $(ECO_DIR)/4_size.odb \
	  $(ECO_DIR)/eco_changes.txt $(ECO_DIR)/5_1_touched.odb 2>&1 | tee $(ECO_LOG_DIR)/5_1_touched.log
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/eco/route.tcl 2>&1 | tee $(ECO_LOG_DIR)/5_route.log

# REPAIR, OPEN NETS, TIMING FIXES AND FINISH
# The base flow's own stages, on the ECO folder
$(ECO_DIR)/6_4_repair.odb: $(ECO_DIR)/6_4_repair.inputs
	$(ECO_AS_FLOW) REPAIR_FROM=5_route REPAIR_TO=6_4_repair REPAIR_SEQUENCE=$(ROUTE_SETUP_SEQUENCE) REPAIR_LOCK_UNCHANGED=1 \
	  $(OPENROAD_ECO) flow/post_route_repair.tcl 2>&1 | tee $(ECO_LOG_DIR)/6_4_repair.log

$(ECO_DIR)/6_5_mend.odb: $(ECO_DIR)/6_5_mend.inputs
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/mend_opens.tcl 2>&1 | tee $(ECO_LOG_DIR)/6_5_mend.log

$(ECO_DIR)/6_6_timing_eco.odb: $(ECO_DIR)/6_6_timing_eco.inputs
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/timing_eco.tcl 2>&1 | tee $(ECO_LOG_DIR)/6_6_timing_eco.log

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.inputs
	$(ECO_AS_FLOW) $(OPENROAD_ECO) flow/finish.tcl 2>&1 | tee $(ECO_LOG_DIR)/6_final.log

endif

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/def2gds.py
	$(PYTHON_EXE) flow/def2gds.py --def $(ECO_DIR)/6_final.def --top $(DESIGN_TOP) --out $@ \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds) \
	  2>&1 | tee $(ECO_LOG_DIR)/6_gds.log

# OWN CHECKS
# The checks judge the databases as they are and build nothing.
check-eco-disturbance:
	$(OPENROAD_PYTHON) tools/eco_disturbance.py $(ECO_BASE)/6_final.odb $(ECO_DIR)/6_final.odb \
	  --changes $(ECO_DIR)/eco_changes.txt --max $(ECO_MAX_DISTURBANCE) \
	  2>&1 | tee $(ECO_REPORT_DIR)/disturbance.txt

check-eco-scan:
	$(PYTHON) tools/scan_shift_sim.py --netlist $(ECO_DIR)/6_final.v --chains $(ECO_DIR)/scan_chains.txt \
	  --liberty $(SC_LIB_TYP) --sram-models $(SRAM_MODELS) --build $(ECO_DIR)/scan_sim --threads $(ECO_THREADS) \
	  2>&1 | tee $(ECO_REPORT_DIR)/scan_shift.txt

check-eco-latency: eco-rtl
	LATENCY_DESIGN=$(ECO_DESIGN) LATENCY_BUILD=$(ECO_DIR)/check_latency tests/check_latency/run.sh

# A metal-only ECO writes spare_map.txt, and its spares are counted against
# the plan with the map's use and free lines.
.PHONY: check-eco-spares check-eco-base-layers
check-eco-spares:
	@mkdir -p $(ECO_REPORT_DIR)
	$(OPENROAD_PYTHON) tools/spare_report.py $(ECO_DIR)/6_final.odb $(SPARE_PLAN) --map $(ECO_DIR)/spare_map.txt \
	  2>&1 | tee $(ECO_REPORT_DIR)/spares.txt

# Every layer below Metal1 of the ECO layout equals the base's.
check-eco-base-layers:
	@mkdir -p $(ECO_REPORT_DIR)
	$(PYTHON_EXE) tools/base_layers.py $(ECO_BASE)/6_final.gds $(ECO_DIR)/6_final.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map --names $(PLATFORM_DIR)/sg13g2.lyp 2>&1 | tee $(ECO_REPORT_DIR)/base_layers.txt

# SIGN-OFF OF THE ECO REVISION
# The ECO from the base run's routed database, its views, the sign-off command
# and the own checks. The base flow's checks judge the ECO folder as their
# flow folder; -o keeps make from building the base flow's stages there.
ECO_AS_CHECKED = $(ECO_AS_FLOW) FLOORPLAN_DB=$(ECO_BASE)/2_floorplan.odb -o $(ECO_DIR)/6_final.odb
ECO_OWN_CHECKS = check-eco-disturbance check-eco-scan check-eco-latency
ifeq ($(ECO_METHOD),metal_only)
ECO_OWN_CHECKS += check-eco-spares check-eco-base-layers
endif

$(ECO_REPORT_DIR)/6_final.png: $(ECO_DIR)/6_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(ECO_DIR)/6_final.def $@ $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

signoff-eco: eco views-eco $(ECO_REPORT_DIR)/6_final.png
	status=0; signoff run signoff/occlusion_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(ECO_OWN_CHECKS) || status=1; \
	$(MAKE) -k $(ECO_AS_CHECKED) check-skew check-xprop check-utilization check-sram-inputs || status=1; \
	exit $$status

# RELEASE
# The release bars on both revisions as built; nothing may stand open.
release:
	status=0; signoff run signoff/occlusion.toml --release || status=1; \
	signoff run signoff/occlusion_eco.toml --release || status=1; exit $$status
