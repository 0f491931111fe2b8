SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR    ?= build/flow
SDC_FILE    ?= constraints/func.sdc
# Runs repeat exactly only at a fixed thread count; build/s7 and build/s8 were made at 7.
NUM_THREADS := 7
PYTHON      ?= python3
PYTHON_EXE  ?= python3

DESIGN_TOP   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := signoff

include flow/config.mk
include flow/backend.mk
include flow/eco.mk

OPENROAD        = openroad -no_init -exit -threads $(NUM_THREADS)
OPENROAD_PYTHON = openroad -no_init -exit -python
FLOW_SCRIPTS    = flow
REPORT_DIR      = $(FLOW_DIR)/reports
LOG_DIR         = $(FLOW_DIR)/logs

export FLOW_DIR FLOW_SCRIPTS SDC_FILE DESIGN_TOP DESIGN_FILES
export TECH_LEF SC_LEF SC_LIB_SLOW MACROS MACRO_LEFS MACRO_LIBS_SLOW RC_SCRIPT WIRE_CAP_SCALE DONT_USE_CELLS
export ABC_CLOCK_PS ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL CAND_COLS
export SITE CORE_ASPECT CORE_UTIL DIE_AREA CORE_AREA CORE_MARGIN_X CORE_MARGIN_Y
export MACRO_SPACING PIN_GAP_WIDTH MACRO_HALO PIN_LAYER_NS PIN_LAYER_EW SCAN_EXCLUDE
export PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_TM1_WIDTH PDN_TM1_PITCH
export SPARE_PLAN READ_CAPTURE_FLOPS PULL_FLOPS PULL_FLOP_COUNT PULL_SLACK_FLOPS PULL_SLACK SRAM_BUFFERED_PINS SRAM_INPUT_BUFFER SRAM_INPUT_BUFFERS PLACE_TIMING_DRIVEN FLOW_MAX_SLEW ECO_LOOP_RESERVE REPAIR_DONT_USE REPAIR_DELAY_CELLS REPAIR_DELAY_SWAP REG_COLUMNS REG_COLUMN_PITCH PORT_BUFFER_PATTERN PORT_BUFFER_CELL PLACE_DENSITY ARRAY_PADDING ARRAY_PATTERNS DENSE_MASTERS SCAN_STITCH_TCL SETUP_REPAIR_SEQUENCE SETUP_REPAIR_FINISH TIE_SHARE_SPAN TIE_SHARE_FANOUT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER

.PHONY: synth floorplan pdn place place-reports ci-flow check-setup check-floorplan clean-flow FORCE \
  ci ci-stages ci-signoff ci-model ci-loop ci-early

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb place-reports

# INPUT CHECKSUMS
# Each stage depends on a file of checksums of its inputs and settings. The file
# is rewritten only when its content changes, so a stage reruns when an input's
# content changes and never for a date alone.
define checksum
	@mkdir -p $(dir $@) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The functional SDC sources its neighbours, so all of them count.
SDC_FILES = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

SYNTH_INPUTS = design.json $(DESIGN_FILES) flow/synth.tcl flow/abc.script $(SC_LIB_SLOW) $(MACRO_LIBS_SLOW)
SYNTH_SETTINGS = $(DESIGN_FILES) $(CAND_COLS) $(ABC_CLOCK_PS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF) \
  $(TIEHI_CELL) $(TIELO_CELL) $(DONT_USE_CELLS)

FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(SDC_FILES) flow/load.tcl flow/floorplan.tcl \
  flow/place_macros.py flow/place_pins.py flow/scan_swap.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
FLOORPLAN_SETTINGS = $(SITE) $(CORE_ASPECT) $(CORE_UTIL) $(DIE_AREA) $(CORE_AREA) \
  $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(MACRO_SPACING) $(PIN_GAP_WIDTH) $(MACRO_HALO) \
  $(PIN_LAYER_NS) $(PIN_LAYER_EW) $(SCAN_EXCLUDE)

PDN_INPUTS = $(FLOW_DIR)/2_floorplan.odb flow/load.tcl flow/pdn.tcl
PDN_SETTINGS = $(MACROS) $(MACRO_HALO) $(PDN_RAIL_WIDTH) $(PDN_M5_WIDTH) $(PDN_M5_PITCH) \
  $(PDN_TM1_WIDTH) $(PDN_TM1_PITCH)

PLACE_INPUTS = $(FLOW_DIR)/3_pdn.odb $(SDC_FILES) flow/load.tcl flow/place.tcl flow/unchain.tcl flow/timing_groups.tcl flow/margins.tcl \
  $(RC_SCRIPT) flow/wire_rc.tcl $(SCAN_STITCH_TCL) flow/share_ties.tcl flow/spares.tcl $(SPARE_PLAN)
PLACE_SETTINGS = $(TIE_SHARE_SPAN) $(TIE_SHARE_FANOUT) $(WIRE_CAP_SCALE) $(READ_CAPTURE_FLOPS) $(PULL_FLOPS) $(PULL_FLOP_COUNT) $(PULL_SLACK_FLOPS) $(PULL_SLACK) $(SRAM_BUFFERED_PINS) $(SRAM_INPUT_BUFFER) $(SRAM_INPUT_BUFFERS) $(PLACE_TIMING_DRIVEN) $(FLOW_MAX_SLEW) $(ECO_LOOP_RESERVE) $(REPAIR_DONT_USE) $(REPAIR_DELAY_CELLS) $(REPAIR_DELAY_SWAP) $(REG_COLUMNS) $(REG_COLUMN_PITCH) $(PORT_BUFFER_PATTERN) $(PORT_BUFFER_CELL) $(PLACE_DENSITY) $(SETUP_REPAIR_SEQUENCE) $(SETUP_REPAIR_FINISH) $(ARRAY_PADDING) $(ARRAY_PATTERNS) $(DENSE_MASTERS) $(DONT_USE_CELLS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_M2) $(GRT_ADJUST_M3) $(GRT_ADJUST_UPPER)

$(FLOW_DIR)/1_synth.inputs: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(FLOW_DIR)/2_floorplan.inputs: $(FLOW_DIR)/1_synth.v FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call checksum,$(PDN_INPUTS),$(PDN_SETTINGS))

$(FLOW_DIR)/4_place.inputs: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call checksum,$(PLACE_INPUTS),$(PLACE_SETTINGS))

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	OUT_DIR=$(FLOW_DIR) ABC_SCRIPT=flow/abc.script yosys -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log
	$(OPENROAD_PYTHON) flow/place_macros.py $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/2_2_macros.odb \
	  2>&1 | tee $(LOG_DIR)/2_2_macros.log
	$(OPENROAD_PYTHON) flow/place_pins.py $(FLOW_DIR)/2_2_macros.odb $(FLOW_DIR)/2_3_pins.odb \
	  2>&1 | tee $(LOG_DIR)/2_3_pins.log
	$(OPENROAD_PYTHON) flow/scan_swap.py $(FLOW_DIR)/2_3_pins.odb $@ 2>&1 | tee $(LOG_DIR)/2_4_scan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/3_pdn.log

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/4_place.log

place-reports: $(REPORT_DIR)/4_place_congestion.txt $(REPORT_DIR)/4_place.png

$(REPORT_DIR)/4_place_congestion.txt: $(FLOW_DIR)/4_place.odb flow/congestion.tcl
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOG_DIR)/4_congestion.log
	sed -n '/Final congestion report/,/^Total/p' $(LOG_DIR)/4_congestion.log > $@
	grep -E 'GRT-0018|GRT-0115|GRT-0116|GRT-0211' $(LOG_DIR)/4_congestion.log >> $@ || true

$(REPORT_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/4_place.def $@ $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# CHECKS
check-setup: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) flow/check_setup.tcl 2>&1 | tee $(LOG_DIR)/check_setup.log
	@if grep -E '^\[(WARNING|ERROR) STA|^Warning: There (is|are)' $(LOG_DIR)/check_setup.log; then \
	  echo "check-setup: the constraints raised the messages above"; exit 1; fi

check-floorplan: $(FLOW_DIR)/4_place.odb
	$(OPENROAD_PYTHON) tools/check_floorplan.py $(FLOW_DIR)/4_place.odb flow/config.mk --pending signoff/pending \
	  --floorplan-db $(FLOW_DIR)/2_floorplan.odb 2>&1 | tee $(REPORT_DIR)/check_floorplan.txt

ci-flow: place check-setup check-floorplan

# SIGN-OFF
# The whole build from a clean checkout to GDS and views, then the sign-off
# command and the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff signoff-base check-latency
# The sign-off command and every own check run even when one of them fails.
OWN_CHECKS = check-skew check-scan check-xprop check-utilization check-latency check-sram-inputs check-spares
# --record for the release run, which writes runs/signoff.csv
SIGNOFF_ARGS ?=

# Both revisions: the base, then the ECO revision from its routed database.
signoff:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-eco || status=1; exit $$status

signoff-base: finish views $(REPORT_DIR)/6_final.png
	status=0; signoff run signoff/occlusion.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; exit $$status

check-latency:
	tests/check_latency/run.sh

$(REPORT_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/layout_image.py
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_DIR)/6_final.def $@ $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# CI
# .ci/run asks for this list and runs each stage alone, so one failure hides no other.
CI_STAGES = ci-signoff ci-model ci-loop ci-flow ci-early
ci: $(CI_STAGES)
ci-stages:
	@echo $(CI_STAGES)

ci-signoff:
	signoff run signoff/occlusion.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_view_figures.py tests/test_spare_report.py tests/test_base_layers.py

ci-loop:
	$(MAKE) -C formal prove-loop

ci-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/occlusion.toml --early $<

clean-flow:
	rm -rf $(FLOW_DIR)
include flow/eco_flow.mk
