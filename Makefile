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

# SYNTHESIS
# The platform sets its own list of cells that are not used, so the list is passed on the command line, where it wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/build/$(1)/orfs NUM_CORES=$(CORES) DONT_USE_CELLS="$(DONT_USE)"

build/nbe_tile/1_synth.v: $(TILE_RTL) flow/nbe_tile/config.mk flow/nbe_tile/units.tcl constraints/nbe_tile.func.sdc
	@mkdir -p $(@D)/logs
	$(call orfs,nbe_tile) $(CURDIR)/build/nbe_tile/orfs/results/asap7/nbe_tile/base/1_2_yosys.v > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	cp build/nbe_tile/orfs/results/asap7/nbe_tile/base/1_2_yosys.v $@

build/nbe_array/1_synth.v: $(ARRAY_RTL) $(TILE_VIEWS) flow/nbe_array/config.mk flow/nbe_array/units.tcl constraints/nbe_array.func.sdc
	@mkdir -p $(@D)/logs
	$(call orfs,nbe_array) $(CURDIR)/build/nbe_array/orfs/results/asap7/nbe_array/base/1_2_yosys.v > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; false)
	cp build/nbe_array/orfs/results/asap7/nbe_array/base/1_2_yosys.v $@

# LAYOUT STAGES
# stage LEVEL, INPUT, SCRIPT: one OpenROAD session that reads INPUT and writes the target.
stage = mkdir -p $(@D)/logs && \
  LEVEL=$(1) BUILD_DIR=build/$(1) INPUT=$(2) SDC=constraints/$(1).func.sdc DONT_USE="$(DONT_USE)" \
  $(OPENROAD) scripts/$(3).tcl > $(@D)/logs/$(basename $(@F)).log 2>&1 || (tail -20 $(@D)/logs/$(basename $(@F)).log; false)

SETTINGS = scripts/load.tcl flow/settings.tcl flow/$(1)/settings.tcl

build/nbe_tile/2_floorplan.odb: build/nbe_tile/1_synth.v scripts/tile_floorplan.tcl scripts/scan_swap.tcl scripts/vt_swap.tcl $(call SETTINGS,nbe_tile)
	$(call stage,nbe_tile,$<,tile_floorplan)

build/nbe_tile/3_pdn.odb: build/nbe_tile/2_floorplan.odb scripts/tile_pdn.tcl $(call SETTINGS,nbe_tile)
	$(call stage,nbe_tile,$<,tile_pdn)

build/nbe_tile/4_pins.odb: build/nbe_tile/3_pdn.odb scripts/tile_pins.tcl $(call SETTINGS,nbe_tile)
	$(call stage,nbe_tile,$<,tile_pins)

build/nbe_array/2_floorplan.odb: build/nbe_array/1_synth.v scripts/array_floorplan.tcl scripts/scan_swap.tcl scripts/vt_swap.tcl $(call SETTINGS,nbe_array)
	$(call stage,nbe_array,$<,array_floorplan)

build/nbe_array/3_pdn.odb: build/nbe_array/2_floorplan.odb scripts/array_pdn.tcl $(call SETTINGS,nbe_array)
	$(call stage,nbe_array,$<,array_pdn)

build/nbe_array/4_pins.odb: build/nbe_array/3_pdn.odb scripts/array_pins.tcl $(call SETTINGS,nbe_array)
	$(call stage,nbe_array,$<,array_pins)

build/%/5_global_place.odb: build/%/4_pins.odb scripts/global_place.tcl constraints/%.func.sdc
	$(call stage,$*,$<,global_place)

build/%/6_place.odb: build/%/5_global_place.odb scripts/detail_place.tcl
	$(call stage,$*,$<,detail_place)

build/nbe_tile/6_place.png: build/nbe_tile/6_place.odb scripts/layout_image.py
	python3 scripts/layout_image.py build/nbe_tile/6_place.def $@

build/nbe_array/6_place.png: build/nbe_array/6_place.odb scripts/layout_image.py
	python3 scripts/layout_image.py build/nbe_array/6_place.def $@ $(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef build/nbe_tile/views/nbe_tile.lef

# TILE VIEWS
# The array is synthesized and placed against an abstract and timing views of the placed tile, written one corner per session. CI takes them from the global placement, which serves the array's synthesis as well.
TILE_VIEW_SOURCE ?= 6_place
$(TILE_VIEWS) &: build/nbe_tile/$(TILE_VIEW_SOURCE).odb scripts/tile_views.tcl
	mkdir -p build/nbe_tile/logs
	for corner in slow typical fast; do \
	  LEVEL=nbe_tile BUILD_DIR=build/nbe_tile INPUT=$< SDC=constraints/nbe_tile.func.sdc DONT_USE="$(DONT_USE)" CORNERS=$$corner \
	    $(OPENROAD) scripts/tile_views.tcl > build/nbe_tile/logs/views_$$corner.log 2>&1 || exit 1; \
	done

# CHECKS
# CI holds the tile's global placement to the floorplan; the array is checked once it is legalized.
build/nbe_tile/floorplan_check.txt: build/nbe_tile/5_global_place.odb
build/nbe_array/floorplan_check.txt: build/nbe_array/6_place.odb
build/%/floorplan_check.txt: scripts/check_floorplan.tcl scripts/check_%.tcl
	LEVEL=$* BUILD_DIR=build/$* INPUT=$(filter %.odb,$^) SDC=constraints/$*.func.sdc DONT_USE="$(DONT_USE)" \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

.PHONY: synth place tile array floorplan-check floorplan-check-case design early ci clean
synth: build/nbe_tile/1_synth.v build/nbe_array/1_synth.v
tile: build/nbe_tile/6_place.odb build/nbe_tile/6_place.png
array: build/nbe_array/6_place.odb build/nbe_array/6_place.png
place: tile array

floorplan-check: build/nbe_tile/floorplan_check.txt

# The checker must fail on this damaged copy of the placed tile, and for the pin that left the south edge.
floorplan-check-case: build/nbe_tile/5_global_place.odb tests/cases/floorplan_bad_tile.tcl
	! LEVEL=nbe_tile BUILD_DIR=build/nbe_tile INPUT=$< SDC=constraints/nbe_tile.func.sdc DONT_USE="$(DONT_USE)" \
	  CASE=tests/cases/floorplan_bad_tile.tcl $(OPENROAD) scripts/check_floorplan.tcl > build/nbe_tile/floorplan_check_case.txt 2>&1
	grep -E '^(FAIL|pass|floorplan)' build/nbe_tile/floorplan_check_case.txt
	grep -q '^FAIL  all [0-9]* signal pins are on the south edge (clk)' build/nbe_tile/floorplan_check_case.txt

design:
	signoff run signoff/nbe_tile.toml --only lock,design,bench --out build/signoff/nbe_tile.design -j $(CORES)
	signoff run signoff/nbe_array.toml --only lock,design,bench --out build/signoff/nbe_array.design -j $(CORES)

early: build/nbe_tile/5_global_place.odb build/nbe_array/1_synth.v
	signoff run signoff/nbe_tile.toml --early build/nbe_tile/5_global_place.odb --out build/signoff/nbe_tile.early -j $(CORES)
	signoff run signoff/nbe_array.toml --early build/nbe_array/1_synth.v --out build/signoff/nbe_array.early -j $(CORES)

ci:
	$(MAKE) TILE_VIEW_SOURCE=5_global_place design early floorplan-check floorplan-check-case

clean:
	rm -rf build/nbe_tile build/nbe_array build/signoff
