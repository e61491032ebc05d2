# usage: LEVEL=xe_tile|xe_top DB=file.odb openroad -no_init -exit scripts/check_floorplan.tcl
# A database from the floorplan is held to the utilization target, a placed one to the
# keep-outs and the scan chains; pins, macros and layers are checked on both.
set level $::env(LEVEL)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc grow {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# targets
set utilization [dict get {xe_tile 58.0 xe_top 52.0} $level]
set max_layer [dict get {xe_tile Metal4 xe_top Metal5} $level]
set max_supply_layer [dict get {xe_tile Metal5 xe_top TopMetal1} $level]
set max_channel 20.0
set min_halo 2.0
set synchronizer_first {*u_sync*stage1*}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
proc above {layer limit} {
  return [expr {[lsearch $::layer_order $layer] > [lsearch $::layer_order $limit]}]
}

set cells {}
set macros {}
set placed 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
}
puts "$level: [llength $cells] cells, [llength $macros] macros, [expr {$placed ? "placed" : "floorplan"}]"

# routing layers: the flow's setting and every signal pin
source flow/$level/design.tcl
if {[above $max_routing_layer $max_layer]} {
  fail "signal routing up to $max_routing_layer, above $max_layer"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {(!$supply && [above $layer $max_layer]) || ($supply && [above $layer $max_supply_layer])} {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[above [[$box getTechLayer] getName] $max_supply_layer]} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# utilization at the floorplan: std cells over the rows left free of hard blockages
if {!$placed} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [box_um [$blockage getBBox]]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach region $blocked {
      lassign $region bx0 by0 bx1 by1
      set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
      set dy [expr {min($y1, $by1) - max($y0, $by0)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - $dx * $dy}]
      }
    }
    set row_area [expr {$row_area + $area}]
  }
  set measured [expr {100.0 * $cell_area / $row_area}]
  puts [format "utilization %.1f%%, target %.0f%%" $measured $utilization]
  if {$measured > $utilization + 0.5} {
    fail [format "utilization %.1f%% above %.0f%%" $measured $utilization]
  }
  if {$level eq "xe_tile" && $measured < $utilization - 1.5} {
    fail [format "utilization %.1f%% below %.0f%%" $measured $utilization]
  }
}

# Utilization by region of a placed top: the cells whose centre lies in the west
# end or in the band under each tile, fill left out, over the rows there.
if {$placed && $level eq "xe_top"} {
  set tile_boxes {}
  set bank_top 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "xe_tile"} {
      lappend tile_boxes [box_um [$inst getBBox]]
    } elseif {[string match RM_IHPSG13_1P_512x64* $master]} {
      set bank_top [expr {max($bank_top, [lindex [box_um [$inst getBBox]] 3])}]
    }
  }
  set tile_boxes [lsort -real -index 0 $tile_boxes]
  set band_bottom $bank_top
  set band_top [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
  set regions [list west [list 0 0 [lindex $tile_boxes 0 0] 1e9]]
  foreach box $tile_boxes index {0 1 2 3 4 5} next [lrange $tile_boxes 1 end] {
    set east [expr {$next eq "" ? [lindex $box 2] : [lindex $next 0]}]
    lappend regions band$index [list [lindex $box 0] $band_bottom $east $band_top]
  }
  foreach {name region} $regions {
    lassign $region rx0 ry0 rx1 ry1
    set cell_area 0.0
    foreach inst $cells {
      if {[regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
      }
    }
    set row_area 0.0
    foreach row [$block getRows] {
      lassign [box_um [$row getBBox]] x0 y0 x1 y1
      set dx [expr {min($x1, $rx1) - max($x0, $rx0)}]
      set dy [expr {min($y1, $ry1) - max($y0, $ry0)}]
      if {$dx > 0 && $dy > 0} {
        set row_area [expr {$row_area + $dx * $dy}]
      }
    }
    if {$row_area <= 0} {
      fail "region $name has no rows"
      continue
    }
    puts [format "region %-6s cells %9.0f um2 on rows of %9.0f um2: %.1f%%" $name $cell_area $row_area \
      [expr {100.0 * $cell_area / $row_area}]]
  }
}

# macros: inside the die, on the grid, apart, turned as planned
set grid [um [$tech getManufacturingGrid]]
set orientations {xe_tile {R0} RM_IHPSG13_1P_512x64_c2_bm_bist {MX} RM_IHPSG13_1P_64x64_c2_bm_bist {R90 R270}}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    fail "macro $name outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach value $box {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      fail "macro $name off the manufacturing grid"
      break
    }
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $orientations $master] && [$inst getOrient] ni [dict get $orientations $master]} {
    fail "macro $name is [$inst getOrient], expected [dict get $orientations $master]"
  }
  foreach {other other_box} $boxes {
    if {[overlap $box $other_box]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# tiles: one row, one pitch, channels no wider than the limit
set tiles {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "xe_tile"} {
    lappend tiles [box_um [$inst getBBox]]
  }
}
set tiles [lsort -real -index 0 $tiles]
set channels {}
for {set index 1} {$index < [llength $tiles]} {incr index} {
  lassign [lindex $tiles [expr {$index - 1}]] ax0 ay0 ax1 ay1
  lassign [lindex $tiles $index] bx0 by0 bx1 by1
  set gap [expr {$bx0 - $ax1}]
  if {$gap > $max_channel + 1e-6 || $gap < 0} {
    fail [format "channel of %.2f um between tiles %d and %d" $gap [expr {$index - 1}] $index]
  }
  if {abs($ay0 - $by0) > 1e-6} {
    fail "tiles [expr {$index - 1}] and $index not in one row"
  }
  if {$index > 1 && abs($bx0 - $ax0 - $pitch) > 1e-6} {
    fail "tile $index off the common pitch"
  }
  set pitch [expr {$bx0 - $ax0}]
  lappend channels [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
}
if {$level eq "xe_top" && [llength $tiles] != 6} {
  fail "[llength $tiles] tiles, expected 6"
}

# keep-outs: nothing in a channel, nothing within the halo of a macro
if {$placed} {
  set keepouts $channels
  foreach {name box} $boxes {
    lappend keepouts [grow $box $min_halo]
  }
  set intruders 0
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach region $keepouts {
      if {[overlap $box $region]} {
        if {$intruders < 5} {
          fail "cell [$inst getName] in a keep-out at [lrange $box 0 1]"
        }
        incr intruders
        break
      }
    }
  }
  if {$intruders > 5} {
    fail "$intruders cells in keep-outs in all"
  }
}

# pins: sides as planned
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [box_um [$bterm getBBox]]
}
proc side_of {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$x0 <= $dx0 + 1e-6} { return west }
  if {$x1 >= $dx1 - 1e-6} { return east }
  if {$y0 <= $dy0 + 1e-6} { return south }
  if {$y1 >= $dy1 - 1e-6} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $block $name]
  if {$box eq ""} {
    fail "pin $name not placed"
    continue
  }
  set side [side_of $box]
  lassign $box x0 y0 x1 y1
  if {$level eq "xe_tile"} {
    if {[regexp {^(scan_)?in} $name]} {
      set expected west
      set twin [pin_box $block [regsub {^(scan_)?in} $name {\1out}]]
      if {$twin eq "" || abs([lindex $twin 1] - $y0) > 1e-6 || abs([lindex $twin 3] - $y1) > 1e-6} {
        fail "pin $name and its out twin at different heights"
      }
    } elseif {[regexp {^(scan_)?out} $name]} {
      set expected east
    } else {
      set expected south
    }
    if {$name eq "clk" && abs(($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2) > 0.5} {
      fail "clk not at the centre of the south edge"
    }
  } else {
    if {[string match vis_* $name] || [string match scan_out* $name]} {
      set expected east
      lassign [lindex $tiles 0] tx0 ty0
      if {[llength $tiles] && $y1 > $ty0} {
        fail "pin $name above the strip"
      }
    } elseif {[string match h* $name] || $name in {fclk frst_n}} {
      set expected north
      if {[llength $tiles] && $x1 > [lindex $tiles 0 0]} {
        fail "pin $name not above the west end"
      }
    } else {
      set expected west
    }
  }
  if {$side ne $expected} {
    fail "pin $name on the $side side, expected $expected"
  }
}

# the next scan flop or the scan output on a net, through any buffers that repair added
proc chain_step {net scan output} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD" && [dict exists $scan [$inst getName]]} {
        return [list flop $inst]
      }
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        foreach output_iterm [$inst getITerms] {
          if {[$output_iterm isOutputSignal] && [$output_iterm getNet] ne "NULL"} {
            lappend nets [$output_iterm getNet]
          }
        }
      }
    }
  }
  return {none {}}
}

# scan: every flop a scan flop; once stitched, chains from scan_in to scan_out
set plain 0
set scan {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan [$inst getName] $inst
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    incr plain
  }
}
if {$placed} {
  if {$plain} {
    fail "$plain flops without scan"
  }
  set chains [dict get {xe_tile {0 1 2 3} xe_top {4 5}} $level]
  set visited 0
  foreach index $chains {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set last ""
    set reached 0
    while {$length <= [dict size $scan]} {
      lassign [chain_step $net $scan scan_out\[$index\]] kind found
      if {$kind eq "flop"} {
        incr length
        set last [$found getName]
        set net [[$found findITerm Q] getNet]
      } else {
        set reached [expr {$kind eq "port"}]
        break
      }
    }
    if {!$reached} {
      fail "chain $index does not reach scan_out\[$index\] (stops after $length flops at $last)"
    } elseif {[string match $synchronizer_first $last]} {
      fail "chain $index ends on a synchronizer's first stage $last"
    }
    puts "chain $index: $length flops"
    incr visited $length
  }
  if {$visited != [dict size $scan]} {
    fail "[dict size $scan] scan flops, [expr {$visited}] on chains"
  }
}

if {$failures} {
  puts "check_floorplan $level: FAIL ($failures)"
  exit 1
}
puts "check_floorplan $level: PASS"
