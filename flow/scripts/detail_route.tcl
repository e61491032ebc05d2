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
# Where a pin breaks the rule in two rounds running, the router has joined its
# diode above the layer at fault, and routing the net anew gave the same wires
# (run top-r32). Such a pin gets a buffer beside it instead, whose larger gate
# takes the long wire: sg13g2_buf_8's input has 3.2 times the gate of a flop's
# scan input.
set antenna_buffer sg13g2_buf_8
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
set block [ord::get_db_block]
set round 0
set failing {}
set buffered 0
while {[check_antennas -report_file $build/reports/route_antenna.rpt] && $round < $antenna_iterations} {
  set pins [antenna_pins $build/reports/route_antenna.rpt]
  set again {}
  foreach pin $pins {
    if {$pin in $failing} {
      lappend again $pin
    }
  }
  set failing $pins
  if {[llength $again]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    foreach pin $again {
      lassign $pin net_name inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_buffer] antenna_buffer$buffered]
      set out [odb::dbNet_create $block antenna_buffer${buffered}_out]
      $iterm disconnect
      $iterm connect $out
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "antenna round [expr {$round + 1}]: $inst_name/$pin_name on [$net getName] takes antenna_buffer$buffered"
      incr buffered
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    global_route -end_incremental
  }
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
