source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/5_2_place.odb
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/cts.tcl

# Clock nets that drive no register are routed on the trunk's layers, so they
# are estimated on Metal5.
set_wire_rc -clock -layer Metal5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [microns $x] [microns $y]]
}

# The row nearest to a point, and the site under it. A point in the west end's
# route channel, which has no rows, goes to the nearest row beside it.
proc place_near {inst x y} {
  global block dbu
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_off [expr {max(0.0, [$box xMin] - $x * $dbu, $x * $dbu - ([$box xMax] - $width))}]
    set distance [expr {$x_off + abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row reaches $x $y for [$inst getName]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  set column [expr {round(($x * $dbu - [$box xMin] - $width / 2.0) / $site)}]
  set column [expr {min(max($column, 0), ([$box xMax] - [$box xMin] - $width) / $site)}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + $column * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# One buffer: input on in_net, output on a new net. The net takes the name with
# a suffix, because a netlist cannot give a wire and a cell one name.
set trunk_cells {}
set trunk_nets {}
proc add_buffer {name master_name x y in_net} {
  global block trunk_cells trunk_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out_net [odb::dbNet_create $block ${name}_out]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out_net
  place_near $inst $x $y
  lappend trunk_cells $inst
  lappend trunk_nets $out_net
  return $out_net
}

# repeaters at equal steps along a path of corners
proc add_path {name points in_net} {
  global trunk_buffer trunk_segment
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set net $in_net
  for {set step 1} {$step < $steps} {incr step} {
    set left [expr {$length * $step / $steps}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set span [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$left <= $span} {
        set fraction [expr {$span > 0 ? $left / $span : 0.0}]
        set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set left [expr {$left - $span}]
    }
    set net [add_buffer ${name}_repeater$step $trunk_buffer $x $y $net]
  }
  return $net
}

# a buffer at every port
buffer_ports -inputs -outputs

# A tie cell on a macro pin goes beside the pin: the placer had left some of the
# model memories' BIST ties hundreds of microns away (run top-r3). The tree's
# legalization below moves them into the nearest row.
set moved_ties 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set macro [$load getInst]
      if {$load eq $iterm || ![[$macro getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set box [$macro getBBox]
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$box xMin] - [[$inst getMaster] getWidth]}] }
        1 { set x [$box xMax] }
        2 { set y [expr {[$box yMin] - [[$inst getMaster] getHeight]}] }
        3 { set y [$box yMax] }
      }
      $inst setLocation $x $y
      incr moved_ties
    }
  }
}
puts "tie cells beside macro pins: $moved_ties"

# columns: a tile with the bank under it, from west to east
set tiles [lsort -real -index 0 [lmap tile [instances_of xe_tile] {
  list [lindex [pin_location [$tile findITerm clk]] 0] $tile
}]]
set tiles [lmap entry $tiles {lindex $entry 1}]
set columns [llength $tiles]
set column_x [lmap tile $tiles {lindex [pin_location [$tile findITerm clk]] 0}]
set pitch [expr {([lindex $column_x end] - [lindex $column_x 0]) / ($columns - 1)}]
set west_edge [microns [[[lindex $tiles 0] getBBox] xMin]]
set banks [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set models [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]

# the logic band between the banks and the tiles
set band_low [tcl::mathfunc::max {*}[lmap bank $banks {microns [[$bank getBBox] yMax]}]]
set band_high [tcl::mathfunc::min {*}[lmap tile $tiles {microns [[$tile getBBox] yMin]}]]
set band_y [expr {($band_low + $band_high) / 2}]
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]
puts [format "band %.2f to %.2f um, %d columns on a %.2f um pitch" $band_low $band_high $columns $pitch]

# the column under a point, and the centroid of pins
proc column_of {x} {
  global west_edge pitch columns
  if {$x < $west_edge} {
    return west
  }
  return [expr {min($columns - 1, max(0, int(($x - $west_edge) / $pitch)))}]
}
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Reset trunk. The synchronized reset reaches every register of the top and
# every tile across 5 mm, and the tree that repair_design built after placement
# strings long wires behind weak buffers. It is rebuilt as a chain of strong
# buffers along the band with a tap for each column, and repair_design builds
# only the local trees below the taps.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
set driver [driver_of [[[lindex $tiles 0] findITerm rst_n] getNet]]
while {[is_buffer [$driver getInst]]} {
  set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
}
set reset_root [$driver getNet]
set reset_buffers {}
set reset_sinks {}
set nets [list $reset_root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      lappend reset_buffers [[$iterm getInst] getName]
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    } else {
      lappend reset_sinks $iterm
    }
  }
}
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
# A tile's rst_n has a tap of its own beside the pin: behind a station's local
# tree it arrived too late for the lanes' clock-gate enables (run top-r3).
set reset_groups [dict create]
foreach iterm $reset_sinks {
  set column [column_of [lindex [pin_location $iterm] 0]]
  if {[[[$iterm getInst] getMaster] getName] eq "xe_tile"} {
    set column tile_$column
  }
  dict lappend reset_groups $column $iterm
}

lassign [pin_location $driver] root_x root_y
set net [add_buffer rst_trunk_root $trunk_buffer $root_x $root_y $reset_root]
set reset_taps [dict create]
lassign [centroid [dict get $reset_groups west]] x y
dict set reset_taps west [add_buffer rst_tap_west $trunk_buffer $x $y $net]
# The first span leaves the west end as the clock's feed does, east above the
# memories and down the route channel. Straight down from the synchronizer it
# would cross memory A, which is closed to vertical routes.
set model_east [tcl::mathfunc::max {*}[lmap model $models {microns [[$model getBBox] xMax]}]]
set turn_x [expr {($model_east + $west_edge) / 2}]
set reset_y [expr {$band_y - 6 * $row_height}]
set from [list $root_x $root_y]
for {set column 0} {$column < $columns} {incr column} {
  set x [lindex $column_x $column]
  if {$column == 0} {
    set points [list $from [list $turn_x $root_y] [list $turn_x $reset_y] [list $x $reset_y]]
  } else {
    set points [list $from [list $x $reset_y]]
  }
  set net [add_path rst_trunk_$column $points $net]
  set net [add_buffer rst_trunk_$column $trunk_buffer $x $reset_y $net]
  set from [list $x $reset_y]
  if {[dict exists $reset_groups $column]} {
    lassign [centroid [dict get $reset_groups $column]] x y
    dict set reset_taps $column [add_buffer rst_tap_$column $trunk_buffer $x $y $net]
  }
  if {[dict exists $reset_groups tile_$column]} {
    lassign [centroid [dict get $reset_groups tile_$column]] x y
    dict set reset_taps tile_$column [add_buffer rst_tap_tile$column $tap_buffer $x $y $net]
  }
}
dict for {column iterms} $reset_groups {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [dict get $reset_taps $column]
  }
}
foreach net $trunk_nets {
  $net setSigType SIGNAL
}
set trunk_nets {}
puts "reset trunk: [llength $reset_buffers] buffers removed, [llength $reset_sinks] sinks on [dict size $reset_taps] taps"

# scan_en is held at 0 in func, where repair_design leaves its net to every scan
# flop unbuffered. The case analysis is lifted while it is repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# clock sinks by group
set clk_net [[$block findBTerm clk] getNet]
set groups [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [pin_location $iterm] x y
  if {[$master getName] eq "xe_tile"} {
    set group tile[lsearch $tiles $inst]
  } elseif {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set group bank[column_of $x]
  } elseif {[$master isBlock]} {
    set group models
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set group gates_[column_of $x]
  } else {
    set group flops_[column_of $x]
  }
  dict lappend groups $group $iterm
}
dict for {group iterms} $groups {
  puts [format "group %-12s %4d sinks" $group [llength $iterms]]
}

# every tile and bank sink stands alone in its group
foreach group [dict keys $groups] {
  if {[regexp {^(tile|bank)} $group] && [llength [dict get $groups $group]] != 1} {
    error "$group has [llength [dict get $groups $group]] clock pins"
  }
}

# tap points: beside each macro pin, else the centroid of the group's pins
set tap_points [dict create]
dict for {group iterms} $groups {
  lassign [centroid $iterms] x y
  if {[string match tile* $group]} {
    set y [expr {$band_high - 2 * $row_height}]
  } elseif {[string match bank* $group]} {
    set y [expr {$band_low + 2 * $row_height}]
  } elseif {[string match *_west $group] || $group eq "models"} {
    set x [expr {min($x, $west_edge - 20.0)}]
  } else {
    set y [expr {min(max($y, $band_low + 2 * $row_height), $band_high - 2 * $row_height)}]
  }
  dict set tap_points $group [list $x $y]
}

# Feed from the port to the middle of the strip: east above the model memories,
# down the route channel, then east along the band.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core_x [microns [[$block getCoreArea] xMin]]

# Slots on the column pitch: the west end is one pitch west of tile 0, and the slots
# are filled up to a power of two, so that every slot hangs at the same depth below
# the middle and the wire from the middle to each slot is equally long.
set slots [expr {$columns + 1}]
set depth [expr {int(ceil(log($slots) / log(2)))}]
set slot_x {}
for {set slot 0} {$slot < (1 << $depth)} {incr slot} {
  lappend slot_x [expr {[lindex $column_x 0] + ($slot - 1) * $pitch}]
}
set root_x [expr {([lindex $slot_x 0] + [lindex $slot_x end]) / 2}]

set clk_buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clk_trunk_port]
set net [odb::dbNet_create $block clk_trunk_port_out]
$net setSigType CLOCK
$clk_net setSigType CLOCK
[$clk_buffer findITerm A] connect $clk_net
[$clk_buffer findITerm X] connect $net
place_near $clk_buffer [expr {$core_x + 5.0}] $port_y
lappend trunk_cells $clk_buffer
lappend trunk_nets $net
set net [add_path clk_trunk_feed [list [list $core_x $port_y] [list $turn_x $port_y] \
  [list $turn_x $band_y] [list $root_x $band_y]] $net]

# one level of the tree a call: a node at the middle of its slots, or the taps of a slot
set tap_nets [dict create]
proc add_node {name first count in_net level} {
  global slot_x slots band_y row_height trunk_buffer tap_buffer tile_tap_buffer groups tap_points tap_nets
  if {$first >= $slots} {
    return
  }
  if {$count == 1} {
    set column [expr {$first - 1}]
    if {$column < 0} {
      set column west
    }
    foreach group [lsort [dict keys $groups]] {
      if {![regexp "^(tile|bank)${column}\$|_${column}\$" $group] && !($column eq "west" && $group eq "models")} {
        continue
      }
      set master [expr {[string match tile* $group] ? $tile_tap_buffer : $tap_buffer}]
      lassign [dict get $tap_points $group] x y
      dict set tap_nets $group [add_buffer clk_tap_$group $master $x $y $in_net]
    }
    return
  }
  set x [expr {([lindex $slot_x $first] + [lindex $slot_x [expr {$first + $count - 1}]]) / 2}]
  set y [expr {$band_y + (($level % 2) ? 1 : -1) * (($level + 1) / 2) * 3 * $row_height}]
  set net [add_buffer $name $trunk_buffer $x $y $in_net]
  set half [expr {$count / 2}]
  foreach child {0 1} {
    set child_first [expr {$first + $child * $half}]
    if {$child_first >= $slots} {
      continue
    }
    if {$half > 1} {
      set child_x [expr {([lindex $slot_x $child_first] + [lindex $slot_x [expr {$child_first + $half - 1}]]) / 2}]
      set child_net [add_path ${name}_${child} [list [list $x $y] [list $child_x $y]] $net]
    } else {
      set child_net $net
    }
    add_node ${name}_$child $child_first $half $child_net [expr {$level + 1}]
  }
}
add_node clk_trunk_root 0 [llength $slot_x] $net 0

# sinks move to their taps
dict for {group iterms} $groups {
  set net [dict get $tap_nets $group]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}
if {[llength [$clk_net getITerms]] != 1} {
  error "clk still has [expr {[llength [$clk_net getITerms]] - 1}] sinks besides the trunk"
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
puts "trunk: [llength $trunk_cells] buffers, [dict size $tap_nets] taps"

# Leaf trees on the taps of the top's own flops, and on every gated net. Each net
# must be named, or the trunk is buffered again and gated nets get no tree.
set leaf_nets {}
dict for {group net} $tap_nets {
  if {[regexp {^(gates|flops)_} $group]} {
    lappend leaf_nets [$net getName]
  }
}
set fclk_net [[$block findBTerm fclk] getNet]
$fclk_net setSigType CLOCK
lappend leaf_nets [$fclk_net getName]
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend leaf_nets [[$gated getNet] getName]
  }
}
source $::env(FLOW_DIR)/scripts/clock_gates.tcl
set gates_before_tree [clock_gate_enables]
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load -apply_ndr none
check_clock_gate_clones $gates_before_tree

# The tree builder leaves some roots of long gated nets with 16 loads, over the
# Liberty limit of 8. Their loads are split among added buffers of the root's
# size, in groups of neighbours.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
  if {[llength $loads] <= $cts_cluster_size} {
    continue
  }
  set loads [lsort -real -index 1 [lmap load $loads {list $load {*}[pin_location $load]}]]
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
    set pins [lmap load $group {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    incr split
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clksplit_$split -net_name clksplit_${split}_out
  }
}
puts "clock buffers added where a root drove more than $cts_cluster_size loads: $split"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps and clock gates. The gates west of the tiles get their pads on the
# global routes only. The placement estimate reads their spread as 0.4 ns
# where routed it is 0.65 ns, and a pad placed on that reading stays.
source $::env(FLOW_DIR)/scripts/clock_taps.tcl
balance_clock cts {estimate_parasitics -placement} 0.0 gates_west

# Wide wires on the trunk from the port to the pads. Only now, because
# insert_buffer gives each new net the rule of the net that it splits.
create_ndr -name clock_trunk -width "$trunk_layers *2" -spacing "$trunk_layers *2"
foreach net $trunk_nets {
  if {![string match clk_tap_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(gate)?pad_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
file delete $build/reports/clock_taps.rpt
report_clock_spread $build/reports/clock_taps.rpt "clock tree on the placement estimate"

# The tile's abstract carries no antenna data, so a long top net into a tile pin,
# or out of one into a top gate, can break the rule in the GDS while
# check_antennas passes. Every such pin gets a diode beside it. Nets that only
# cross a channel from tile to tile have no row to take one.
set diode_master [$db findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master tile_antenna_$diodes]
  [$diode findITerm A] connect $net
  place_near $diode $x $y
}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set top_pins [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        incr top_pins
      }
    }
    if {!$top_pins} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[pin_location $iterm]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[pin_location $load]
        }
      }
    }
  }
}
detailed_placement
puts "antenna diodes $diodes"

# In shift the tester's rst_n reaches the reset synchronizer directly, and its
# removal check there faces a clock that arrives through the whole tree. A delay
# cell in front of the synchronizer's reset pins covers that.
set net [[$block findBTerm rst_n] getNet]
set loads [$net getITerms]
while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
  set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  set loads [$net getITerms]
}
set reset_pins {}
foreach iterm $loads {
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    lappend reset_pins [get_pins [[$iterm getInst] getName]/RESET_B]
    lassign [pin_location $iterm] x y
  }
}
if {![llength $reset_pins]} {
  error "rst_n reaches no reset pin of the synchronizer"
}
estimate_parasitics -placement
insert_buffer -buffer_cell $reset_delay_cell -load_pins $reset_pins -location [list $x $y] \
  -buffer_name rst_delay -net_name rst_delay_out

# Port budgets count from the mean arrival at the registers, so the sdc is read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 3 > $build/reports/cts_latency.rpt
report_stage tree

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_cts.rpt

estimate_parasitics -placement
check_constraints
report_clock_latency -digits 3 >> $build/reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $build/reports/cts_hold.rpt
report_stage cts

write_db $build/6_1_cts.odb
