ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ROOT)/build/formal
YOSYS ?= yosys
SBY ?= sby
SBY_JOBS ?= 2
PROVE_TIMEOUT ?= 900
LOOP_SOURCES ?= $(ROOT)/rtl/shift_gain_step.sv $(ROOT)/rtl/tracker_loop.sv

.PHONY: prove-loop prove-preloading prove-head-fifo
.DELETE_ON_ERROR:

# A time-out or an unproven bit fails the target.
prove-loop:
	mkdir -p $(BUILD)
	cd $(ROOT) && LOOP_SOURCES="$(LOOP_SOURCES)" timeout $(PROVE_TIMEOUT) $(YOSYS) -q -l $(BUILD)/prove_loop.log -c formal/prove_loop.tcl
	grep -q "Equivalence successfully proven" $(BUILD)/prove_loop.log

# MUTANTS

# Each mutant is cut from the frozen RTL, and the diff count stops a silent miss.
$(BUILD)/issue_ctrl_preloading.sv: $(ROOT)/rtl/issue_ctrl.sv
	mkdir -p $(BUILD)
	sed -e '/^module issue_ctrl/s/issue_ctrl/issue_ctrl_mutant/' -e '0,/^ *preloading <= 1.b0;$$/{//d}' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 2

$(BUILD)/issue_ctrl_frame_active.sv: $(ROOT)/rtl/issue_ctrl.sv
	mkdir -p $(BUILD)
	sed -e '/^module issue_ctrl/s/issue_ctrl/issue_ctrl_mutant/' -e '0,/^ *frame_active <= 1.b0;$$/{//d}' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 2

$(BUILD)/head_fifo_stored.sv: $(ROOT)/rtl/head_fifo.sv
	mkdir -p $(BUILD)
	sed -e '0,/^ *stored <= .0;$$/{//d}' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 1

$(BUILD)/head_fifo_take.sv: $(ROOT)/rtl/head_fifo.sv
	mkdir -p $(BUILD)
	sed -e 's/^\( *assign take_push = push\) && !take_from_push;$$/\1;/' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" = 1

# PRELOADING RESET

# The tasks named issue_column, issue_bad and band_free must fail, and sby returns an
# error if any task ends otherwise than its sby file expects.
prove-preloading: $(BUILD)/issue_ctrl_preloading.sv $(BUILD)/issue_ctrl_frame_active.sv
	cd $(ROOT)/formal && FORMAL_BUILD=$(BUILD) timeout $(PROVE_TIMEOUT) $(SBY) -f -j $(SBY_JOBS) --prefix $(BUILD)/preloading preloading.sby > $(BUILD)/preloading.log
	test -f $(BUILD)/preloading_issue_mutant/PASS
	test -f $(BUILD)/preloading_band_column/PASS
	test -f $(BUILD)/preloading_issue_column/FAIL
	test -f $(BUILD)/preloading_issue_bad/FAIL
	test -f $(BUILD)/preloading_band_free/FAIL
	grep "DONE" $(BUILD)/preloading.log

# HEAD QUEUE BRANCHES

prove-head-fifo: $(BUILD)/head_fifo_stored.sv $(BUILD)/head_fifo_take.sv
	cd $(ROOT)/formal && FORMAL_BUILD=$(BUILD) timeout $(PROVE_TIMEOUT) $(SBY) -f -j $(SBY_JOBS) --prefix $(BUILD)/head_fifo head_fifo.sby > $(BUILD)/head_fifo.log
	test -f $(BUILD)/head_fifo_prefetch/PASS
	test -f $(BUILD)/head_fifo_drain/PASS
	test -f $(BUILD)/head_fifo_queue/PASS
	test -f $(BUILD)/head_fifo_reach/PASS
	test -f $(BUILD)/head_fifo_stored_bad/FAIL
	test -f $(BUILD)/head_fifo_take_bad/FAIL
	grep "DONE" $(BUILD)/head_fifo.log
