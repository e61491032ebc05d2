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
set listed {}
if {[check_antennas -report_file $build/reports/route_antenna.rpt]} {
  set listed [antenna_pins $build/reports/route_antenna.rpt]
}

# OpenROAD's checker leaves out the wiring inside an SRAM behind its input,
# which the SRAM's LEF gives as the pin's ANTENNAMAXAREACAR (9.8 at a data
# input, up to 21.1 at the clock). In release 1.3's top the strict antenna
# deck found a data input at 204.5 whose net the checker had passed. Each
# SRAM input's net is checked against the kit's ratio less that share, and a
# pin over it is listed for the ECO stage's buffer.
set macro_ratio {}
foreach macro $sram_macros {
  set handle [open $kit/sg13g2_sram/lef/$macro.lef]
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)} $line -> value]} {
      if {![dict exists $macro_ratio $macro/$pin] || [dict get $macro_ratio $macro/$pin] < $value} {
        dict set macro_ratio $macro/$pin $value
      }
    }
  }
  close $handle
}
set rules {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
    lappend rules [$layer getDefaultAntennaRule] [[$layer getDefaultAntennaRule] getCAR]
  }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set key $master/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $macro_ratio $key]} {
      continue
    }
    foreach {rule ratio} $rules {
      $rule setCAR [expr {$ratio - [dict get $macro_ratio $key]}]
    }
    set entry [list [$net getName] [$inst getName] [[$iterm getMTerm] getName]]
    if {[check_antennas -net [$net getName]] && $entry ni $listed} {
      lappend listed $entry
      incr macro_pins
    }
  }
}
foreach {rule ratio} $rules {
  $rule setCAR $ratio
}
puts "SRAM inputs over the ratio less their own share: $macro_pins"

set handle [open $build/reports/route_antenna_pins.txt w]
puts $handle [join $listed \n]
close $handle

write_db $build/6_3_route.odb
