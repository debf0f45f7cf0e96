# FLOORPLAN
set utilization 0.58
set core_margin_x [expr {$grid}]
set core_margin_y [expr {4 * $row_height}]

# PINS
set pin_layers {M3 M5}
set pin_length 0.27
set pin_strap_keepout 0.3
set pin_edge_per_pin 0.06

# ROUTING
set min_layer M2
set max_layer M5

# PLACEMENT
set place_density 0.66

# MACROS
set macro_lefs {}
set macro_libs {slow {} typical {} fast {}}

# SCAN
set scan_exempt {}
set scan_port_budget 450 ;# ps, the flow's test-port delay from the mean clock arrival
