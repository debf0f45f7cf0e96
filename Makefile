SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

ifndef FLOW_HOME
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

CORES ?= 4
OPENROAD := openroad -no_init -threads $(CORES) -exit

# SOURCES
TILE_RTL := rtl/common/nbe_pkg.sv rtl/common/nbe_tmul.sv rtl/common/nbe_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
ARRAY_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
TILE_VIEWS := build/nbe_tile/views/nbe_tile.lef $(foreach corner,slow typical fast,build/nbe_tile/views/nbe_tile_$(corner).lib)
EARLY_VIEWS := build/nbe_tile/views_cts/nbe_tile.lef $(foreach corner,slow typical fast,build/nbe_tile/views_cts/nbe_tile_$(corner).lib)

# CONTENT STAMPS
# Stages depend on hashes of their sources rather than on file dates, so a fresh checkout
# over a kept build folder rebuilds only what changed in content. The stamps are brought up
# to date whenever the Makefile is read, and a stamp file changes only with its source.
STAMP_DIR := build/stamps
STAMP_SOURCES := $(sort $(shell find rtl flow scripts constraints tb tests -type f))
$(shell for f in $(STAMP_SOURCES); do s=$(STAMP_DIR)/$$f.sha1; mkdir -p $${s%/*}; sha1sum $$f > $$s.next; \
  if cmp -s $$s.next $$s; then rm $$s.next; else mv $$s.next $$s; fi; done)
stamped = $(patsubst %,$(STAMP_DIR)/%.sha1,$(1))

# SYNTHESIS
# The platform sets its own list of cells that are not used, so the list is passed on the command line, where it wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)"

build/nbe_tile/1_synth.v: $(call stamped,$(TILE_RTL)) $(call stamped,flow/nbe_tile/config.mk) $(call stamped,flow/nbe_tile/units.tcl) $(call stamped,constraints/nbe_tile.func.sdc)
	@mkdir -p $(@D)/logs
	$(call orfs,nbe_tile) $(CURDIR)/build/nbe_tile/orfs/results/asap7/nbe_tile/base/1_2_yosys.v > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	cp build/nbe_tile/orfs/results/asap7/nbe_tile/base/1_2_yosys.v $@

# The array's synthesis reads the tile's Liberty only for its pins, which the tile's RTL sets, so the views need only exist.
build/nbe_array/1_synth.v: $(call stamped,$(ARRAY_RTL) rtl/tile/nbe_tile.sv) $(call stamped,flow/nbe_array/config.mk) $(call stamped,flow/nbe_array/units.tcl) $(call stamped,constraints/nbe_array.func.sdc) | $(EARLY_VIEWS)
	@mkdir -p $(@D)/logs
	$(call orfs,nbe_array) $(CURDIR)/build/nbe_array/orfs/results/asap7/nbe_array/base/1_2_yosys.v > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	cp build/nbe_array/orfs/results/asap7/nbe_array/base/1_2_yosys.v $@

# LAYOUT STAGES
# stage LEVEL, INPUT, SCRIPT[, ENVIRONMENT]: one OpenROAD session that reads INPUT and writes the target.
stage = mkdir -p $(@D)/logs && \
  $(4) LEVEL=$(1) BUILD_DIR=build/$(1) INPUT=$(2) SDC=constraints/$(1).func.sdc DONT_USE="$(DONT_USE)" \
  $(OPENROAD) scripts/$(3).tcl > $(@D)/logs/$(basename $(@F)).log 2>&1 || (tail -20 $(@D)/logs/$(basename $(@F)).log; false)

SETTINGS = scripts/load.tcl flow/settings.tcl flow/$(1)/settings.tcl

# The array is synthesized, placed and stitched against the tile's early views, written from the tile's clock tree stage, so that
# it need not wait for the tile's routing; from its own clock tree stage on it reads the routed tile's hand-off views.
ARRAY_EARLY_STAGES := $(foreach stage,1_synth.v 2_floorplan.odb 3_pdn.odb 4_pins.odb 5_global_place.odb 5_drain.odb 6_place.odb 6_place.png 7_scan.odb,build/nbe_array/$(stage))
$(ARRAY_EARLY_STAGES): export TILE_VIEWS_DIR := build/nbe_tile/views_cts

build/nbe_tile/2_floorplan.odb: build/nbe_tile/1_synth.v $(call stamped,scripts/tile_floorplan.tcl) $(call stamped,scripts/scan_swap.tcl) $(call stamped,scripts/vt_swap.tcl) $(call stamped,$(call SETTINGS,nbe_tile))
	$(call stage,nbe_tile,$<,tile_floorplan)

build/nbe_tile/3_pdn.odb: build/nbe_tile/2_floorplan.odb $(call stamped,scripts/tile_pdn.tcl) $(call stamped,$(call SETTINGS,nbe_tile))
	$(call stage,nbe_tile,$<,tile_pdn)

build/nbe_tile/4_pins.odb: build/nbe_tile/3_pdn.odb $(call stamped,scripts/tile_pins.tcl) $(call stamped,$(call SETTINGS,nbe_tile))
	$(call stage,nbe_tile,$<,tile_pins)

build/nbe_array/2_floorplan.odb: build/nbe_array/1_synth.v $(call stamped,scripts/array_floorplan.tcl) $(call stamped,scripts/scan_swap.tcl) $(call stamped,scripts/vt_swap.tcl) $(call stamped,$(call SETTINGS,nbe_array))
	$(call stage,nbe_array,$<,array_floorplan)

build/nbe_array/3_pdn.odb: build/nbe_array/2_floorplan.odb $(call stamped,scripts/array_pdn.tcl) $(call stamped,$(call SETTINGS,nbe_array))
	$(call stage,nbe_array,$<,array_pdn)

build/nbe_array/4_pins.odb: build/nbe_array/3_pdn.odb $(call stamped,scripts/array_pins.tcl) $(call stamped,$(call SETTINGS,nbe_array))
	$(call stage,nbe_array,$<,array_pins)

build/%/5_global_place.odb: build/%/4_pins.odb $(call stamped,scripts/global_place.tcl) $(call stamped,constraints/%.func.sdc)
	$(call stage,$*,$<,global_place)

build/%/6_place.odb: build/%/5_global_place.odb $(call stamped,scripts/detail_place.tcl)
	$(call stage,$*,$<,detail_place)

# The top's selects across three or more tile columns (the stationary drain) are placed beside their registers after global
# placement and repaired from there (array_drain_place.tcl); the top's placement stage then reads that database.
build/nbe_array/5_drain.odb: build/nbe_array/5_global_place.odb $(call stamped,scripts/array_drain_place.tcl)
	$(call stage,nbe_array,$<,array_drain_place)

build/nbe_array/6_place.odb: build/nbe_array/5_drain.odb $(call stamped,scripts/detail_place.tcl)
	$(call stage,nbe_array,$<,detail_place)

build/nbe_tile/6_place.png: build/nbe_tile/6_place.odb $(call stamped,scripts/layout_image.py)
	python3 scripts/layout_image.py build/nbe_tile/6_place.def $@

build/nbe_array/6_place.png: build/nbe_array/6_place.odb $(call stamped,scripts/layout_image.py)
	python3 scripts/layout_image.py build/nbe_array/6_place.def $@ $(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef build/nbe_tile/views_cts/nbe_tile.lef

# TILE BACK END
# Each stage reads the database of the stage before it, so a new netlist runs through every stage again. From the clock tree on, the slow and fast corners are loaded together.
build/nbe_tile/7_scan.odb: build/nbe_tile/6_place.odb $(call stamped,scripts/tile_scan.tcl scripts/scan_common.tcl) $(call stamped,$(call SETTINGS,nbe_tile))
	$(call stage,nbe_tile,$<,tile_scan)

build/nbe_tile/8_cts.odb: build/nbe_tile/7_scan.odb $(call stamped,scripts/tile_cts.tcl)
	$(call stage,nbe_tile,$<,tile_cts,CORNERS="slow fast")

build/nbe_tile/9_groute.odb: build/nbe_tile/8_cts.odb $(call stamped,scripts/tile_global_route.tcl)
	$(call stage,nbe_tile,$<,tile_global_route,CORNERS="slow fast")

ROUTE_CORES ?= 8
build/nbe_tile/10_route.odb: build/nbe_tile/9_groute.odb $(call stamped,scripts/tile_route.tcl)
	$(call stage,nbe_tile,$<,tile_route,CORNERS="slow fast" ROUTE_THREADS=$(ROUTE_CORES))

# ECO
# The routed database is extracted in a session of its own, and the repair reads those parasitics, so that it sees the routed wires. Only the nets of changed cells are routed again.
build/%/10_route.spef: build/%/10_route.odb $(call stamped,scripts/extract.tcl)
	LEVEL=$* BUILD_DIR=build/$* INPUT=$< OUTPUT=$@ SDC=constraints/$*.func.sdc DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) scripts/extract.tcl > build/$*/logs/10_extract.log 2>&1 || (tail -20 build/$*/logs/10_extract.log; false)

build/%/10_eco.odb: build/%/10_route.odb build/%/10_route.spef $(call stamped,scripts/eco.tcl)
	$(call stage,$*,$<,eco,CORNERS="slow fast" SPEF=build/$*/10_route.spef ROUTE_THREADS=$(ROUTE_CORES))

# The top's ECO stage repairs slew as well (array_eco.tcl), then routes the whole top again in a session of its own
# (array_eco_route.tcl), since the incremental global router did not finish the repair's nets (run array-eco-1).
build/nbe_array/10_eco_repair.odb: build/nbe_array/10_route.odb build/nbe_array/10_route.spef $(call stamped,scripts/array_eco.tcl scripts/array_eco_common.tcl scripts/array_clock.tcl scripts/scan_outputs.tcl flow/nbe_array/constraints.tcl)
	$(call stage,nbe_array,$<,array_eco,CORNERS="slow fast" SPEF=build/nbe_array/10_route.spef)

build/nbe_array/10_eco.odb: build/nbe_array/10_eco_repair.odb $(call stamped,scripts/array_eco_route.tcl)
	$(call stage,nbe_array,$<,array_eco_route,KEEP_CLOCK_WIRES=1 ROUTE_THREADS=$(ROUTE_CORES))

build/nbe_tile/11_final.odb: build/nbe_tile/10_eco.odb $(call stamped,scripts/final.tcl)
	$(call stage,nbe_tile,$<,final,CORNERS="slow fast")

build/nbe_tile/final.gds: build/nbe_tile/11_final.odb $(call stamped,scripts/gds.py)
	python3 scripts/gds.py build/nbe_tile/11_final.def $@ nbe_tile > build/nbe_tile/logs/gds.log 2>&1 || (tail -20 build/nbe_tile/logs/gds.log; false)

build/nbe_tile/11_final.png: build/nbe_tile/11_final.odb $(call stamped,scripts/layout_image.py)
	python3 scripts/layout_image.py build/nbe_tile/11_final.def $@

# ARRAY BACK END
# The tiles' chain list and Liberty views are inputs from here on: the chains are joined through the tiles, and the tree is balanced to the tiles' internal latency.
build/nbe_array/7_scan.odb: build/nbe_array/6_place.odb build/nbe_tile/scan_chains.txt $(call stamped,scripts/array_scan.tcl scripts/scan_common.tcl scripts/scan_outputs.tcl scripts/array_clock.tcl)
	$(call stage,nbe_array,$<,array_scan)

build/nbe_array/8_cts.odb: build/nbe_array/7_scan.odb build/nbe_array/scan_chains.txt $(TILE_VIEWS) $(call stamped,scripts/array_cts.tcl scripts/array_clock.tcl)
	$(call stage,nbe_array,$<,array_cts,CORNERS="slow fast")

build/nbe_array/9_groute.odb: build/nbe_array/8_cts.odb $(TILE_VIEWS) $(call stamped,scripts/array_global_route.tcl scripts/array_clock.tcl)
	$(call stage,nbe_array,$<,array_global_route,CORNERS="slow fast")

build/nbe_array/10_route.odb: build/nbe_array/9_groute.odb $(call stamped,scripts/array_route.tcl)
	$(call stage,nbe_array,$<,array_route,CORNERS="slow fast" ROUTE_THREADS=$(ROUTE_CORES))

# TRIM
# The re-routed top is extracted and timed flat with the routed tiles (slow corner); the trim stage (array_trim.tcl) delays the
# tile taps by what flat timing puts each column's tiles ahead of the latest and repairs what the extracted wires miss. Flat timing fails on a top that misses its limits, which is what the trim
# reads, so its exit status is not taken; a run that did not reach its summary line fails the target.
build/nbe_array/10_eco.spef: build/nbe_array/10_eco.odb $(call stamped,scripts/extract.tcl)
	LEVEL=nbe_array BUILD_DIR=build/nbe_array INPUT=$< OUTPUT=$@ SDC=constraints/nbe_array.func.sdc DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) scripts/extract.tcl > build/nbe_array/logs/10_eco_extract.log 2>&1 || (tail -20 build/nbe_array/logs/10_eco_extract.log; false)

build/nbe_array/10_eco.v: build/nbe_array/10_eco.odb $(call stamped,scripts/write_netlist.tcl)
	INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > build/nbe_array/logs/10_eco_netlist.log 2>&1 || (tail -20 build/nbe_array/logs/10_eco_netlist.log; false)

# The SDC is resolved on the re-routed top, as flat timing of the final top resolves it (tests/flat/flat.mk, "Port budgets").
TRIM_FLAT := build/flat/eco/flat_timing_slow.txt
TRIM_FLAT_SDC := build/flat/eco/nbe_array.func.slow.sdc
$(TRIM_FLAT_SDC): build/nbe_array/10_eco.odb build/nbe_array/10_eco.spef $(TILE_VIEWS) $(call stamped,constraints/nbe_array.func.sdc scripts/handoff_sdc.tcl)
	mkdir -p $(@D)
	$(call flat_sdc,slow,$<,build/nbe_array/10_eco.spef)

$(TRIM_FLAT): build/nbe_array/10_eco.v build/nbe_array/10_eco.spef build/nbe_tile/11_final.odb $(TRIM_FLAT_SDC) $(call stamped,scripts/flat_timing.tcl)
	mkdir -p $(@D)
	CORNER=slow REPORT_DIR=$(@D) SDC=$(TRIM_FLAT_SDC) TILE_NETLIST=build/nbe_tile/11_final.v TILE_SPEF=build/nbe_tile/11_final.spef \
	  ARRAY_NETLIST=build/nbe_array/10_eco.v ARRAY_SPEF=build/nbe_array/10_eco.spef $(STA) scripts/flat_timing.tcl > $@.log 2>&1 || true
	grep -q '^flat timing slow: [0-9]* failed$$' $@.log || (tail -20 $@.log; false)
	mv $@.log $@

build/nbe_array/10_trim_repair.odb: build/nbe_array/10_eco.odb build/nbe_array/10_eco.spef $(TRIM_FLAT) $(call stamped,scripts/array_trim.tcl scripts/array_eco_common.tcl scripts/array_clock.tcl flow/nbe_array/constraints.tcl)
	$(call stage,nbe_array,$<,array_trim,CORNERS="slow fast" SPEF=build/nbe_array/10_eco.spef FLAT_REPORT=$(TRIM_FLAT))

# The trimmed top is routed again whole, as the ECO stage's is: routed incrementally, it kept 720 markers in the spine (array-trim-3).
# Its clock nets keep the wires that the trim did not remove (KEEP_CLOCK_WIRES), so that the clock stays as the trim balanced it.
build/nbe_array/10_trim.odb: build/nbe_array/10_trim_repair.odb $(call stamped,scripts/array_eco_route.tcl)
	$(call stage,nbe_array,$<,array_eco_route,OUTPUT=$@ KEEP_CLOCK_WIRES=1 ROUTE_THREADS=$(ROUTE_CORES))

# TOUCH-UP
# The ECO stage's re-routed top is extracted, and its last misses are mended on the routed database (array_touch.tcl): only the
# nets of the cells that it adds, moves or resizes are routed again. The trim and its whole re-route are left out by default:
# on the thirteenth pass the trim's repair estimated setup +16.0 ps and its re-routed top read -55.0 ps (array-trim-12), while
# the touch-up on that top estimated +5.1 ps with 54 cells changed, and the trim's two sessions take about 85 minutes.
# ARRAY_TOUCH_SOURCE=10_trim touches up the trimmed top instead.
ARRAY_TOUCH_SOURCE ?= 10_eco
build/nbe_array/10_trim.spef: build/nbe_array/10_trim.odb $(call stamped,scripts/extract.tcl)
	LEVEL=nbe_array BUILD_DIR=build/nbe_array INPUT=$< OUTPUT=$@ SDC=constraints/nbe_array.func.sdc DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) scripts/extract.tcl > build/nbe_array/logs/10_trim_extract.log 2>&1 || (tail -20 build/nbe_array/logs/10_trim_extract.log; false)

# The repair writes its database unrouted (10_touch_unrouted.odb), and the detailed route runs in sessions of its own, each
# from that database: an attempt that stops on DRT-1231 adds the cell that it names to 10_touch_cleared.txt and exits with
# status 3, and the next attempt clears the nets of every listed cell before it routes.
build/nbe_array/10_touch.odb: build/nbe_array/$(ARRAY_TOUCH_SOURCE).odb build/nbe_array/$(ARRAY_TOUCH_SOURCE).spef $(call stamped,scripts/array_touch.tcl scripts/array_touch_route.tcl scripts/route_guides.tcl scripts/array_eco_common.tcl scripts/array_clock.tcl flow/nbe_array/constraints.tcl)
	$(call stage,nbe_array,$<,array_touch,CORNERS="slow fast" SPEF=build/nbe_array/$(ARRAY_TOUCH_SOURCE).spef)
	rm -f build/nbe_array/10_touch_cleared.txt; \
	for attempt in 1 2 3 4 5; do \
	  status=0; \
	  ROUTE_THREADS=$(ROUTE_CORES) CLEARED=build/nbe_array/10_touch_cleared.txt LEVEL=nbe_array BUILD_DIR=build/nbe_array \
	    INPUT=build/nbe_array/10_touch_unrouted.odb SDC=constraints/nbe_array.func.sdc DONT_USE="$(DONT_USE)" \
	    $(OPENROAD) scripts/array_touch_route.tcl > build/nbe_array/logs/10_touch_route_$$attempt.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 build/nbe_array/logs/10_touch_route_$$attempt.log; exit 1; fi; \
	done; \
	echo "touch-up: five detailed route attempts stopped on DRT-1231"; exit 1

# The final stage reads the touched-up top; ARRAY_FINAL_SOURCE=10_trim takes the trimmed top as it stands, ARRAY_FINAL_SOURCE=10_eco the ECO's
# re-routed database (array-eco-2 was the first ECO run through to a final stage), and ARRAY_FINAL_SOURCE=10_route the routed top without repair.
ARRAY_FINAL_SOURCE ?= 10_touch
build/nbe_array/11_final.odb: build/nbe_array/$(ARRAY_FINAL_SOURCE).odb $(call stamped,scripts/final.tcl)
	$(call stage,nbe_array,$<,final,CORNERS="slow fast")

# The SRAMs have no layout in the kit, so their cells stay empty and the sign-off takes them as black boxes.
ARRAY_MACRO_LEFS := $(foreach ram,256x256 64x256 64x28,$(FLOW_HOME)/platforms/asap7/lef/fakeram7_$(ram).lef) build/nbe_tile/views/nbe_tile.lef
build/nbe_array/final.gds: build/nbe_array/11_final.odb build/nbe_tile/final.gds $(call stamped,scripts/gds.py)
	python3 scripts/gds.py build/nbe_array/11_final.def $@ nbe_array --lef $(ARRAY_MACRO_LEFS) --macro-gds build/nbe_tile/final.gds \
	  --allow-empty 'fakeram7_*' > build/nbe_array/logs/gds.log 2>&1 || (tail -20 build/nbe_array/logs/gds.log; false)

build/nbe_array/11_final.png: build/nbe_array/11_final.odb $(call stamped,scripts/layout_image.py)
	python3 scripts/layout_image.py build/nbe_array/11_final.def $@ $(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef build/nbe_tile/views/nbe_tile.lef

.PHONY: array-scan array-cts array-groute array-route array-eco array-trim array-touch array-final
array-scan: build/nbe_array/7_scan.odb
array-cts: build/nbe_array/8_cts.odb
array-groute: build/nbe_array/9_groute.odb
array-route: build/nbe_array/10_route.odb
array-eco: build/nbe_array/10_eco.odb
array-trim: build/nbe_array/10_trim.odb
array-touch: build/nbe_array/10_touch.odb
array-final: build/nbe_array/final.gds build/nbe_array/11_final.png

# TILE VIEWS
# The array is built against an abstract and timing views of the routed tile, written one corner per session. CI, which does not route, takes them from the global placement, which serves the array's synthesis.
# With TILE_VIEWS_AS_BUILT=1 the array takes the views that stand in the build folder, so that it can be built while the tile runs again.
# The early views come from the tile's clock tree stage, whose scan chains give the tile's scan ports their arcs (views of the
# global placement left the array's scan_out ports unconstrained, which stopped its global placement). CI takes them from the global placement too.
TILE_VIEW_SOURCE ?= 11_final
EARLY_VIEW_SOURCE ?= 8_cts
ifeq ($(TILE_VIEWS_AS_BUILT),1)
$(EARLY_VIEWS):
	test -f $@
else
$(EARLY_VIEWS) &: build/nbe_tile/$(EARLY_VIEW_SOURCE).odb $(call stamped,scripts/tile_views.tcl flow/settings.tcl)
	mkdir -p build/nbe_tile/logs
	for corner in slow typical fast; do \
	  LEVEL=nbe_tile BUILD_DIR=build/nbe_tile INPUT=$< SDC=constraints/nbe_tile.func.sdc DONT_USE="$(DONT_USE)" CORNERS=$$corner VIEWS_DIR=build/nbe_tile/views_cts \
	    $(OPENROAD) scripts/tile_views.tcl > build/nbe_tile/logs/views_cts_$$corner.log 2>&1 || exit 1; \
	done
endif
ifeq ($(TILE_VIEWS_AS_BUILT),1)
$(TILE_VIEWS):
	test -f $@
else
$(TILE_VIEWS) &: build/nbe_tile/$(TILE_VIEW_SOURCE).odb $(call stamped,scripts/tile_views.tcl flow/settings.tcl)
	mkdir -p build/nbe_tile/logs
	for corner in slow typical fast; do \
	  LEVEL=nbe_tile BUILD_DIR=build/nbe_tile INPUT=$< SDC=constraints/nbe_tile.func.sdc DONT_USE="$(DONT_USE)" CORNERS=$$corner \
	    $(OPENROAD) scripts/tile_views.tcl > build/nbe_tile/logs/views_$$corner.log 2>&1 || exit 1; \
	done
endif

ifeq ($(TILE_VIEWS_AS_BUILT),1)
build/nbe_tile/scan_chains.txt:
	test -f $@
else
build/nbe_tile/scan_chains.txt: build/nbe_tile/7_scan.odb
endif

# SCAN SHIFT SIMULATION
# A netlist written from a stage's database is shifted through every chain in Icarus, against the lengths and polarities in the scan stage's chain list. The case cuts chain 2, which the simulation must report.
SCAN_SOURCE ?= 11_final
SCAN_SIM := build/nbe_tile/scan_sim
$(SCAN_SIM)/cells.v: $(call stamped,scripts/scan_sim_cells.tcl)
	mkdir -p $(@D)
	OUTPUT=$@ yosys -q -c scripts/scan_sim_cells.tcl

$(SCAN_SIM)/%.v: build/nbe_tile/%.odb $(call stamped,scripts/write_netlist.tcl)
	mkdir -p $(@D)
	INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1

$(SCAN_SIM)/broken.v: build/nbe_tile/$(SCAN_SOURCE).odb $(call stamped,scripts/write_netlist.tcl) $(call stamped,tests/cases/scan_broken_chain.tcl)
	mkdir -p $(@D)
	BUILD_DIR=build/nbe_tile CASE=tests/cases/scan_broken_chain.tcl INPUT=$< OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1

scan_sim = iverilog -g2012 -o $(SCAN_SIM)/$(2).vvp -s nbe_tile_scan_tb tb/nbe_tile_scan_tb.sv $(SCAN_SIM)/cells.v $(1) && \
  vvp -n $(SCAN_SIM)/$(2).vvp $$(awk '/^chain/ {printf "+length%d=%d +invert%d=%d ", $$2, $$5, $$2, ($$6 == "inverted")}' build/nbe_tile/scan_chains.txt) > $(SCAN_SIM)/$(2).log; \
  grep -E '^(chain|BENCH)' $(SCAN_SIM)/$(2).log

.PHONY: tile-scan-sim tile-scan-sim-case
tile-scan-sim: $(SCAN_SIM)/$(SCAN_SOURCE).v $(SCAN_SIM)/cells.v tb/nbe_tile_scan_tb.sv
	$(call scan_sim,$<,$(SCAN_SOURCE))
	grep -q '^BENCH PASS' $(SCAN_SIM)/$(SCAN_SOURCE).log

tile-scan-sim-case: $(SCAN_SIM)/broken.v $(SCAN_SIM)/cells.v tb/nbe_tile_scan_tb.sv
	$(call scan_sim,$<,broken)
	grep -q '^BENCH FAIL chain 2' $(SCAN_SIM)/broken.log
	! grep -q '^BENCH PASS' $(SCAN_SIM)/broken.log

# CHECKS
# CI holds the tile's global placement to the floorplan; the array is checked once it is legalized.
build/nbe_tile/floorplan_check.txt: build/nbe_tile/5_global_place.odb
build/nbe_array/floorplan_check.txt: build/nbe_array/6_place.odb | $(EARLY_VIEWS)
build/nbe_array/floorplan_check.txt array-floorplan-check-case: export TILE_VIEWS_DIR := build/nbe_tile/views_cts
build/%/floorplan_check.txt: $(call stamped,scripts/check_floorplan.tcl) $(call stamped,scripts/check_%.tcl)
	LEVEL=$* BUILD_DIR=build/$* INPUT=$(filter %.odb,$^) SDC=constraints/$*.func.sdc DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: tile-scan tile-cts tile-route tile-final tile-views-final
tile-scan: build/nbe_tile/7_scan.odb
tile-cts: build/nbe_tile/8_cts.odb
tile-route: build/nbe_tile/10_route.odb
tile-final: build/nbe_tile/final.gds build/nbe_tile/11_final.png tile-views-final

# The hand-off views come from the routed tile; the array's own runs take them from the placement until then.
tile-views-final: build/nbe_tile/11_final.odb
	$(MAKE) --no-print-directory TILE_VIEW_SOURCE=11_final $(TILE_VIEWS)

.PHONY: synth place tile array floorplan-check floorplan-check-case array-floorplan-check array-floorplan-check-case design model-test early ci signoff clean
synth: build/nbe_tile/1_synth.v build/nbe_array/1_synth.v
tile: build/nbe_tile/6_place.odb build/nbe_tile/6_place.png
array: build/nbe_array/6_place.odb build/nbe_array/6_place.png
place: tile array

floorplan-check: build/nbe_tile/floorplan_check.txt

array-floorplan-check: build/nbe_array/floorplan_check.txt

# The array's checker must fail on its damaged copy for the SRAM that turned and the force pin that left the east edge.
array-floorplan-check-case: build/nbe_array/6_place.odb tests/cases/floorplan_bad_array.tcl | $(EARLY_VIEWS)
	! LEVEL=nbe_array BUILD_DIR=build/nbe_array INPUT=$< SDC=constraints/nbe_array.func.sdc DONT_USE="$(DONT_USE)" \
	  CASE=tests/cases/floorplan_bad_array.tcl $(OPENROAD) scripts/check_floorplan.tcl > build/nbe_array/floorplan_check_case.txt 2>&1
	grep -E '^(FAIL|pass|floorplan)' build/nbe_array/floorplan_check_case.txt
	grep -q "^FAIL  each SRAM's pin edge faces a channel" build/nbe_array/floorplan_check_case.txt
	grep -q '^FAIL  ID stream and atom load pins west, forces east, the rest south (fo_valid)' build/nbe_array/floorplan_check_case.txt

# The checker must fail on this damaged copy of the placed tile, and for the pin that left the south edge.
floorplan-check-case: build/nbe_tile/5_global_place.odb tests/cases/floorplan_bad_tile.tcl
	! LEVEL=nbe_tile BUILD_DIR=build/nbe_tile INPUT=$< SDC=constraints/nbe_tile.func.sdc DONT_USE="$(DONT_USE)" \
	  CASE=tests/cases/floorplan_bad_tile.tcl $(OPENROAD) scripts/check_floorplan.tcl > build/nbe_tile/floorplan_check_case.txt 2>&1
	grep -E '^(FAIL|pass|floorplan)' build/nbe_tile/floorplan_check_case.txt
	grep -q '^FAIL  all [0-9]* signal pins are on the south edge (clk)' build/nbe_tile/floorplan_check_case.txt

# TILE LAYOUT CHECKS
# Insertion delay and skew at both corners, the SLVT share and the routing layers, on the routed tile. The checker must fail each item on the damaged copy.
layout_check = LEVEL=nbe_tile BUILD_DIR=build/nbe_tile INPUT=build/nbe_tile/11_final.odb SDC=constraints/nbe_tile.func.sdc DONT_USE="$(DONT_USE)" CORNERS="slow fast"

build/nbe_tile/layout_check.txt: build/nbe_tile/11_final.odb $(call stamped,scripts/check_tile_layout.tcl scripts/layout_common.tcl)
	$(layout_check) $(OPENROAD) scripts/check_tile_layout.tcl 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: tile-layout-check tile-layout-check-case tile-checks
tile-layout-check: build/nbe_tile/layout_check.txt
tile-checks: tile-scan-sim tile-scan-sim-case tile-layout-check tile-layout-check-case

tile-layout-check-case: build/nbe_tile/11_final.odb scripts/check_tile_layout.tcl tests/cases/layout_bad_tile.tcl
	! $(layout_check) CASE=tests/cases/layout_bad_tile.tcl $(OPENROAD) scripts/check_tile_layout.tcl > build/nbe_tile/layout_check_case.txt 2>&1
	grep -E '^(FAIL|pass|layout)' build/nbe_tile/layout_check_case.txt
	grep -q '^FAIL  slow: insertion' build/nbe_tile/layout_check_case.txt
	grep -q '^FAIL  slow: skew' build/nbe_tile/layout_check_case.txt
	grep -q '^FAIL  SLVT share' build/nbe_tile/layout_check_case.txt
	grep -q '^FAIL  [0-9]* routing shapes' build/nbe_tile/layout_check_case.txt

# ARRAY LAYOUT CHECKS
# The SLVT share over the whole array, with the tiles' counts from their own check, and the routing layers of the routed top. The checker must fail both items on the damaged copy.
array_layout_check = LEVEL=nbe_array BUILD_DIR=build/nbe_array INPUT=build/nbe_array/11_final.odb SDC=constraints/nbe_array.func.sdc DONT_USE="$(DONT_USE)"

build/nbe_array/layout_check.txt: build/nbe_array/11_final.odb build/nbe_tile/layout_check.txt $(call stamped,scripts/check_array_layout.tcl scripts/layout_common.tcl)
	$(array_layout_check) $(OPENROAD) scripts/check_array_layout.tcl 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: array-layout-check array-layout-check-case
array-layout-check: build/nbe_array/layout_check.txt

array-layout-check-case: build/nbe_array/11_final.odb scripts/check_array_layout.tcl tests/cases/layout_bad_array.tcl
	! $(array_layout_check) CASE=tests/cases/layout_bad_array.tcl $(OPENROAD) scripts/check_array_layout.tcl > build/nbe_array/layout_check_case.txt 2>&1
	grep -E '^(FAIL|pass|layout)' build/nbe_array/layout_check_case.txt
	grep -q '^FAIL  SLVT share' build/nbe_array/layout_check_case.txt
	grep -q '^FAIL  [0-9]* routing shapes' build/nbe_array/layout_check_case.txt

design:
	signoff run signoff/nbe_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/nbe_tile.design -j $(CORES)
	signoff run signoff/nbe_array.toml --only lock,design,bench,coverage,mutants --out build/signoff/nbe_array.design -j $(CORES)

model-test:
	python3 -m unittest discover -s model

early: build/nbe_tile/5_global_place.odb build/nbe_array/1_synth.v
	signoff run signoff/nbe_tile.toml --early build/nbe_tile/5_global_place.odb --out build/signoff/nbe_tile.early -j $(CORES)
	signoff run signoff/nbe_array.toml --early build/nbe_array/1_synth.v --out build/signoff/nbe_array.early -j $(CORES)

ci:
	$(MAKE) TILE_VIEW_SOURCE=5_global_place EARLY_VIEW_SOURCE=5_global_place model-test design early floorplan-check floorplan-check-case xreset xreset-case \
	  reset-crossing reset-crossing-case route-markers-case

# SIGN-OFF
# Two phases, each of two sides run side by side. First the tile is built and signed off beside the top's back end, which
# needs the routed tile's views from its clock tree stage on; then the top is signed off beside the project's own checks,
# which read only the final databases. The array's run reads the tile's verdict, so the tile's run ends in the first phase.
# Each side keeps its thread count; the target fails if any check fails.
OWN_CHECKS := tile-checks array-floorplan-check array-floorplan-check-case array-layout-check array-layout-check-case \
  flat-timing flat-timing-case array-scan-sim array-scan-sim-case xreset xreset-case reset-crossing reset-crossing-case \
  views-check views-check-case route-markers-case
TILE_SIGNOFF_JOBS ?= 4
# The record check compares a run's figures with runs/signoff.csv, so a whole run writes its own figures there (SIGNOFF_RECORD= leaves them).
SIGNOFF_RECORD ?= --record
.PHONY: own-checks signoff-tile signoff-array
own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)

signoff-tile: tile-final
	signoff run signoff/nbe_tile.toml $(SIGNOFF_RECORD) --out build/signoff/nbe_tile -j $(TILE_SIGNOFF_JOBS)

signoff-array: array-final
	signoff run signoff/nbe_array.toml $(SIGNOFF_RECORD) --out build/signoff/nbe_array -j $(CORES)

signoff:
	status=0; \
	$(MAKE) --no-print-directory -j 2 -k signoff-tile array-final || status=1; \
	$(MAKE) --no-print-directory -j 2 -k signoff-array own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/nbe_tile build/nbe_array build/signoff

include tests/xreset/xreset.mk
include tests/rdc/rdc.mk
include tests/route/route.mk
include tests/flat/flat.mk
include tests/scan/array_scan.mk
include flow/views.mk
