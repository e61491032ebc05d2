# The tree builder may clone a clock gate whose registers the placer split
# apart (u_station5.g_slot[0].u_gate on a trial floorplan). A clone is a new
# gate on the enable of an old one, which the balance and the equivalence of
# gate and enable do not expect, so the stage stops.
proc clock_gate_enables {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
      dict set gates [$inst getName] [[[$inst findITerm GATE] getNet] getName]
    }
  }
  return $gates
}

proc check_clock_gate_clones {before} {
  set clones {}
  dict for {name enable} [clock_gate_enables] {
    if {[dict exists $before $name]} {
      continue
    }
    set originals {}
    dict for {old old_enable} $before {
      if {$old_enable eq $enable} {
        lappend originals $old
      }
    }
    lappend clones "$name (clone of [expr {[llength $originals] ? [join $originals {, }] : {no gate on its enable}}])"
  }
  if {[llength $clones]} {
    error "the tree builder cloned [llength $clones] clock gates: [join $clones {; }]"
  }
  puts "clock gates: [dict size $before], none cloned"
}
