set place_density 0.72
set timing_driven 1

set scan_chains {}
foreach index {0 1 2 3} {
  lappend scan_chains [list clk scan_in\[$index\] scan_out\[$index\]]
}
set synchronizer_pattern {*u_sync*.stage1*}

# spare clusters: the six lanes, the serializer and the chain register
set spare_units {
  lane0      {^g_lane\\?\[0\\?\]\.}
  lane1      {^g_lane\\?\[1\\?\]\.}
  lane2      {^g_lane\\?\[2\\?\]\.}
  lane3      {^g_lane\\?\[3\\?\]\.}
  lane4      {^g_lane\\?\[4\\?\]\.}
  lane5      {^g_lane\\?\[5\\?\]\.}
  serializer {^(u_serializer\.|result_)}
  chain      {^out_}
}
