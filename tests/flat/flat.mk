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

# PORT BUDGETS
# The top's port budgets count from the mean clock arrival of the top's own registers, as its sign-off counts them, with the
# tiles and SRAMs as blocks. In the flat netlist the tiles' flops are registers too, so the SDC is not read there as written:
# the top's session of each corner resolves it (scripts/handoff_sdc.tcl, as for the hand-off views), and flat timing reads
# the result, whose port delays name the top registers that the top's session chose.
# flat_sdc CORNER, DATABASE, SPEF: the resolving session's command.
flat_sdc = LEVEL=nbe_array CORNER=$(1) INPUT=$(2) SPEF=$(3) SDC=constraints/nbe_array.func.sdc OUTPUT=$@ \
  $(OPENROAD) scripts/handoff_sdc.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
$(FLAT_DIR)/nbe_array.func.%.sdc: build/nbe_array/11_final.odb $(TILE_VIEWS) $(call stamped,constraints/nbe_array.func.sdc scripts/handoff_sdc.tcl)
	mkdir -p $(@D)
	$(call flat_sdc,$*,$<,build/nbe_array/11_final.spef)

# flat_timing CORNER, REPORT_DIR[, SDC]: the session's command, with the resolved SDC of the corner unless another is named.
flat_timing = CORNER=$(1) REPORT_DIR=$(2) SDC=$(if $(3),$(3),$(FLAT_DIR)/nbe_array.func.$(1).sdc) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) ARRAY_NETLIST=$(FLAT_ARRAY_NETLIST) ARRAY_SPEF=$(FLAT_ARRAY_SPEF) \
  $(STA) scripts/flat_timing.tcl

# Both corners run, one after the other, even when the first fails.
.PHONY: flat-timing flat-timing-case
flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_DIR)/nbe_array.func.slow.sdc $(FLAT_DIR)/nbe_array.func.fast.sdc
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in slow fast; do \
	  $(call flat_timing,$$corner,$(FLAT_DIR)) 2>&1 | tee $(FLAT_DIR)/flat_timing_$$corner.txt || status=1; \
	done; \
	exit $$status

# The damaged copy must fail the insertion delay, the skew and the stall's setup. It runs at the fast corner, where the
# clock has the most margin to its limits, so the damage must be large enough there. It reads the SDC as written, unresolved,
# which must fail the check on the port delays' reference registers.
FLAT_CASE := tests/cases/flat_bad_clock_stall.tcl
flat-timing-case: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_CASE) constraints/nbe_array.func.sdc
	mkdir -p $(FLAT_DIR)/case
	! CASE=$(FLAT_CASE) $(call flat_timing,fast,$(FLAT_DIR)/case,constraints/nbe_array.func.sdc) > $(FLAT_DIR)/flat_timing_case.txt 2>&1
	grep -E '^(FAIL|pass|flat)' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: port delays' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: insertion delay' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: skew' $(FLAT_DIR)/flat_timing_case.txt
	grep -q '^FAIL  fast: stall setup slack' $(FLAT_DIR)/flat_timing_case.txt
