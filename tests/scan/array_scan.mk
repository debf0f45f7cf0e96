# ARRAY SCAN SHIFT SIMULATION
# A netlist of the array written from a stage's database is shifted through every chain, with each tile as the netlist of its own database, against the lengths and polarities in the array's chain list.
# Icarus takes about 0.2 s for a shift cycle of the array even before the chains fill, and a run needs 10,800 cycles, so the bench is compiled with Verilator. Its simulation has two states, so a floating scan input reads as a constant and fails its chain like any other break.
# The case cuts chain 5 between two tiles, which the simulation must report, and no other chain.
ARRAY_SCAN_SOURCE ?= 11_final
ARRAY_SCAN_BUILD ?= build/nbe_array
ARRAY_SCAN_TILE ?= build/nbe_tile/$(SCAN_SOURCE).odb
ARRAY_SCAN_SIM ?= $(ARRAY_SCAN_BUILD)/scan_sim
ARRAY_SCAN_LIST := $(ARRAY_SCAN_BUILD)/scan_chains.txt
ARRAY_SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_64x28.sv

build/nbe_array/scan_chains.txt: build/nbe_array/7_scan.odb

# NETLISTS AND CELLS
$(ARRAY_SCAN_SIM)/cells.v: $(call stamped,scripts/scan_sim_cells.tcl)
	mkdir -p $(@D)
	OUTPUT=$@ yosys -q -c scripts/scan_sim_cells.tcl

$(ARRAY_SCAN_SIM)/nbe_tile.v: $(ARRAY_SCAN_TILE) $(call stamped,scripts/write_netlist.tcl)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1

$(ARRAY_SCAN_SIM)/nbe_array.v: $(ARRAY_SCAN_BUILD)/$(ARRAY_SCAN_SOURCE).odb $(call stamped,scripts/write_netlist.tcl)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1

$(ARRAY_SCAN_SIM)/broken.v: $(ARRAY_SCAN_BUILD)/$(ARRAY_SCAN_SOURCE).odb $(ARRAY_SCAN_LIST) $(call stamped,scripts/write_netlist.tcl) $(call stamped,tests/cases/array_scan_broken_chain.tcl)
	mkdir -p $(@D)
	BUILD_DIR=$(ARRAY_SCAN_BUILD) CASE=tests/cases/array_scan_broken_chain.tcl INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1

# MODELS
# The tile is verilated once as a hierarchical block for its twelve instances. Flattened, Verilator had not finished the array after 30 minutes.
$(ARRAY_SCAN_SIM)/tile.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nhier_block -module "nbe_tile"\n' > $@

# Verilator is run without --build, so that it verilates the blocks one after another. Its own parallel build verilated the tile twice at once, into the same files.
# The C++ is compiled at -O1, which halves the compile time of -Os for about 7 s more of simulation.
$(ARRAY_SCAN_SIM)/%.obj/Vnbe_array_scan_tb: $(ARRAY_SCAN_SIM)/%.v $(ARRAY_SCAN_SIM)/nbe_tile.v $(ARRAY_SCAN_SIM)/cells.v $(ARRAY_SCAN_SIM)/tile.vlt tb/nbe_array_scan_tb.sv rtl/common/nbe_pkg.sv
	rm -rf $(@D)
	verilator --cc --exe --main --timing --timescale 1ns/1ps --hierarchical -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module nbe_array_scan_tb --Mdir $(@D) $(ARRAY_SCAN_SIM)/tile.vlt rtl/common/nbe_pkg.sv tb/nbe_array_scan_tb.sv \
	  $(ARRAY_SCAN_SIM)/cells.v $(ARRAY_SCAN_MODELS) $(ARRAY_SCAN_SIM)/nbe_tile.v $< \
	  > $(ARRAY_SCAN_SIM)/$*.build.log 2>&1 || (tail -20 $(ARRAY_SCAN_SIM)/$*.build.log; false)
	$(MAKE) -j $(CORES) -C $(@D) -f Vnbe_array_scan_tb_hier.mk hier_build OPT_FAST=-O1 \
	  >> $(ARRAY_SCAN_SIM)/$*.build.log 2>&1 || (tail -20 $(ARRAY_SCAN_SIM)/$*.build.log; false)

# SIMULATION
# array_scan_run NAME: the log keeps every line, the terminal the chains and the result.
array_scan_run = timeout 1200 $(ARRAY_SCAN_SIM)/$(1).obj/Vnbe_array_scan_tb \
  $$(awk '/^chain/ {count++; printf "+length%d=%d +invert%d=%d ", $$2, $$5, $$2, ($$6 == "inverted")} END {printf "+chains=%d", count}' $(ARRAY_SCAN_LIST)) \
  > $(ARRAY_SCAN_SIM)/$(1).log; \
  grep -E '^(chain|BENCH)' $(ARRAY_SCAN_SIM)/$(1).log

.PHONY: array-scan-sim array-scan-sim-case
array-scan-sim: $(ARRAY_SCAN_SIM)/nbe_array.obj/Vnbe_array_scan_tb $(ARRAY_SCAN_LIST)
	$(call array_scan_run,nbe_array)
	grep -q '^BENCH PASS' $(ARRAY_SCAN_SIM)/nbe_array.log

array-scan-sim-case: $(ARRAY_SCAN_SIM)/broken.obj/Vnbe_array_scan_tb $(ARRAY_SCAN_LIST)
	$(call array_scan_run,broken)
	grep -q '^BENCH FAIL chain 5:' $(ARRAY_SCAN_SIM)/broken.log
	test $$(grep -c '^BENCH FAIL' $(ARRAY_SCAN_SIM)/broken.log) -eq 1
	! grep -q '^BENCH PASS' $(ARRAY_SCAN_SIM)/broken.log
