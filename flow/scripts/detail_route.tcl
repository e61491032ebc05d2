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
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $net $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}
set round 0
set failing {}
while {[check_antennas -report_file $build/reports/route_antenna.rpt] && $round < $antenna_iterations} {
  set pins [antenna_pins $build/reports/route_antenna.rpt]
  set repeated 0
  foreach pin $pins {
    if {$pin in $failing} {
      incr repeated
    }
  }
  if {$repeated} {
    break
  }
  set failing $pins
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  incr round
}

set violations [detailed_route_num_drvs]
puts "route violations $violations, antenna rounds $round"

# A pin that breaks the rule in two rounds running had its diode joined above
# the layer at fault (run top-r32). The ECO stage gives it a buffer, routing
# only the nets that change, because a new route here laid the clock trunk
# anew as well and left it open.
set handle [open $build/reports/route_antenna_pins.txt w]
if {[check_antennas -report_file $build/reports/route_antenna.rpt]} {
  puts $handle [join [antenna_pins $build/reports/route_antenna.rpt] \n]
}
close $handle

write_db $build/6_3_route.odb
