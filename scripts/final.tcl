set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# FILL
# Decaps first, then plain fillers close the remaining gaps. Each gap takes fillers of the threshold voltage of its neighbours, so every flavour is offered.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# They are written before extraction, because the extractor reorders every wire of the database, and the reordered wires broke thousands of spacing, area and short rules at sign-off.
write_db $build/11_final.odb
write_def $build/11_final.def
write_verilog $build/11_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_final.spef
set_propagated_clock [all_clocks]
read_spef $build/11_final.spef

proc report_corners {stage} {
  foreach corner {slow fast} {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    }
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" $stage $corner {*}$figures]
  }
}
report_corners "final"

# REPORTS
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1 > $reports/11_final_${corner}_setup_ends.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1 > $reports/11_final_${corner}_hold_ends.txt
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 > $reports/11_final_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_electrical.txt
report_design_area
