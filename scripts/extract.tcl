set ::clock_tree_built 1
source scripts/load.tcl

# The extractor reorders the database's wires, so this session writes only the parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT)
