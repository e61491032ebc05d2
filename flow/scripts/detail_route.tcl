source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/6_2_grt.odb
set_layers_and_rc
source $::env(FLOW_DIR)/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list -droute_end_iter $route_iterations -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas on the routed wires
# The global routes miss some long nets, which the router lays on one layer
# across the tile. Each round adds diodes and routes the changed nets again.
set round 0
while {[check_antennas -report_file $build/reports/route_antenna.rpt] && $round < $antenna_iterations} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr round
}

set violations [detailed_route_num_drvs]
puts "route violations $violations, antenna rounds $round"
if {[check_antennas -report_file $build/reports/route_antenna.rpt]} {
  write_db $build/6_3_route_antenna.odb
  error "antenna violations left after $round rounds, see route_antenna.rpt"
}

write_db $build/6_3_route.odb
