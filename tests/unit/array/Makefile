HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO    := $(abspath $(HERE)/../../..)
BUILD   ?= $(REPO)/build/unit/array
RTL_DIR ?= $(REPO)/rtl
THREADS ?= 3
COLUMNS := 2 3 4

CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LIBRARY := -v $(CELLS)/sg13g2_udp.v -v $(CELLS)/sg13g2_stdcell.v
RTL     := $(addprefix $(RTL_DIR)/,clock_gate.sv vector_projector.sv cand_window.sv \
             rank_select.sv proj_rank.sv)

.PHONY: all lint test $(addprefix lint-,$(COLUMNS)) $(addprefix test-,$(COLUMNS))

all: lint test

lint: $(addprefix lint-,$(COLUMNS))

test: $(addprefix test-,$(COLUMNS))

# LINT
# The window's phase check qualifies its assertion with rst_n, which Verilator counts as a
# synchronous use of the asynchronous reset. The check is not synthesized, so that rule is off.
$(addprefix lint-,$(COLUMNS)): lint-%:
	verilator --lint-only -Wall -Wno-SYNCASYNCNET $(HERE)/lint.vlt --top-module cand_window -GCAND_COLS=$* $(RTL) $(LIBRARY)
	verilator --lint-only -Wall $(HERE)/lint.vlt --top-module proj_rank -GCAND_COLS=$* $(RTL) $(LIBRARY)

# RANDOM TEST AGAINST THE MODEL
$(addprefix test-,$(COLUMNS)): test-%:
	mkdir -p $(BUILD)/cc$*
	python3 $(HERE)/array_stimulus.py --cand-cols $* --out $(BUILD)/cc$*
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(HERE)/lint.vlt \
	  --top-module array_tb -GCAND_COLS=$* --Mdir $(BUILD)/cc$*/obj -o array_tb \
	  $(RTL) $(HERE)/array_tb.sv $(LIBRARY)
	$(BUILD)/cc$*/obj/array_tb +stimulus=$(BUILD)/cc$*/stimulus.hex +expected=$(BUILD)/cc$*/expected.hex
