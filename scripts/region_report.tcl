# usage: DB=file.odb [SYNTH=1] openroad -no_init -exit scripts/region_report.tcl
# Rows and cells of the top by region. Regions are found from the macros: the
# west end's memory slots and columns below the memories' top edge and the
# strip above them, each band between the banks and the tiles, the banks' row,
# the channels, the east margin and the die margins. With SYNTH=1 the cells are
# counted by the region of their logic (flow/xe_top/regions.tcl), as the
# floorplan sizes them; otherwise by the centre of each placed cell.
set ::env(LEVEL) xe_top
set ::env(BUILD_DIR) ""
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set by_logic [expr {[info exists ::env(SYNTH)] && $::env(SYNTH)}]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# macros
set tiles {}
set banks {}
set models {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "xe_tile"} {
    lappend tiles [box_um [$inst getBBox]]
  } elseif {[string match RM_IHPSG13_1P_512x64* $master]} {
    lappend banks [box_um [$inst getBBox]]
  } elseif {[string match RM_IHPSG13_1P_64x64* $master]} {
    lappend models [box_um [$inst getBBox]]
  }
}
set tiles [lsort -real -index 0 $tiles]
set models [lsort -real -index 0 $models]
if {[llength $tiles] != 6 || [llength $banks] != 6 || [llength $models] != 2} {
  error "expected 6 tiles, 6 banks and 2 model memories"
}
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

set band_bottom [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]
set band_top [tcl::mathfunc::min {*}[lmap box $tiles {lindex $box 1}]]
set model_top [tcl::mathfunc::max {*}[lmap box $models {lindex $box 3}]]
set channel [expr {[lindex $tiles 1 0] - [lindex $tiles 0 2]}]
lassign [lindex $models 0] a_x0 - a_x1 -
lassign [lindex $models 1] b_x0 - b_x1 -
set west_x1 [lindex $tiles 0 0]
set east_x0 [lindex $tiles 5 2]

# regions, west to east
set regions [list \
  "memory A slot" [list $core_x0 $core_y0 [expr {$a_x1 + $channel}] $model_top] \
  "model column" [list [expr {$a_x1 + $channel}] $core_y0 [expr {$b_x0 - $channel}] $model_top] \
  "memory B slot" [list [expr {$b_x0 - $channel}] $core_y0 [expr {$b_x1 + $channel}] $model_top] \
  "input column" [list [expr {$b_x1 + $channel}] $core_y0 $west_x1 $model_top] \
  "west, above the memories" [list $core_x0 $model_top $west_x1 $core_y1]]
foreach box $tiles index {0 1 2 3 4 5} next [lrange $tiles 1 end] {
  set x1 [expr {$next eq "" ? [lindex $box 2] : [lindex $next 0]}]
  lappend regions "band $index" [list [lindex $box 0] $band_bottom $x1 $band_top]
}
lappend regions "bank row" [list $west_x1 $core_y0 $east_x0 $band_bottom]
foreach box $tiles next [lrange $tiles 1 end] {
  if {$next ne ""} {
    lappend regions "channels" [list [lindex $box 2] $band_top [lindex $next 0] $core_y1]
  }
}
lappend regions "tiles" [list $west_x1 $band_top $east_x0 $core_y1]
lappend regions "east margin" [list $east_x0 $core_y0 $core_x1 $core_y1]
set report_names {}
foreach {name box} $regions {
  if {$name ni $report_names} {
    lappend report_names $name
  }
}

# free rows: rows less hard blockages
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [box_um [$blockage getBBox]]
  }
}
set rows [dict create]
set macro_area [dict create]
foreach name $report_names {
  dict set rows $name 0.0
  dict set macro_area $name 0.0
}
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach {name box} $regions {
    set area [overlap_area $row_box $box]
    foreach blockage $blocked {
      lassign $row_box x0 y0 x1 y1
      lassign $box rx0 ry0 rx1 ry1
      set part [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
      set area [expr {$area - [overlap_area $part $blockage]}]
    }
    dict set rows $name [expr {[dict get $rows $name] + $area}]
  }
}

# Hold cells are followed through other hold cells to the pins that they
# delay; an SRAM's pin counts once however many cells it takes.
proc final_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[final_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# cells
set cells [dict create]
set hold_cells [dict create]
set hold_area [dict create]
set sram_pins [dict create]
set other_pins [dict create]
foreach name $report_names {
  foreach table {cells hold_cells hold_area} {
    dict set $table $name 0
  }
  dict set sram_pins $name {}
  dict set other_pins $name {}
}
if {$by_logic} {
  source $::env(FLOW_DIR)/xe_top/regions.tcl
  set logic [region_areas [cell_regions]]
  # the west end's logic is reported for the west end as a whole
  set west_logic 0.0
  dict for {region area} $logic {
    if {[regexp {^band(\d)$} $region -> index]} {
      dict set cells "band $index" $area
    } elseif {$region eq "output"} {
      dict set cells "east margin" $area
    } else {
      set west_logic [expr {$west_logic + $area}]
      puts [format "logic of region %-7s %9.0f um2" $region $area]
    }
  }
}
set outside 0.0
set sram_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]] || $by_logic} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set found ""
  foreach {name box} $regions {
    if {[inside $x $y $box]} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    set outside [expr {$outside + $area}]
    continue
  }
  dict set cells $found [expr {[dict get $cells $found] + $area}]
  if {[string match hold* [$inst getName]]} {
    dict incr hold_cells $found
    dict set hold_area $found [expr {[dict get $hold_area $found] + $area}]
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set toward_sram 0
    foreach sink [final_sinks [$output getNet]] {
      set key "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      if {[string match RM_IHPSG13_* [[[$sink getInst] getMaster] getName]]} {
        dict lappend sram_pins $found $key
        set toward_sram 1
      } else {
        dict lappend other_pins $found $key
      }
    }
    incr sram_cells $toward_sram
  }
}

# report
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "die %.2f x %.2f um, %.0f um2; core %.0f um2; die margins %.0f um2" [expr {$die_x1 - $die_x0}] \
  [expr {$die_y1 - $die_y0}] $die_area $core_area [expr {$die_area - $core_area}]]
puts [format "%-26s %10s %10s %7s %6s %9s %6s %6s" region rows_um2 cells_um2 percent hold hold_um2 sram other]
set total_rows 0.0
set total_cells 0.0
set total_hold 0
set total_sram {}
foreach name $report_names {
  set row_area [dict get $rows $name]
  set cell_area [dict get $cells $name]
  set sram [lsort -unique [dict get $sram_pins $name]]
  set other [lsort -unique [dict get $other_pins $name]]
  set percent [expr {$row_area > 0 ? [format %.1f [expr {100.0 * $cell_area / $row_area}]] : "-"}]
  puts [format "%-26s %10.0f %10.0f %7s %6d %9.0f %6d %6d" $name $row_area $cell_area $percent \
    [dict get $hold_cells $name] [dict get $hold_area $name] [llength $sram] [llength $other]]
  set total_rows [expr {$total_rows + $row_area}]
  set total_cells [expr {$total_cells + $cell_area}]
  incr total_hold [dict get $hold_cells $name]
  lappend total_sram {*}$sram
}
if {$by_logic} {
  set total_cells [expr {$total_cells + $west_logic}]
  puts [format "%-26s %10s %10.0f" "west end logic" "" $west_logic]
}
puts [format "%-26s %10.0f %10.0f %7.1f %6d %9s %6d" total $total_rows $total_cells \
  [expr {100.0 * $total_cells / $total_rows}] $total_hold "" [llength [lsort -unique $total_sram]]]
if {$outside > 0} {
  puts [format "cells outside every region: %.0f um2" $outside]
}
set pins_by_name [dict create]
foreach pin [lsort -unique $total_sram] {
  regsub {\[\d+\]$} [lindex [split $pin /] end] {} bus
  dict incr pins_by_name $bus
}
puts "hold cells toward SRAM pins: $sram_cells"
dict for {bus count} $pins_by_name {
  puts "sram pins delayed: $bus $count"
}
