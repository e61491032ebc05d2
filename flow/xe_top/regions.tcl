# Region of every cell of the top, from the registers that it feeds. A named
# register, gate or macro pin seeds its region, and each other cell takes the
# region of the nearest seed in its fan-out, so a station's logic counts with
# its band although only its registers keep the station's name.
set region_names {band0 band1 band2 band3 band4 band5 model input bridge}
set region_patterns {
  {^u_station(\d+)\.}                                          band
  {^vis_}                                                      band5
  {^(u_model_mem|u_loader|u_regs|load_|loading|chain_model_|arm|armed|int_|host_)} model
  {^(u_ahb|u_bridge|u_sync|request|response|hrdata|hresp|hreadyout|ack)}          bridge
  {^(u_input|u_reset_sync|chain_)}                             input
}

proc region_of_name {name} {
  global region_patterns
  foreach {pattern region} $region_patterns {
    if {[regexp $pattern $name -> index]} {
      return [expr {$region eq "band" ? "band$index" : $region}]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfr|sdf|dll|dlh|s?lgcp)} [[$inst getMaster] getName]]
}

proc cell_regions {} {
  set block [ord::get_db_block]
  set regions [dict create]
  set queue {}

  # seeds: registers and gates by name, macro inputs by the macro's region
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set region [region_of_name [$inst getName]]
      if {[$master getName] eq "xe_tile"} {
        regexp {(\d+)} [$inst getName] -> index
        set region band$index
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set pin_region $region
          if {[$master getName] eq "xe_tile" && [regexp {^(in_|scan_in)} [[$iterm getMTerm] getName]]} {
            set pin_region [expr {$index == 0 ? "input" : "band[expr {$index - 1}]"}]
          }
          lappend queue [list [$iterm getNet] $pin_region]
        }
      }
    } elseif {[is_register $inst]} {
      set region [region_of_name [$inst getName]]
      if {$region eq ""} {
        error "no region for register [$inst getName]"
      }
      dict set regions [$inst getName] $region
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] $region]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      set name [$bterm getName]
      set region [expr {[string match vis_* $name] || [string match scan_out* $name] ? "band5" : "bridge"}]
      lappend queue [list [$bterm getNet] $region]
    }
  }

  # breadth first through the drivers
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net region
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $regions [$inst getName]] || [[$inst getMaster] isBlock] || [is_register $inst]} {
          continue
        }
        dict set regions [$inst getName] $region
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [list [$input getNet] $region]
          }
        }
      }
    }
    set queue $next
  }

  # cells that feed nothing, ties among them, stay in the west end
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $regions [$inst getName]]} {
      dict set regions [$inst getName] input
    }
  }
  return $regions
}

proc region_areas {regions} {
  global region_names
  set block [ord::get_db_block]
  set areas [dict create]
  foreach name $region_names {
    dict set areas $name 0.0
  }
  dict for {name region} $regions {
    set master [[$block findInst $name] getMaster]
    dict set areas $region [expr {[dict get $areas $region] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $areas
}
