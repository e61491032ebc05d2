# Spare cells, placed in clusters after global placement and before the scan
# chains are stitched, so that their flops join the clock tree and the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scripts/spare_mix.tcl

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc centroid_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [spare_centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# registers of the level, as points
set register_points {}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lappend register_points [spare_centre $inst]
  foreach {unit pattern} $spare_units {
    if {[regexp $pattern [$inst getName]]} {
      dict lappend unit_registers $unit $inst
      break
    }
  }
}

# A level may keep clusters out of some areas (spare_keepouts, {x0 y0 x1 y1} in
# um). The centre of a span of half-width half in a row moves east, or else
# west, out of each of them; "" where it cannot.
if {![info exists spare_keepouts]} {
  set spare_keepouts {}
}
proc keepout_x {box x half} {
  global spare_keepouts dbu
  set x [expr {min(max($x, [$box xMin] + $half), [$box xMax] - $half)}]
  foreach keepout $spare_keepouts {
    lassign [lmap value $keepout {expr {$value * $dbu}}] x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || $x + $half <= $x0 || $x - $half >= $x1} {
      continue
    }
    if {$x1 + $half <= [$box xMax] - $half + 1} {
      set x [expr {$x1 + $half}]
    } elseif {$x0 - $half >= [$box xMin] + $half - 1} {
      set x [expr {$x0 - $half}]
    } else {
      return ""
    }
  }
  return $x
}

# A seed off the rows that may take a cluster moves to where its cluster will
# stand: the nearest point of a row wide enough.
proc snap_seed {x y} {
  global block dbu cluster_width cluster_min_row spare_keepouts
  set width [expr {max($cluster_width, $cluster_min_row) * $dbu}]
  set kept_out 0
  foreach keepout $spare_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set kept_out 1
    }
  }
  if {!$kept_out} {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box dx] >= $width && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] &&
          [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        return [list $x $y]
      }
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} {
      continue
    }
    set row_x [keepout_x $box [expr {$x * $dbu}] [expr {$cluster_width * $dbu / 2}]]
    if {$row_x eq ""} {
      continue
    }
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($row_x - $x * $dbu) + abs($row_y - $y * $dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [expr {$row_x / $dbu}] [expr {$row_y / $dbu}]]
    }
  }
  if {$best eq ""} {
    error "spare cells: no row reaches $x $y"
  }
  return [lrange $best 1 2]
}

# seeds: one beside each unit of the data flow
set seeds {}
foreach {unit pattern} $spare_units {
  if {![dict exists $unit_registers $unit]} {
    error "spare cells: no register matches $unit ($pattern)"
  }
  lappend seeds [list $unit {*}[snap_seed {*}[centroid_of [dict get $unit_registers $unit]]]]
}

# then one more where a register is still out of reach, at the middle of the
# uncovered registers around the farthest one
proc distance_to_seeds {point seeds} {
  lassign $point x y
  set best 1e30
  foreach seed $seeds {
    set best [expr {min($best, abs($x - [lindex $seed 1]) + abs($y - [lindex $seed 2]))}]
  }
  return $best
}
set limit [expr {$spare_reach - $seed_margin}]
set added 0
while 1 {
  set farthest ""
  set uncovered {}
  foreach point $register_points {
    set distance [distance_to_seeds $point $seeds]
    if {$distance > $limit} {
      lappend uncovered $point
      if {$farthest eq "" || $distance > [lindex $farthest 0]} {
        set farthest [list $distance {*}$point]
      }
    }
  }
  if {$farthest eq ""} {
    break
  }
  lassign $farthest - far_x far_y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach point $uncovered {
    lassign $point x y
    if {abs($x - $far_x) + abs($y - $far_y) <= $limit / 2} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  incr added
  set seed [snap_seed [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[distance_to_seeds [list $far_x $far_y] [list [list reach$added {*}$seed]]] > $limit} {
    set seed [snap_seed $far_x $far_y]
  }
  if {[distance_to_seeds [list $far_x $far_y] [list [list reach$added {*}$seed]]] > $limit} {
    error "spare cells: no row within $limit um of register at $far_x $far_y"
  }
  lappend seeds [list reach$added {*}$seed]
}
puts "spare cells: [llength $seeds] clusters, $added of them for the reach of $spare_reach um"

# Cells of a cluster fill rows of cluster_width from the seed's nearest rows,
# away from cells that are already fixed, and are fixed there themselves, so
# that legalization neither splits the cluster nor moves it (the loader's
# cluster had scattered over 400 um before).
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend fixed_boxes [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  }
}

proc span_is_free {row x0 x1} {
  global fixed_boxes
  set y [[$row getBBox] yMin]
  foreach {xmin xmax ymin} $fixed_boxes {
    if {$ymin == $y && $xmin < $x1 && $xmax > $x0} {
      return 0
    }
  }
  return 1
}

# a list of rows of cells, each row no wider than width
proc pack_rows {cells width} {
  set rows {}
  set row {}
  set used 0
  foreach cell $cells {
    set cell_width [[$cell getMaster] getWidth]
    if {$used + $cell_width > $width && [llength $row]} {
      lappend rows $row
      set row {}
      set used 0
    }
    lappend row $cell
    incr used $cell_width
  }
  lappend rows $row
  return $rows
}

proc place_fixed {cells seed_x seed_y width {keep_out 1}} {
  global block dbu fixed_boxes
  set width [expr {round($width * $dbu)}]
  set packed [pack_rows $cells $width]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < max($width, $::cluster_min_row * $dbu)} {
      continue
    }
    set site [$row getSpacing]
    set x0 [expr {min(max(round($seed_x * $dbu) - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    if {$keep_out} {
      set centre [keepout_x $box [expr {$x0 + $width / 2.0}] [expr {$width / 2.0}]]
      if {$centre eq ""} {
        continue
      }
      set x0 [expr {round($centre - $width / 2.0)}]
    }
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
    if {![span_is_free $row $x0 [expr {$x0 + $width}]]} {
      continue
    }
    set distance [expr {abs($x0 + $width / 2.0 - $seed_x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0 - $seed_y * $dbu)}]
    lappend candidates [list $distance $row $x0]
  }
  if {[llength $candidates] < [llength $packed]} {
    error "spare cells: no room near $seed_x $seed_y"
  }
  set nearest [lrange [lsort -real -index 0 $candidates] 0 [expr {[llength $packed] - 1}]]
  set chosen [lsort -command {apply {{a b} {expr {[[[lindex $a 1] getBBox] yMin] - [[[lindex $b 1] getBBox] yMin]}}}} $nearest]
  foreach row_cells $packed entry $chosen {
    lassign $entry distance row x
    set box [$row getBBox]
    foreach cell $row_cells {
      $cell setOrient [$row getOrient]
      $cell setLocation $x [$box yMin]
      $cell setPlacementStatus FIRM
      lappend fixed_boxes $x [expr {$x + [[$cell getMaster] getWidth]}] [$box yMin]
      incr x [[$cell getMaster] getWidth]
    }
  }
}

proc spare_cell {name master_name} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "spare cells: cannot create $name"
  }
  return $inst
}

# Spare flops take the ungated clk, and those of a unit in spare_clocks that
# unit's clock, so that a fix in the fabric domain has flops of its own clock.
if {![info exists spare_clocks]} {
  set spare_clocks {}
}
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set spare_area 0.0
set spare_cells {}
foreach seed $seeds {
  lassign $seed unit seed_x seed_y
  set prefix spare_$unit
  set cells {}
  set low_loads {}
  set high_loads {}

  for {set index 0} {$index < $spare_flops} {incr index} {
    set flop [spare_cell ${prefix}_flop$index $spare_flop]
    set q [odb::dbNet_create $block ${prefix}_flop${index}_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm SCD] connect $q
    [$flop findITerm SCE] connect $scan_enable
    set clock [expr {[dict exists $spare_clocks $unit] ? [dict get $spare_clocks $unit] : "clk"}]
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    lappend low_loads [$flop findITerm D]
    lappend high_loads [$flop findITerm RESET_B]
    lappend cells $flop
  }
  foreach {master_name count} $spare_gates {
    regexp {^sg13g2_(.+)$} $master_name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set gate [spare_cell ${prefix}_${kind}_$index $master_name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend low_loads $iterm
        }
      }
      lappend cells $gate
    }
  }

  # ties, each with at most tie_loads inputs
  foreach {level_name loads master_name pin} [list lo $low_loads sg13g2_tielo L_LO hi $high_loads sg13g2_tiehi L_HI] {
    for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
      set index [expr {$first / $tie_loads}]
      set tie [spare_cell ${prefix}_tie_$level_name$index $master_name]
      # a netlist cannot give a wire and a cell one name
      set net [odb::dbNet_create $block ${prefix}_$level_name$index]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend cells $tie
    }
  }

  foreach cell $cells {
    incr spare_count
    set spare_area [expr {$spare_area + [[$cell getMaster] getWidth] * double([[$cell getMaster] getHeight]) / $dbu / $dbu}]
  }
  place_fixed $cells $seed_x $seed_y $cluster_width
  lappend spare_cells {*}$cells
}

# Gates and ties are kept from repair and clean-up, and flops stay free for the
# tree builder. global_connect passes over cells that may not be touched, so it
# gives them their supply pins first.
global_connect
foreach cell $spare_cells {
  if {[$cell findITerm CLK] eq "NULL"} {
    $cell setDoNotTouch 1
  }
}
puts [format "spare cells: %d cells, %.1f um2" $spare_count $spare_area]

# Revision cells: each bit's unconnected cell is fixed beside its connected
# twin, so that a change of the bit is a short wire, and all of them are kept.
# Left free, detailed placement moved open cells up to 230 um away.
if {[info exists revision_pattern]} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $revision_pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      regexp {\[(\d+)\\?\]} [$inst getName] -> bit
      dict lappend pairs $bit $inst
    }
  }
  if {[dict size $pairs] != 8} {
    error "revision cells: [dict size $pairs] bits found, not 8"
  }
  dict for {bit cells} $pairs {
    set connected {}
    set unconnected {}
    foreach cell $cells {
      set net NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [$net getITermCount] > 1} {
        lappend connected $cell
      } else {
        lappend unconnected $cell
      }
    }
    if {[llength $connected] != 1 || [llength $unconnected] != 1} {
      error "revision bit $bit: [llength $connected] connected and [llength $unconnected] unconnected cells"
    }
    set pair [concat $connected $unconnected]
    lassign [[lindex $connected 0] getLocation] x y
    set width 0
    foreach cell $pair {
      incr width [[$cell getMaster] getWidth]
    }
    place_fixed $pair [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($width) / $dbu}] 0
  }
  puts "revision cells: [dict size $pairs] pairs"
}
