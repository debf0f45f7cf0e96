# RESET CROSSING CHECK
# Each reset synchronizer's output is traced through logic to the flops, clock-gate latches and macros it reaches, and the
# check fails on any of another clock domain, since the synchronizer asserts its output asynchronously to that domain.
# The tiles are read as black boxes, since their reset comes from a clk register of the run control.
RDC_DIR := build/rdc
rdc_design = $(shell python3 -c "import json; print(' '.join($(1) for item in json.load(open('design.json'))['$(2)']))")
RDC_FILES := $(call rdc_design,item,files)
RDC_CLOCKS := $(call rdc_design,item['port'],clocks)
RDC_CASE := tests/cases/reset_crossing_unsynchronized.sv
RDC_CASE_FILES := rtl/common/nbe_reset_sync.sv rtl/common/nbe_clock_gate.sv $(RDC_CASE)

# rdc_netlist TOP, FILES, BLACKBOXES: the flattened design as JSON.
rdc_netlist = mkdir -p $(@D) && FLOW_HOME=$(FLOW_HOME) TOP=$(1) FILES="$(2)" BLACKBOXES="$(3)" OUTPUT=$@ \
  yosys -q -l $(@:.json=.log) -c scripts/reset_crossing.tcl > /dev/null || (tail -20 $(@:.json=.log); false)

$(RDC_DIR)/nbe_array.json: design.json $(call stamped,$(RDC_FILES) scripts/reset_crossing.tcl)
	$(call rdc_netlist,nbe_array,$(RDC_FILES),nbe_tile)

$(RDC_DIR)/case.json: $(call stamped,$(RDC_CASE_FILES) scripts/reset_crossing.tcl)
	$(call rdc_netlist,reset_crossing_unsynchronized,$(RDC_CASE_FILES),)

build/reset_crossing.txt: $(RDC_DIR)/nbe_array.json $(call stamped,scripts/reset_crossing.py)
	python3 scripts/reset_crossing.py $< $(RDC_CLOCKS) 2>&1 | tee $@.log
	mv $@.log $@

# The case must fail on the flop that samples the synchronizer's output, and on nothing behind the clk register.
.PHONY: reset-crossing reset-crossing-case
reset-crossing: build/reset_crossing.txt

reset-crossing-case: $(RDC_DIR)/case.json $(call stamped,scripts/reset_crossing.py)
	! python3 scripts/reset_crossing.py $< $(RDC_CLOCKS) > $(RDC_DIR)/case.txt 2>&1
	grep -E '^(FAIL|pass|ERROR|reset)' $(RDC_DIR)/case.txt
	grep -q '^FAIL  u_reset (clk) reaches flop direct (cfg_clk)$$' $(RDC_DIR)/case.txt
	grep -q '^reset crossing: 1 failed$$' $(RDC_DIR)/case.txt
