yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(TOP)

# KIT CELLS AND MACROS AS BLACK BOXES
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
foreach ram {256x256 64x256 64x28} {
  read_liberty -lib $platform/lib/NLDM/fakeram7_$ram.lib
}

# ELABORATION
set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang --keep-hierarchy --ignore-assertions {*}$blackboxes --top $top {*}$::env(FILES)
hierarchy -top $top
yosys proc

# Port directions are lost in flattening, so each output port's wire is marked before it.
setattr -set port_output 1 o:*
flatten
write_json $::env(OUTPUT)
