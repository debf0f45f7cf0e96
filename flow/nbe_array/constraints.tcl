# The chains' ends lie far from their ports at the array's edge, and only the shift mode, at 4 ns, times those paths.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to [get_ports scan_out[*]]
