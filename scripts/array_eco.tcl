set ::clock_tree_built 1
source scripts/load.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_propagated_clock [all_clocks]

source scripts/array_eco_common.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
constrain

report_corners "routed"
set slew_misses [slew_violations]
puts "routed: $slew_misses pins over the slew limit"

# Cells and routed clock nets before the stage's edits, so that the clock nets that it leaves as they are keep their wires through its re-route (CLOCK WIRES below).
set before [placement_snapshot]
set clock_pins_before [clock_wire_snapshot]

# CLOCK ON EXTRACTED PARASITICS
# The tree was balanced on global-route estimates. Extracted, the routed top of array-route-4 had the configuration clock's registers 122 ps later than the core clock's at SS (means over each clock's register pins in run signoff_array_5), which cost the table writes from the configuration registers into the parameter SRAMs 89 ps of setup and gave the core-to-configuration paths their hold misses; one leaf of 14 registers of the neighbor-list input and the atom store, whose buffer stood away from them, had 155.7 ps of slew at their clock pins at TT (limit 60 ps), and the port registers on it stood 48.6 ps from the mean at FF (limit 47.05 ps). The balance of the global route stage (array_clock.tcl, balance_taps) is run again here on the extracted wires, leaves included. The shared procedures measure on the extracted parasitics as they stand. Nets that the balance adds or changes have no extracted parasitics and are timed without wire; the whole top is routed and extracted again after this stage.
source scripts/array_clock.tcl
report_taps extracted "routed"

mend_clock_slew "clock slew"
balance_taps extracted 8 4 eco 1
report_taps extracted "after balance"
mend_clock_slew "clock slew after balance"
report_corners "after clock balance"

# SCAN OUTPUTS
# The scan stage of array-route-4 left the scan outputs' port buffers where the ports had been (scan_outputs.tcl): they are taken out and each chain end is buffered again along its way. The resizer cannot do this itself, since it times a changed net without wire; the new nets are extracted after the re-route.
source scripts/scan_outputs.tcl
buffer_scan_outputs 60
detailed_placement
report_corners "after scan outputs"

# WIRES OF CHANGED NETS
# After read_spef alone the resizer has no estimate for a net that it changes, so it timed every buffer that it put in without wire: this stage estimated setup -9.2 ps on the clean-checkout run of c2ff892, and the re-routed top read -133.7 ps (array-final-6). From here on only the resizer changes the top, so the placement estimates are made now and the extraction is read over them with the SDC: a net that the repair below changes is estimated again from its new pins, while the others keep their extracted parasitics (tried on the routed tile: a net cut by insert_buffer read 0.66 fF of wire against 0.71 fF extracted, and without the estimates 0.20 to 0.34 fF). Made at the start, the estimates stopped the first resizer command with EST-0104, since the balance's own edits above had left nets for them to estimate. Clock nets are estimated on M5, as the clock tree stage estimates them.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain
report_corners "constraints read again"

# HOLD BUFFERS ON SETUP MISSES
# Hold buffers were put in at the clock tree stage against placement estimates of the clock, which had the west line and the configuration clock late. Routed and extracted, some of them stand on paths that now miss setup: nine on each of the atom-load inputs that missed by up to 128.9 ps at SS (run signoff_array_5). Those on paths that miss setup are taken out (array_eco_common.tcl), and the hold repair below puts back what the extracted clock needs.
remove_surplus_hold_buffers 50 20
report_corners "after surplus hold buffers out"
remove_setup_hold_buffers
report_corners "after hold buffers out"

# REPAIR ON EXTRACTED PARASITICS
# As the tile's ECO stage (eco.tcl), with the electrical repair first: the top's long nets across the spine and over the SRAM row are where routed slew can exceed the estimates. The resizer reports every change to the global router, which must be running for it. The changed top is routed again whole in a session of its own (array_eco_route.tcl): the incremental global router had not finished the 10,351 nets of the first pass's changes after 45 minutes on one thread (run array-eco-1).
start_incremental_route
repair_slew_setup $slew_misses 25 20
repair_hold 15 5
detailed_placement
check_placement -verbose
global_connect
report_corners "after repair"
puts "after repair: [slew_violations] pins over the slew limit on the old wires and estimates"
report_design_area

# CLOCK WIRES (array_eco_common.tcl): the clock nets that the balance, the slew mending and the repair changed lose their wires; the others keep them through the whole re-route (KEEP_CLOCK_WIRES), since the re-route of array-eco-7, clock included, read hold -27.2 ps at FF against the repair's +5.0 ps.
remove_changed_clock_wires $before $clock_pins_before eco

write_db $build/10_eco_repair.odb
