# the tile's own earliest and latest flop behind its clk pin, from its view
proc tile_insertion {corner} {
  set handle [open [block_views xe_tile]/xe_tile_$corner.lib]
  set text [read $handle]
  close $handle
  set pattern {pin\("?clk"?\)\s*\{.*?timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set range {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
      error "xe_tile_$corner.lib gives no $kind clock tree path on clk"
    }
    lappend range $value
  }
  return $range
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

# clock gates below a net, through buffers
proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend gates {*}[clock_gates [$output getNet]]
    }
  }
  return $gates
}

# Sinks of each unit by tap group, {group {unit sinks}}. A gated group has one
# unit for each gate, named by the gate. A flop on a gated tap outside every
# gate would be left out of the balance, so that is an error.
proc clock_units {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clk_tap_(.+)$} [$inst getName] -> group] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set units [dict create]
    if {[string match gates_* $group]} {
      set gates [clock_gates $net]
      foreach gate $gates {
        dict set units [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
      }
      if {[llength [concat {*}[dict values $units]]] != [llength [clock_sinks $net]]} {
        error "$group has sinks outside its [llength $gates] clock gates"
      }
    } else {
      dict set units $group [clock_sinks $net]
    }
    dict set groups $group $units
  }
  if {[dict size $groups] == 0} {
    error "no clock taps found"
  }
  return $groups
}

proc is_memory_group {group} {
  return [regexp {^(bank|models)} $group]
}

# arrival of the rising clock at a sink, in ns, for each corner
proc clock_arrivals {iterm side} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  set found [dict create]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> scene]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $scene]} {
        set time [tcl::mathfunc::$side $time [dict get $found $scene]]
      }
      dict set found $scene $time
    }
  }
  $paths finish
  if {[dict size $found] == 0} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return $found
}

# Earliest, latest and middle of each sink, by corner, group and unit. A
# tile's pin stands for its flops, with the tile's own range added.
proc clock_times {groups corners} {
  sta::find_timing_cmd 0
  set ranges [dict create]
  foreach corner $corners {
    dict set ranges $corner [tile_insertion $corner]
  }
  set times [dict create]
  dict for {group units} $groups {
    dict for {name iterms} $units {
      set sinks [dict create]
      foreach iterm $iterms {
        set early [clock_arrivals $iterm min]
        set late [clock_arrivals $iterm max]
        set tile [expr {[[[$iterm getInst] getMaster] getName] eq "xe_tile"}]
        foreach corner $corners {
          lassign [expr {$tile ? [dict get $ranges $corner] : {0 0}}] low high
          set first [expr {[dict get $early $corner] + $low}]
          set last [expr {[dict get $late $corner] + $high}]
          dict lappend sinks $corner [list $first $last [expr {($first + $last) / 2}]]
        }
      }
      foreach corner $corners {
        dict set times $corner $group $name [dict get $sinks $corner]
      }
    }
  }
  return $times
}

# earliest, latest and mean middle of a list of sinks
proc sink_range {sinks} {
  set middles [lmap sink $sinks {lindex $sink 2}]
  return [list [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]] \
    [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]] \
    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
}

proc group_sinks {units} {
  return [concat {*}[dict values $units]]
}

proc flop_sinks {groups} {
  set sinks {}
  dict for {group units} $groups {
    if {![is_memory_group $group]} {
      lappend sinks {*}[group_sinks $units]
    }
  }
  return $sinks
}

# Each unit is padded until its earliest flop lies in a window that ends at
# the first round's latest flop and is as wide as the widest unit, a tile as
# a rule, or as spread if that is wider. A tap is padded while its whole group
# lies below, then each gate that still does, unless its group is fixed. Top
# units thus sit low in the window, with room to move later against the
# tiles' fixed trees once routed. A unit narrower than the window may
# overshoot its floor, so it is padded while it lies below by more than the
# tolerance less half its room. The memories follow the flops' mean. Arrivals
# are read without derates, as the skew limit is.
proc balance_clock {stage update {spread 0.0} {fixed_groups {}}} {
  global pad_buffer pad_tolerance
  unset_timing_derate
  set block [ord::get_db_block]
  set groups [clock_units]
  set tap_pads 0
  set gate_pads 0
  for {set round 1} {$round <= 40} {incr round} {
    set times [dict get [clock_times $groups slow] slow]
    lassign [sink_range [flop_sinks $times]] early late mean
    if {$round == 1} {
      set widest 0.0
      dict for {group units} $times {
        if {![is_memory_group $group]} {
          foreach sinks [dict values $units] {
            lassign [sink_range $sinks] unit_early unit_late
            set widest [expr {max($widest, $unit_late - $unit_early)}]
          }
        }
      }
      puts [format "$stage clock widest unit %.3f ns" $widest]
      set widest [expr {max($widest, $spread)}]
      set floor [expr {$late - $widest}]
      puts [format "$stage clock window %.3f to %.3f ns" $floor $late]
    }
    puts [format "$stage clock round %d: flops %.3f to %.3f ns, mean %.3f ns" $round $early $late $mean]

    set pads {}
    dict for {group units} $times {
      if {[is_memory_group $group]} {
        if {$mean - [lindex [sink_range [group_sinks $units]] 2] > $pad_tolerance} {
          lappend pads clk_pad_${stage}_${group}_$round [$block findInst clk_tap_$group]
        }
        continue
      }
      set deficits [dict map {name sinks} $units {
        lassign [sink_range $sinks] unit_early unit_late
        expr {$floor - $unit_early - max(0.0, $pad_tolerance - ($widest - $unit_late + $unit_early) / 2)}
      }]
      if {[tcl::mathfunc::min {*}[dict values $deficits]] > 0} {
        lappend pads clk_pad_${stage}_${group}_$round [$block findInst clk_tap_$group]
      } elseif {[string match gates_* $group] && $group ni $fixed_groups} {
        dict for {name deficit} $deficits {
          if {$deficit > 0} {
            lappend pads clk_gatepad_${stage}_[incr gate_pads] [$block findInst $name]
          }
        }
      }
    }
    if {![llength $pads]} {
      break
    }

    # A gate's pad goes beside the driver of the gate's clock net, so that the
    # long wire still ends on a register clock and the router lays it on the
    # signal layers. Beside the gate, the pad made that wire a clock net of the
    # trunk's layers, and with 21 such wires in the west end the first global
    # route detoured nets there by millimetres.
    foreach {name inst} $pads {
      set gated [expr {[$inst findITerm GCLK] ne "NULL"}]
      set iterm [$inst findITerm [expr {$gated ? "CLK" : "A"}]]
      set place $iterm
      if {$gated} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set place $other
          }
        }
      }
      lassign [$place getAvgXY] found x y
      insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_out
    }
    incr tap_pads [llength [lsearch -all [dict keys $pads] clk_pad_*]]
    eval $update
  }
  puts "$stage clock: $tap_pads pad buffers at taps and $gate_pads at clock gates in $round rounds"
  return [expr {$tap_pads + $gate_pads}]
}

# one row of a spread report: sinks, then earliest, latest and spread by corner
proc spread_row {name corners sinks_by_corner} {
  set row [format "%-44s %5d" $name [llength [dict get $sinks_by_corner [lindex $corners 0]]]]
  foreach corner $corners {
    lassign [sink_range [dict get $sinks_by_corner $corner]] early late
    append row [format "  %7.3f %7.3f %7.3f" $early $late [expr {$late - $early}]]
  }
  return $row
}

# Each group's and the flops' spread at every corner, with the gates of gated
# groups, against the skew limit. Returns the flops' spread by corner.
proc report_clock_spread {report title} {
  global corners clock_skew_limit clock_skew_margin
  unset_timing_derate
  set groups [clock_units]
  set times [clock_times $groups $corners]
  set handle [open $report a]
  puts $handle "$title, arrivals in ns without derates"
  set header [format "%-44s %5s" group sinks]
  foreach corner $corners {
    append header [format "  %-23s" "$corner min/max/spread"]
  }
  puts $handle $header
  foreach group [lsort -dictionary [dict keys $groups]] {
    puts $handle [spread_row $group $corners [dict map {corner by_group} $times {group_sinks [dict get $by_group $group]}]]
    if {[string match gates_* $group]} {
      foreach name [lsort -dictionary [dict keys [dict get $groups $group]]] {
        puts $handle [spread_row "  $name" $corners [dict map {corner by_group} $times {dict get $by_group $group $name}]]
      }
    }
  }
  set flops [dict map {corner by_group} $times {flop_sinks $by_group}]
  puts $handle [spread_row "flops of both levels" $corners $flops]
  set spreads [dict create]
  set aim [expr {$clock_skew_limit - $clock_skew_margin}]
  foreach corner $corners {
    lassign [sink_range [dict get $flops $corner]] early late
    set spread [expr {$late - $early}]
    dict set spreads $corner $spread
    puts $handle [format "%s: flop skew %.3f ns, %.3f ns under the %.3f ns limit and %.3f ns under the %.3f ns aim" \
      $corner $spread [expr {$clock_skew_limit - $spread}] $clock_skew_limit [expr {$aim - $spread}] $aim]
  }
  puts $handle ""
  close $handle
  return $spreads
}
