source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/6_4_eco_grt.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the wires that the ECO kept, to find those that the router changes
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set block [ord::get_db_block]
set kept [dict create]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  } else {
    dict set kept [$net getName] [wire_data [$net getWire]]
  }
}
puts "eco route: [dict size $kept] nets keep their wires, $unrouted to route"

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

# The router also rips up kept wires around its violations, and an antenna
# round reroutes the nets that it gives diodes.
set rewired {}
dict for {name data} $kept {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_data [$net getWire]] ne $data} {
    lappend rewired $name
  }
}
set handle [open $build/reports/eco_route.rpt w]
puts $handle [format "%-28s %6d" "nets routed again" $unrouted]
puts $handle [format "%-28s %6d" "nets kept" [dict size $kept]]
puts $handle [format "%-28s %6d" "kept nets changed in routing" [llength $rewired]]
puts $handle [format "%-28s %6d" "violations" $violations]
puts $handle [format "%-28s %6d" "antenna rounds" $round]
puts $handle "\nkept nets changed in routing"
foreach name [lsort $rewired] {
  puts $handle "  $name"
}
close $handle

if {[check_antennas -report_file $build/reports/eco_antenna.rpt]} {
  write_db $build/6_4_eco_antenna.odb
  error "antenna violations left after $round rounds, see eco_antenna.rpt"
}
write_db $build/6_4_eco.odb

# timing on the routed result
# Extraction rewrites the wiring in the database, so it comes after writing it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_4_eco.spef
read_spef $build/6_4_eco.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_after.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $build/reports/eco_hold.rpt
report_stage eco_route
