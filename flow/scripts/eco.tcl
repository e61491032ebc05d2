source $::env(FLOW_DIR)/scripts/load.tcl
set round $::env(ECO_ROUND)
# A round starts from the routed database or from the last round's result.
set source [expr {$round == 1 ? "6_3_route" : "6_4_eco"}]
load_design $build/$source.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/cts.tcl
source $::env(FLOW_DIR)/$level/route.tcl
# sign-off's extraction corners, where the level's settings name none (the tile)
if {![info exists corner_capacitance]} {
  set corner_capacitance {slow 1.12 fast 0.88}
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics of the routed wires, as the sign-off reads them
# Extraction runs in an openroad session of its own, because it rewrites the
# wiring of every net in the database that it reads. The rewritten wires lose
# the router's patches, and their last step onto a macro pin or port is read
# back by the router as a diagonal wire (DRT-1010).
set extraction [join [list \
  "source $::env(FLOW_DIR)/scripts/load.tcl" \
  "load_design $build/$source.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
  "write_spef $build/$source.spef"] \n]
file delete $build/$source.spef
exec openroad -no_init -no_splash -exit /dev/stdin << $extraction >@ stdout 2>@ stderr

# Each corner reads the wires with sign-off's capacitance, through a copy of the
# extraction with its capacitance unit scaled. At nominal capacitance the
# register file's read path read +0.071 ns here and -0.510 ns in sign-off (run
# top-r18).
set handle [open $build/$source.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} $corner_capacitance {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "the extraction of $source gives no capacitance unit of 1 PF"
  }
  set handle [open $build/${source}_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $build/${source}_$corner.spef
}
unset nominal text
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco${round}_electrical_before.rpt
report_stage eco_start

# each cell's master and place, and each net's pins, before the changes
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# The global router follows every change from here on, so that it routes only
# the nets that change and keeps the guides of the others.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# The taps were balanced on the global routes. Padding them again here routes
# the trunk again, and on run top-r4 that left three trunk nets open.

# The scan enable is held at 0 in func, where repair_design passes over it; its
# case is lifted so that shift's load on it is repaired too. Sign-off reads 12%
# more wire capacitance at the slow corner than this extraction, so slew and
# capacitance are repaired with a margin; at 15% five model memory pins kept
# their slew misses (run top-r4).
# A buffer that a round adds drives a net that has no wire until the round is
# routed, so the round times it as a bare load. The sg13g2_buf_1 that the
# tile's rounds added on chain outputs took 0.19 to 0.20 pF of routed wire and
# 1.1 ns each (runs tile-r15 and tile-r16), so the rounds split loads and
# repair setup with drive 4 and up. Without the weak buffers repair_design took
# sg13g2_dlygate4sd3_1 instead (1.55 ns on one chain output, run tile-r17), so
# the delay cells stay out until hold is repaired.
set weak_cells {sg13g2_buf_1 sg13g2_buf_2}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $weak_cells $delay_cells]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]

# A long write-data net that reaches both model memories keeps its far pin's
# slew, which repair_design leaves alone (0.591 ns here, and 0.655 ns against
# 0.595 ns in sign-off on run top-r4). Each memory input over the limit below
# gets a buffer of its own beside the pin.
set units [$block getDbUnitsPerMicron]
set memory_buffers 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $eco_memory_slew} {
      continue
    }
    set box [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell $eco_memory_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name eco${round}_memory_[incr memory_buffers] -net_name eco${round}_memory_net_$memory_buffers
  }
}

# A pin that the route stage's diodes left over the antenna rule gets an
# sg13g2_buf_8 beside it, whose input has 3.2 times the gate area of a flop's
# scan input, so that the buffer takes the long wire.
set antenna_buffers 0
if {$round == 1 && [file exists $build/reports/route_antenna_pins.txt]} {
  set handle [open $build/reports/route_antenna_pins.txt]
  set antenna_pins [split [string trim [read $handle]] \n]
  close $handle
  foreach entry $antenna_pins {
    if {$entry eq ""} {
      continue
    }
    lassign $entry net_name inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set load [get_pins $inst_name/$pin_name]
    if {[llength $load] != 1} {
      error "antenna pin $inst_name/$pin_name not found"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location [list $x $y] \
      -buffer_name eco${round}_antenna_[incr antenna_buffers] -net_name eco${round}_antenna_net_$antenna_buffers
    puts "eco: $inst_name/$pin_name on $net_name takes eco${round}_antenna_$antenna_buffers"
  }
}

# Setup and hold are repaired only where routing left a miss or nearly so. A
# hold repair to the flow's margin added 138 hold cells on run top-r4, whose
# nets the router then took with 73 clock nets beside them, and run top-r14
# left a hold miss of -0.168 ns at the fast corner between two visibility
# output registers.
repair_timing -setup -setup_margin 0.1
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.0

# Only new and resized cells move in legalizing, so that the other routes stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build/reports/check_placement_eco.rpt

# cells that the changes added, resized, moved or removed
set added {}
set resized {}
set moved {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added [list $name $master]
  } else {
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne $master} {
      lappend resized [list $name "[lindex $old 0] -> $master"]
    } elseif {$old ne [cell_state $inst]} {
      lappend moved [list $name $master]
    } else {
      continue
    }
  }
  dict set changed $name 1
}
set removed {}
dict for {name old} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $old 0]]
  }
}

# A net is routed again when its pins changed or one of its cells did; every
# other net keeps its wires.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} {
    continue
  }
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [llength $removed] removed, [llength $rerouted] nets to route again"

# A round that changes nothing leaves its source as the result, and the routing
# and splice sessions pass it by, since the router stops on an empty guide.
set unchanged $build/6_4_eco_unchanged
file delete $unchanged
if {![llength $added] && ![llength $resized] && ![llength $moved] && ![llength $removed] && ![llength $rerouted]} {
  if {$source ne "6_4_eco"} {
    file copy -force $build/$source.odb $build/6_4_eco.odb
  }
  close [open $unchanged w]
  puts "eco: round $round changed nothing"
  exit 0
}

global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco${round}_congestion.rpt
global_connect
report_stage eco

# the routing session releases held wires around these cells
set handle [open $build/6_4_eco_cells.txt w]
foreach cell [concat $added $resized] {
  puts $handle [lindex $cell 0]
}
close $handle

set handle [open $build/reports/eco${round}_changes.rpt w]
puts $handle [format "%-16s %6d" "cells added" [llength $added]]
puts $handle [format "%-16s %6d" "cells resized" [llength $resized]]
puts $handle [format "%-16s %6d" "cells moved" [llength $moved]]
puts $handle [format "%-16s %6d" "cells removed" [llength $removed]]
puts $handle [format "%-16s %6d" "nets rerouted" [llength $rerouted]]
foreach {title cells} [list added $added resized $resized moved $moved removed $removed] {
  puts $handle "\n$title"
  foreach cell [lsort -index 0 $cells] {
    puts $handle [format "  %-60s %s" {*}$cell]
  }
}
puts $handle "\nnets rerouted"
foreach name [lsort $rerouted] {
  puts $handle "  $name"
}
close $handle

# the routing session reads the design from DEF and the guides from file
write_db $build/6_4_eco_grt.odb
write_def $build/6_4_eco_grt.def
write_guides $build/6_4_eco.guide
