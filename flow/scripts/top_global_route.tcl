source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/6_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/cts.tcl
source $::env(FLOW_DIR)/$level/route.tcl

# Sign-off times the slow corner with its extraction's maximum capacitance and
# the fast corner with its minimum, and gives vias the kit's resistance, ten
# times the platform's estimate. The wires of the global routes get the same,
# so that the repairs below see the delays that sign-off will read.
set rc_file [open $platform/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    foreach {corner scale} $corner_capacitance {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    foreach {corner scale} $corner_capacitance {
      set_layer_rc -corner $corner -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# No top net may route over a tile, where the tile's supply straps stand on
# Metal5, so Metal5 is obstructed over every tile.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xe_tile"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# With Metal5 as the top routing layer, the global router counts no Metal5
# capacity over a macro whose obstructions reach Metal4, although Metal5 over
# the upright model memories holds only the pads of their supply vias. For a
# complete route, those memories are read as standard cells, whose obstructions
# the router takes shape by shape, and they are blocks again before anything
# else runs. Detailed routing starts only from routes without overflow, and the
# report lists every overflowed edge.
set upright_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $sram_macros && [$inst getOrient] in {R90 R270} && $master ni $upright_masters} {
    lappend upright_masters $master
  }
}
proc route_globally {report} {
  global upright_masters congestion_iterations build
  foreach master $upright_masters {
    $master setType CORE
  }
  sta::redirect_string_begin
  set failed [catch {
    global_route -congestion_iterations $congestion_iterations -allow_congestion \
      -congestion_report_file $build/reports/$report -verbose
  } message]
  set output [sta::redirect_string_end]
  foreach master $upright_masters {
    $master setType BLOCK
  }
  puts -nonewline $output
  if {$failed} {
    error $message
  }
  set overflow [lindex [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $output] end]
  if {$overflow eq "" || $overflow > 0} {
    error "global routing left overflow '$overflow', see $report"
  }
  return $overflow
}
set overflow [route_globally congestion.rpt]
estimate_parasitics -global_routing
report_stage grt_first $overflow

# Repair against the routes. The scan enable is held at 0 in func, where
# repair_design passes over it, so its case is lifted for the repair and shift's
# load on it is buffered too.
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $held_ports {
  set_case_analysis 0 [get_ports $port]
}

# The clock taps and gates again, now on the global routes, and hold on the
# same wires. Units are padded only into a window of the skew aim less the
# tolerance, because each pad here moves hold. Balancing to the widest unit
# took 245 hold buffers where run top-r10 took 2, and the final route of that
# design detoured nets across the west end by millimetres. Balancing lifts the
# derates, and the port budgets count from the flops' mean arrival, so the
# sdc is read again after it.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/clock_taps.tcl
set clock_report $build/reports/grt_clock_taps.rpt
file delete $clock_report
report_clock_spread $clock_report "global routes before balancing"
balance_clock grt {estimate_parasitics -global_routing} \
  [expr {$clock_skew_limit - $clock_skew_margin - $pad_tolerance}]
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Wire buffers that land on routes over the tiles and memories, or beside the
# ports outside the core, go to the nearest row first, since no legal site lies
# within the placer's search from there.
global_route -start_incremental -allow_congestion
set rows [lmap row [$block getRows] {$row getBBox}]
set spans [dict create]
foreach row $rows {
  dict lappend spans [$row yMin] [list [$row xMin] [$row xMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc in_row {box} {
  global spans
  if {![dict exists $spans [$box yMin]]} {
    return 0
  }
  foreach span [dict get $spans [$box yMin]] {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
proc overlaps {box boxes} {
  foreach other $boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || ([in_row $box] && ![overlaps $box $macros])} {
    continue
  }
  set best ""
  foreach row $rows {
    set x [expr {min(max([$box xMin], [$row xMin]), [$row xMax] - [$box getDX])}]
    set distance [expr {abs($x - [$box xMin]) + abs([$row yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x [$row yMin]]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "cells moved to a row: $moved"
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_grt.rpt

# The incremental routes of the repairs leave a few edges over, so the
# detailed router gets a complete route of the repaired design.
set overflow [route_globally congestion_final.rpt]
check_antennas -report_file $build/reports/grt_antenna.rpt

estimate_parasitics -global_routing
check_constraints
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $build/reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $build/reports/grt_hold.rpt
report_stage grt $overflow

# Detailed routing starts only from a tree that leaves the margin.
set spread [dict get [report_clock_spread $clock_report "global routes after repair"] slow]
puts [format "clk flop skew at the slow corner %.3f ns" $spread]
if {$spread > $clock_skew_limit - $clock_skew_margin} {
  write_db $build/6_2_grt_skew.odb
  error [format "clk flop skew %.3f ns over %.3f ns, see grt_clock_taps.rpt" $spread [expr {$clock_skew_limit - $clock_skew_margin}]]
}

write_db $build/6_2_grt.odb
