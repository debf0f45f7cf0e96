# FLAT TIMING
# Both levels are timed as one design in OpenSTA, every tile as its routed netlist with its own SPEF, one corner per session.
# OpenROAD links a netlist flat and can't place a block's SPEF under an instance, so the stand-alone timer runs here.
# A session holds about 2 million instances and needs about 12 GB.
FLAT_DIR := build/flat
FLAT_TILE_NETLIST := build/nbe_tile/11_final.v
FLAT_TILE_SPEF := build/nbe_tile/11_final.spef
FLAT_ARRAY_NETLIST := build/nbe_array/11_final.v
FLAT_ARRAY_SPEF := build/nbe_array/11_final.spef
FLAT_INPUTS := $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_ARRAY_NETLIST) $(FLAT_ARRAY_SPEF)
STA := sta -no_init -no_splash -threads $(CORES) -exit
flat_timing = CORNER=$(1) REPORT_DIR=$(2) SDC=constraints/nbe_array.func.sdc \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) ARRAY_NETLIST=$(FLAT_ARRAY_NETLIST) ARRAY_SPEF=$(FLAT_ARRAY_SPEF) \
  $(STA) scripts/flat_timing.tcl

# Both corners run, one after the other, even when the first fails.
.PHONY: flat-timing flat-timing-case
flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/nbe_array.func.sdc
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in slow fast; do \
	  $(call flat_timing,$$corner,$(FLAT_DIR)) 2>&1 | tee $(FLAT_DIR)/flat_timing_$$corner.txt || status=1; \
	done; \
	exit $$status

# The damaged copy must fail the insertion delay, the skew and the stall's setup. It runs at the fast corner, where the
# clock has the most margin to its limits, so the damage must be large enough there.
FLAT_CASE := tests/cases/flat_bad_clock_stall.tcl
flat-timing-case: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_CASE)
	mkdir -p $(FLAT_DIR)/case
	! CASE=$(FLAT_CASE) $(call flat_timing,fast,$(FLAT_DIR)/case) > $(FLAT_DIR)/flat_timing_case.txt 2>&1
	grep -E '^(FAIL|pass|flat)' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: insertion delay' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: skew' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: stall setup slack' $(FLAT_DIR)/flat_timing_case.txt
