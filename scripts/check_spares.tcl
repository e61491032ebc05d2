# usage: DB=file.odb openroad -no_init -exit scripts/check_spares.tcl
# Every register lies within the spare reach of a complete cluster, measured
# between centres as a route runs.
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

set database $::env(DB)
if {[catch {read_db $database} message]} {
  puts "spare cells: FAIL (cannot read $database: $message)"
  exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set level [$block getName]
source flow/scripts/spare_mix.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the mix of a complete cluster, ties included
set expected [dict create $spare_flop $spare_flops]
set low_inputs $spare_flops
foreach {master_name count} $spare_gates {
  dict incr expected $master_name $count
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr low_inputs $count
    }
  }
}
dict set expected sg13g2_tielo [expr {($low_inputs + $tie_loads - 1) / $tie_loads}]
dict set expected sg13g2_tiehi [expr {($spare_flops + $tie_loads - 1) / $tie_loads}]

# A cluster is complete while it holds the whole mix, every gate and flop input
# but the flops' clock, scan and enable pins is on a tie net of its own
# cluster, every gate output is open, and gates and ties are kept from repair.
set clusters [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> unit]} {
    dict lappend clusters $unit $inst
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  fail "no register in $database"
}

proc cluster_problem {unit cells} {
  global expected
  set counts [dict create]
  set ties {}
  foreach cell $cells {
    dict incr counts [[$cell getMaster] getName]
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getNet]
        }
      }
    }
  }
  dict for {master count} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      return "$found of $count $master"
    }
  }
  if {[dict size $counts] != [dict size $expected]} {
    return "cells outside the mix"
  }
  foreach cell $cells {
    set name [$cell getName]
    set flop [expr {[$cell findITerm CLK] ne "NULL"}]
    if {!$flop && ![$cell isDoNotTouch]} {
      return "$name is not kept from repair"
    }
    if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$flop && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
          return "$name/$pin is in use"
        }
      } elseif {[$iterm isInputSignal] && !($flop && $pin in {CLK SCD SCE})} {
        if {$net eq "NULL" || [lsearch -exact $ties $net] < 0} {
          return "$name/$pin is not tied in its cluster"
        }
      }
    }
  }
  return ""
}

# and its cells stand together, each within cluster_spread of its centre
set cluster_spread 30.0
set complete {}
dict for {unit cells} $clusters {
  set problem [cluster_problem $unit $cells]
  lassign {0 0} sum_x sum_y
  foreach cell $cells {
    lassign [centre $cell] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  foreach cell $cells {
    lassign [centre $cell] x y
    if {$problem eq "" && abs($x - $centre_x) + abs($y - $centre_y) > $cluster_spread} {
      set problem [format "%s lies %.1f um from the cluster's centre" [$cell getName] [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    }
  }
  if {$problem eq ""} {
    lappend complete [list $unit $centre_x $centre_y]
  } else {
    puts "cluster $unit incomplete: $problem"
  }
}
if {![llength $complete]} {
  fail "no complete spare cluster in $database"
}

# the register farthest from every complete cluster
set worst {0 "" ""}
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest {1e30 ""}
  foreach cluster $complete {
    lassign $cluster unit cluster_x cluster_y
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance $unit]
    }
  }
  if {[lindex $nearest 0] > [lindex $worst 0]} {
    set worst [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
  }
}
lassign $worst distance register unit
set summary [format "%d registers, %d of %d clusters complete" [llength $registers] [llength $complete] [dict size $clusters]]
if {[llength $complete]} {
  append summary [format ", farthest register %s at %.1f um from cluster %s" $register $distance $unit]
  if {$distance > $spare_reach} {
    fail "register $register lies $distance um from the nearest complete cluster"
  }
}
append summary [format ", reach %.1f um" $spare_reach]

if {$failures} {
  puts "spare cells: FAIL ($summary; $database)"
  exit 1
}
puts "spare cells: PASS ($summary; $database)"
exit 0
