# Clock taps balanced on the parasitics loaded at the time. Each tap's sinks are
# found through the buffers and gates below it; a tile's flops add the middle of
# the tile's own insertion range, which its slow view gives. Taps whose mean
# arrival at the slow corner lies more than pad_tolerance before the latest are
# padded in front, one buffer a round.
proc tile_insertion {} {
  set handle [open [block_views xe_tile]/xe_tile_slow.lib]
  set text [read $handle]
  close $handle
  set pattern {pin\("?clk"?\)\s*\{.*?timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set range {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "xe_tile_slow.lib gives no $kind clock tree path on clk"
    }
    lappend range $value
  }
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
}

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

proc slow_arrival {iterm tile_insertion} {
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
  if {[[[$iterm getInst] getMaster] getName] eq "xe_tile"} {
    set found [expr {$found + $tile_insertion}]
  }
  return $found
}

proc pad_clock_taps {stage report} {
  global pad_buffer pad_tolerance
  set block [ord::get_db_block]
  set insertion [tile_insertion]
  puts "tile insertion $insertion ns at the slow corner"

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
      set times [lmap iterm $sinks {slow_arrival $iterm $insertion}]
      dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
      set handle [open $report w]
      dict for {group mean} $means {
        puts $handle [format "%-12s %5d sinks  mean %.3f ns" $group [llength [dict get $tap_sinks $group]] $mean]
      }
      close $handle
    }
    puts [format "$stage clock round %d: target %.3f ns, earliest tap %.3f ns" $round $target \
      [tcl::mathfunc::min {*}[dict values $means]]]
    set added 0
    dict for {group mean} $means {
      if {$target - $mean <= $pad_tolerance} {
        continue
      }
      incr pads
      set tap [$block findInst clk_tap_$group]
      lassign [[$tap findITerm A] getAvgXY] found x y
      insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins clk_tap_$group/A] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clk_pad_${stage}_${group}_$round -net_name clk_pad_${stage}_${group}_${round}_out
      incr added
    }
    if {!$added} {
      break
    }
  }
  puts "$stage clock: $pads pad buffers"
  return $pads
}
