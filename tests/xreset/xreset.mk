# FOUR-STATE RESET CHECK
# Icarus runs each level from unknown flops, memories and data pins through its resets and some traffic,
# and fails on any unknown control output after the reset has acted. The case keeps the reset pins high
# through the reset window, so the outputs stay unknown and both levels must report it.
XRESET_DIR := build/xreset
XRESET_CASE := tests/cases/xreset_never_asserted.hex
XRESET_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
xreset_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
XRESET_ARRAY_RTL := $(call xreset_files,design.json) $(wildcard rtl/models/*.sv)
XRESET_TILE_RTL := $(call xreset_files,designs/nbe_tile.json)

# The kit's model ORs a write into the old word and corrupts the whole array on a read at an unknown
# address, which the idle atom store makes before its first ID word. Icarus can't parse its specify block.
# The copy writes the word, corrupts the array only where a write can happen, and has no specify block.
$(XRESET_DIR)/fakeram7_256x256.v: $(XRESET_KIT_RAM)
	mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
	  -e "s/(\^addr_in === 1'bx)/(we_in !== 1'b0 \&\& ^addr_in === 1'bx)/" \
	  -e '/^ *specify/,/^ *endspecify/d' $< > $@.edit
	grep -q 'mem\[addr_in\] <= wd_in;' $@.edit
	grep -q "we_in !== 1'b0 && ^addr_in" $@.edit
	! grep -q specify $@.edit
	mv $@.edit $@

# xreset_compile TOP, FILES: the log keeps Icarus's notes on sensitivity lists, which are not errors.
xreset_compile = mkdir -p $(XRESET_DIR) && \
  iverilog -g2012 -o $@ -s $(1) $(2) > $(@:.vvp=.compile.log) 2>&1 || (grep -v 'sorry: constant selects' $(@:.vvp=.compile.log); false)

$(XRESET_DIR)/nbe_tile.vvp: $(XRESET_TILE_RTL) tests/xreset/ICGx2_ASAP7_75t_L.v tests/xreset/nbe_tile_xreset_tb.sv
	$(call xreset_compile,nbe_tile_xreset_tb,$^)

$(XRESET_DIR)/nbe_array.vvp: $(XRESET_ARRAY_RTL) $(XRESET_DIR)/fakeram7_256x256.v tests/xreset/ICGx2_ASAP7_75t_L.v tests/xreset/nbe_array_xreset_tb.sv
	$(call xreset_compile,nbe_array_xreset_tb,$^)

# xreset_run LEVEL, LOG, PLUSARGS: the log keeps every line, the terminal the summary.
xreset_run = ( status=0; \
  vvp -n $(XRESET_DIR)/$(1).vvp $(3) > $(XRESET_DIR)/$(2).log 2>&1 || status=$$?; \
  grep -E '^(case|cycle|XRESET)' $(XRESET_DIR)/$(2).log || true; \
  exit $$status )

# xreset_assertions LOG: the RTL's own assertions fail on unknown operands, and must not once the reset window opens.
xreset_assertions = awk '/reset window opens/ {open = 1} open && /^ERROR/ {count++} \
  END {print FILENAME ": " count + 0 " assertion messages after the reset window opens"; exit count > 0}' $(XRESET_DIR)/$(1).log

.PHONY: xreset xreset-case
xreset: $(XRESET_DIR)/nbe_tile.vvp $(XRESET_DIR)/nbe_array.vvp
	$(call xreset_run,nbe_tile,nbe_tile)
	$(call xreset_run,nbe_array,nbe_array)
	grep -q '^XRESET PASS nbe_tile' $(XRESET_DIR)/nbe_tile.log
	grep -q '^XRESET PASS nbe_array' $(XRESET_DIR)/nbe_array.log
	$(call xreset_assertions,nbe_tile)
	$(call xreset_assertions,nbe_array)

# Each level must fail, and for unknown control outputs, not for some other reason.
xreset-case: $(XRESET_DIR)/nbe_tile.vvp $(XRESET_DIR)/nbe_array.vvp $(XRESET_CASE)
	! $(call xreset_run,nbe_tile,nbe_tile_case,+case=$(XRESET_CASE))
	grep -q '^cycle [0-9]*: pf_valid is unknown' $(XRESET_DIR)/nbe_tile_case.log
	grep -q '^XRESET FAIL nbe_tile: .*, [1-9][0-9]* of [0-9]* checks unknown' $(XRESET_DIR)/nbe_tile_case.log
	! $(call xreset_run,nbe_array,nbe_array_case,+case=$(XRESET_CASE))
	grep -q '^cycle [0-9]*: id_ready is unknown' $(XRESET_DIR)/nbe_array_case.log
	grep -q '^cycle [0-9]*: axil_arready is unknown' $(XRESET_DIR)/nbe_array_case.log
	grep -q '^XRESET FAIL nbe_array: .*, [1-9][0-9]* of [0-9]* checks unknown' $(XRESET_DIR)/nbe_array_case.log
