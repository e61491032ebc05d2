source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/6_4_eco_grt.odb
set_layers_and_rc
source $::env(FLOW_DIR)/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set route_args [list -droute_end_iter $route_iterations -output_drc $build/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas -report_file $build/reports/eco_antenna.rpt] && $round < $antenna_iterations} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr round
}

set violations [detailed_route_num_drvs]
puts "eco route violations $violations, antenna rounds $round"

write_db $build/6_4_eco.odb
