# Adds antenna figures to every signal pin of the abstract in $abstract, from the
# loaded final database and the LEF files of the cells and blocks inside it.
# OpenROAD's antenna checker reads ANTENNAGATEAREA (the largest entry of the
# pin's default model) and ANTENNADIFFAREA of an instance pin and ignores the
# partial metal and cut areas, which are written for other checkers.

# gate and diffusion areas of each master's pins
set pin_gate_area {}
set pin_diff_area {}
set lef_files [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach macro $sram_macros {
  lappend lef_files $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blackboxes {
  lappend lef_files [block_views $block]/$block.lef
}
foreach lef $lef_files {
  set handle [open $lef]
  set master ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value]} {
      set key $master/$pin
      if {![dict exists $pin_gate_area $key] || [dict get $pin_gate_area $key] < $value} {
        dict set pin_gate_area $key $value
      }
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> value]} {
      set key $master/$pin
      if {![dict exists $pin_diff_area $key] || [dict get $pin_diff_area $key] < $value} {
        dict set pin_diff_area $key $value
      }
    }
  }
  close $handle
}

proc add_area {areas_name layer area} {
  upvar $areas_name areas
  if {[dict exists $areas $layer]} {
    set area [expr {[dict get $areas $layer] + $area}]
  }
  dict set areas $layer $area
}

proc box_area {box} {
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

# Metal and cut areas of each layer on the net inside this level: wire
# segments, via cuts and landing pads, and the pin shapes. Overlaps at bends
# and vias are counted twice, so the figures err on the large side.
proc net_layer_areas {net bterm} {
  set areas {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            add_area areas [[$box getTechLayer] getName] [box_area $box]
          }
        } else {
          set area [expr {[microns [expr {[$shape xMax] - [$shape xMin]}]] * [microns [expr {[$shape yMax] - [$shape yMin]}]]}]
          add_area areas [[$shape getTechLayer] getName] $area
        }
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_area areas [[$box getTechLayer] getName] [box_area $box]
    }
  }
  return $areas
}

# figures of each signal pin
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_lines {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "pin [$bterm getName] has no net"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $pin_gate_area $key] && [$iterm isInputSignal]} {
      set gate [expr {$gate + [dict get $pin_gate_area $key]}]
    }
    if {[dict exists $pin_diff_area $key]} {
      set diff [expr {$diff + [dict get $pin_diff_area $key]}]
    }
  }
  set pin_layer ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_layer [[$box getTechLayer] getName]
    }
  }
  if {$pin_layer eq ""} {
    error "pin [$bterm getName] has no shape"
  }
  set areas [net_layer_areas $net $bterm]
  set lines {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![dict exists $areas $name]} {
      continue
    }
    if {[$layer getType] eq "ROUTING"} {
      lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $areas $name] $name]
    } elseif {[$layer getType] eq "CUT"} {
      lappend lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" [dict get $areas $name] $name]
    }
  }
  if {$diff > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
  }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
  }
  dict set pin_lines [$bterm getName] $lines
  incr pin_count
}

# the figures go ahead of each pin's first PORT
set handle [open $abstract]
set text [split [read $handle] \n]
close $handle
set output {}
set pin ""
set annotated 0
foreach line $text {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    if {[dict exists $pin_lines $pin]} {
      lappend output {*}[dict get $pin_lines $pin]
      incr annotated
    }
    set pin ""
  }
  lappend output $line
}
if {$annotated != $pin_count} {
  error "antenna figures for $pin_count signal pins, but $annotated written into $abstract"
}
set handle [open $abstract w]
puts -nonewline $handle [join $output \n]
close $handle
puts "pin antenna: figures on $annotated signal pins of $abstract"
