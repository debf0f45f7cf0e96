export PROJECT_DIR ?= $(CURDIR)

export DESIGN_NAME = nbe_tile
export PLATFORM = asap7

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/common/nbe_pkg.sv \
                        $(PROJECT_DIR)/rtl/common/nbe_tmul.sv \
                        $(PROJECT_DIR)/rtl/common/nbe_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/nbe_tile.func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Only the tile's units keep their modules (units.tcl). Kept multipliers stopped constants at their ports and cost 16,000 cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/nbe_tile/units.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
