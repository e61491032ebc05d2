# The router rips up wires beside the nets that it routes, the clock trunk among
# them, whatever their wire type (run top-r4). The ECO's nets are therefore
# routed in a scratch design read from DEF, with every other net held as special
# wiring, which the router treats as fixed, and eco_splice.tcl copies their wires
# back. On a design read from the database the router crashes in writing its pin
# access (free(): invalid pointer in dbITerm::setAccessPoint).
source $::env(FLOW_DIR)/scripts/load.tcl
set round $::env(ECO_ROUND)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "6_4_eco"}]
if {[file exists $build/${prefix}_unchanged]} {
  puts "eco round $round changed nothing"
  exit 0
}
source $::env(FLOW_DIR)/$level/route.tcl

# A metal-only change adds no cell, and an antenna diode would be one in the
# base layers, so its antenna violations are mended by jumpers to a higher
# metal only. Its cells are those whose pins it moves: a held wire can run over
# an open spare pin, which the trial of the tile showed as a short on Metal2.
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]
set antenna_repair [list $antenna_diode]
if {$metal_only} {
  lappend antenna_repair -jumper_only
}
# the halo of the top's settings, where the level's settings name none (the tile)
if {![info exists eco_release_halo]} {
  set eco_release_halo 2.0
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blackboxes {
  read_lef [block_views $block]/$block.lef
}
read_def $build/${prefix}_grt.def
set block [ord::get_db_block]

# cells that the ECO added or resized, with a halo
set halo [expr {round($eco_release_halo * [$block getDbUnitsPerMicron])}]
set areas {}
set handle [open $build/${prefix}_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  set box [[$block findInst $name] getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
close $handle

# wiring held in place
# A net with Metal1 or Metal2 wires near a changed cell is routed again instead,
# since its wires can cover the new pins.
proc hold_wiring {net} {
  global areas
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
        continue
      }
      set layer [$shape getTechLayer]
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {[$layer getRoutingLevel] <= 2} {
        foreach area $areas {
          lassign $area ax1 ay1 ax2 ay2
          if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
            odb::dbWire_destroy [$net getWire]
            return 0
          }
        }
      }
      lappend shapes [list wire $layer $x1 $y1 $x2 $y2]
    }
  }
  # The path shapes leave out the router's patches, which are offsets from the
  # last point on the current layer, and a via turns that layer over.
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
      } $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
      } $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      } $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        set wire [$net getWire]
        set x1 [expr {$x + [$wire getData $index]}]
        set y1 [expr {$y + [$wire getData [incr index]]}]
        set x2 [expr {$x + [$wire getData [incr index]]}]
        set y2 [expr {$y + [$wire getData [incr index]]}]
        if {[$layer getRoutingLevel] <= 2} {
          foreach area $areas {
            lassign $area ax1 ay1 ax2 ay2
            if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
              odb::dbWire_destroy $wire
              return 0
            }
          }
        }
        lappend shapes [list wire $layer $x1 $y1 $x2 $y2]
      }
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
    }
  }
  $net setSpecial
  return 1
}

set held 0
set routed {}
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[hold_wiring $net]} {
      incr held
      continue
    }
    lappend released [$net getName]
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend routed [$net getName]
  }
}
puts "eco route: $held nets held, [llength $routed] to route, [llength $released] of them released"

# The guides come from the ECO's incremental global route, which counted every
# net's routes. A global route here would count the held wires as blockages
# and sends nets round the west end, up to 5.5 mm long.
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $build/${prefix}.guide
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net clearGuides
  }
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getOrigin] [$inst getOrient]]
}

set route_args [list -droute_end_iter $route_iterations -output_drc $build/reports/eco${round}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# The global router counts the held wires as blockages, and its guides for the
# diodes' nets then come out marked congested, which the router refuses
# (DRT-0352). The global route above was taken with its congestion, so the
# mark is taken off again.
proc accept_congested_guides {} {
  global block
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isConnectedToTerm] [$guide isJumper]]
        odb::dbGuide_destroy $guide
      }
    }
    foreach guide $guides {
      lassign $guide layer via_layer box terminal jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $terminal
      $copy setIsJumper $jumper
    }
  }
}

# Only the routed nets can break the antenna rule, as the others are special
# here and unchanged.
set antenna_round 0
while {[check_antennas -report_file $build/reports/eco${round}_antenna.rpt] && $antenna_round < $antenna_iterations} {
  repair_antennas {*}$antenna_repair -iterations 1 -ratio_margin $antenna_margin
  accept_congested_guides
  detailed_route {*}$route_args
  incr antenna_round
}
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations, antenna rounds $antenna_round"

# diodes are the only cells that may change here
set diodes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    lappend diodes [list $name [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] $pins]
  } elseif {[dict get $places $name] ne [list [$inst getOrigin] [$inst getOrient]]} {
    error "the ECO's routing moved $name"
  }
}
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}

set handle [open $build/reports/eco${round}_route.rpt w]
puts $handle [format "%-28s %6d" "nets held" $held]
puts $handle [format "%-28s %6d" "nets routed" [llength $routed]]
puts $handle [format "%-28s %6d" "held nets released" [llength $released]]
puts $handle [format "%-28s %6d" "violations" $violations]
puts $handle [format "%-28s %6d" "antenna rounds" $antenna_round]
puts $handle [format "%-28s %6d" "diodes added" [llength $diodes]]
puts $handle "\nheld nets released"
foreach name [lsort $released] {
  puts $handle "  $name"
}
close $handle
if {$violations > 0} {
  error "$violations routing violations left, see eco_drc.rpt"
}

# the routed nets' wires, step by step, as the splice encodes them again
proc wire_steps {wire} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set step [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        set step [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        set step [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        set step [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        set step [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        set step [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        set step [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        set step [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        # getRect takes references, which Tcl cannot pass; the four offsets
        # follow one another in the wire's data.
        set index [$decoder getJunctionId]
        set step [list rect [$wire getData $index] [$wire getData [incr index]] \
          [$wire getData [incr index]] [$wire getData [incr index]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set step [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        set step [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set step [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      } default {
        error "wire of [[$wire getNet] getName]: opcode $opcode is not copied"
      }
    lappend steps $step
  }
  return $steps
}

set handle [open $build/${prefix}_wires.tcl w]
puts $handle "# generated by flow/scripts/eco_route.tcl: wires of the nets that the ECO routed"
foreach diode $diodes {
  puts $handle [list diode $diode]
}
foreach name [lsort $routed] {
  set net [$block findNet $name]
  puts $handle [list $name [wire_steps [$net getWire]]]
}
puts $handle [list released $released]
close $handle
