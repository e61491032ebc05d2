source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/6_3_route.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/cts.tcl
source $::env(FLOW_DIR)/$level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics of the routed wires, as the sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_route.spef
read_spef $build/6_3_route.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.rpt
report_stage eco_start

# each cell's master, to find the cells that the repair adds or resizes
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock taps again, on the extracted trunk. Each tap's sinks are found through
# the buffers and gates below it; a tile's flops add the tile's own insertion.
# Taps whose mean arrival at the slow corner lies more than the tolerance before
# the latest are padded in front, as the tree stage did against placement.
set handle [open [block_views xe_tile]/xe_tile_slow.lib]
set text [read $handle]
close $handle
set pattern {pin\("?clk"?\)\s*\{.*?timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
set tile_insertion {}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "xe_tile_slow.lib gives no $kind clock tree path on clk"
  }
  lappend tile_insertion $value
}
# the middle of the tile's own spread stands for its flops
set tile_insertion [expr {([lindex $tile_insertion 0] + [lindex $tile_insertion 1]) / 2}]
puts "tile insertion $tile_insertion ns at the slow corner"

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc slow_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq "slow"} {
      set found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrives at [get_full_name $pin] at the slow corner"
  }
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster xe_tile]} {
    set found [expr {$found + $::tile_insertion}]
  }
  return $found
}

set tap_sinks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(.+)$} [$inst getName] -> group] && [$inst findITerm X] ne "NULL"} {
    dict set tap_sinks $group [clock_sinks [[$inst findITerm X] getNet]]
  }
}
if {[dict size $tap_sinks] == 0} {
  error "no clock taps found"
}

set pads 0
for {set round 1} {$round <= 20} {incr round} {
  sta::find_timing_cmd 0
  set means [dict create]
  dict for {group sinks} $tap_sinks {
    set times [lmap iterm $sinks {slow_arrival $iterm}]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set handle [open $build/reports/eco_clock_taps.rpt w]
    dict for {group mean} $means {
      puts $handle [format "%-12s %5d sinks  mean %.3f ns" $group [llength [dict get $tap_sinks $group]] $mean]
    }
    close $handle
  }
  puts [format "eco clock round %d: target %.3f ns, earliest tap %.3f ns" $round $target [tcl::mathfunc::min {*}[dict values $means]]]
  set added 0
  dict for {group mean} $means {
    if {$target - $mean <= $pad_tolerance} {
      continue
    }
    incr pads
    set tap [$block findInst clk_tap_$group]
    lassign [[$tap findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins clk_tap_$group/A] -location [list [microns $x] [microns $y]] \
      -buffer_name clk_pad_eco_${group}_$round -net_name clk_pad_eco_${group}_${round}_out
    incr added
  }
  if {!$added} {
    break
  }
}
puts "eco clock: $pads pad buffers"

# The scan enable is held at 0 in func, where repair_design passes over it; its
# case is lifted so that shift's load on it is repaired too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells move in legalizing, so that the other routes stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build/reports/check_placement_eco.rpt

# Every net is routed again from the global routes. The router cannot read back
# its own off-grid steps onto macro pins and ports (DRT-1010), and an incremental
# run on the routed database started from 212,000 violations.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $build/reports/eco_congestion.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_eco.rpt
report_stage eco

# Detailed routing follows in a session of its own, which reads the guides from
# the database: with this session's congested global routes, the router refuses
# to run again after an antenna repair (DRT-0352).
write_db $build/6_4_eco_grt.odb
