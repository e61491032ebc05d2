set place_density 0.72
set timing_driven 1

set scan_chains {}
foreach index {0 1 2 3} {
  lappend scan_chains [list clk scan_in\[$index\] scan_out\[$index\]]
}
set synchronizer_pattern {*u_sync*.stage1*}
