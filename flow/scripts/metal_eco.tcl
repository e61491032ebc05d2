source $::env(FLOW_DIR)/scripts/load.tcl
set prefix $::env(ECO_PREFIX)
source $::env(FLOW_DIR)/$level/route.tcl
load_design $build/start.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# every cell, fill included, with its master and place
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend states [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $states]
}
set cells_start [cell_states]
set handle [open $build/reports/metal_cells_start.txt w]
puts $handle [join $cells_start \n]
close $handle

# the patch
proc patch_error {line message} {
  error "$::env(ECO_PATCH) line $line: $message"
}
proc find_iterm {line instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    patch_error $line "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    patch_error $line "$instance has no pin $pin"
  }
  return $iterm
}

# A net is named, or given as INSTANCE/PIN for the net on that pin, because
# the flow names the nets that it adds by number.
proc find_net {line name} {
  if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
    set net [[find_iterm $line $instance $pin] getNet]
    if {$net eq "NULL"} {
      patch_error $line "$name is open"
    }
    return $net
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    patch_error $line "no net $name"
  }
  return $net
}

set changes {}
set handle [open $::env(ECO_PATCH)]
set number 0
foreach text [split [read $handle] \n] {
  incr number
  # names keep their backslashes, so a line is split at blanks, not read as a list
  set text [regexp -all -inline {\S+} [regsub {#.*$} $text ""]]
  if {![llength $text]} {
    continue
  }
  switch -- [lindex $text 0] {
    net {
      if {[llength $text] != 2} {
        patch_error $number "expected: net NAME"
      }
    }
    connect {
      if {[llength $text] != 4} {
        patch_error $number "expected: connect INSTANCE PIN NET"
      }
    }
    disconnect {
      if {[llength $text] != 3} {
        patch_error $number "expected: disconnect INSTANCE PIN"
      }
    }
    default {
      patch_error $number "unknown change [lindex $text 0]"
    }
  }
  lappend changes [list $number {*}$text]
}
close $handle
if {![llength $changes]} {
  error "$::env(ECO_PATCH) holds no change"
}

# The global router follows the changes, so that it routes only the changed
# nets and keeps the guides of the others.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# A spare gate or tie cell may not be touched by repair, so its mark is lifted
# while its pin moves.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
  return $old
}

set touched [dict create]
set moved_cells {}
set log {}
foreach change $changes {
  set arguments [lassign $change number kind]
  switch -- $kind {
    net {
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {
        patch_error $number "net $name exists"
      }
      odb::dbNet_create $block $name
      lappend log "net $name"
    }
    connect {
      lassign $arguments instance pin name
      set iterm [find_iterm $number $instance $pin]
      set net [find_net $number $name]
      set name [$net getName]
      set old [move_pin $iterm $net]
      lappend moved_cells $instance
      dict set touched $name 1
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      lappend log "connect $instance/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $name"
    }
    disconnect {
      # an open input floats, so a freed input goes back to a tie net instead
      lassign $arguments instance pin
      set iterm [find_iterm $number $instance $pin]
      if {[$iterm isInputSignal]} {
        patch_error $number "$instance/$pin is an input; connect it to a tie net"
      }
      set old [move_pin $iterm NULL]
      lappend moved_cells $instance
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      lappend log "disconnect $instance/$pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}]"
    }
  }
}

# no cell may change
if {[cell_states] ne $cells_start} {
  error "the patch changed cells, which a metal-only change cannot"
}

# the changed nets lose their wires and are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "the patch changes the supply net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/metal_congestion.rpt

set handle [open $build/reports/metal_changes.rpt w]
puts $handle "patch $::env(ECO_PATCH)"
puts $handle [join $log \n]
puts $handle "\nnets routed again"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  puts $handle [format "  %-60s %d pins" $name [expr {[$net getITermCount] + [$net getBTermCount]}]]
}
close $handle
puts "metal eco: [llength $changes] changes, [dict size $touched] nets to route"

# the routing session reads the design from DEF and the guides from file, and
# routes again the wires that run near the pins that moved
write_db $build/${prefix}_grt.odb
write_def $build/${prefix}_grt.def
write_guides $build/${prefix}.guide
set handle [open $build/${prefix}_cells.txt w]
puts $handle [join [lsort -unique $moved_cells] \n]
close $handle
