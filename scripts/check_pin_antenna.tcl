set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef $::env(LEF)
set inner_lefs [expr {[info exists ::env(INNER_LEFS)] ? $::env(INNER_LEFS) : ""}]
# the abstract rounds each figure to 0.1 nm2
set tolerance 0.0002

proc finish {verdict message} {
  global lef
  puts "pin antenna [file tail $lef]: $verdict ($message)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# pin figures of a LEF file, by macro and pin
proc lef_figures {file} {
  if {![file exists $file]} {
    finish FAIL "no LEF $file"
  }
  set figures {}
  set handle [open $file]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set figures $macro $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\w+)\s+([0-9.eE+-]+)(?:\s+LAYER\s+(\S+))?\s*;} $line -> key value layer]} {
      dict set figures $macro $pin [linsert [dict get $figures $macro $pin] end [list $key $value $layer]]
    }
  }
  close $handle
  return $figures
}

proc largest {entries key} {
  set result 0.0
  foreach entry $entries {
    lassign $entry name value
    if {$name eq $key && $value > $result} {
      set result $value
    }
  }
  return $result
}

if {[catch {read_db $::env(DB)} message]} {
  finish FAIL "the database was not read: $message"
}
set block [ord::get_db_block]
set level [$block getName]

set cells [lef_figures $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach file [glob -nocomplain $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef] {
  set cells [dict merge $cells [lef_figures $file]]
}
foreach file $inner_lefs {
  set cells [dict merge $cells [lef_figures $file]]
}
set abstract [lef_figures $lef]
if {![dict exists $abstract $level]} {
  finish FAIL "no macro $level in [file tail $lef]"
}
set pins [dict get $abstract $level]

# gate and diffusion areas from the database's netlist
set errors {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend errors "$name missing"
    continue
  }
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set mterm [[$iterm getMTerm] getName]
      if {![dict exists $cells [$master getName] $mterm]} {
        if {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
          lappend errors "$name: no LEF figures for [$master getName]/$mterm"
        }
        continue
      }
      set entries [dict get $cells [$master getName] $mterm]
      if {[$iterm getIoType] eq "INPUT"} {
        set gate [expr {$gate + [largest $entries ANTENNAGATEAREA]}]
      }
      set diff [expr {$diff + [largest $entries ANTENNADIFFAREA]}]
    }
  }
  set entries [dict get $pins $name]
  foreach {key expected} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diff] {
    set written [largest $entries $key]
    if {abs($written - $expected) > $tolerance} {
      lappend errors [format "%s: %s %.4f in the LEF, %.4f from the netlist" $name $key $written $expected]
    }
  }
  if {[largest $entries ANTENNAPARTIALMETALAREA] <= 0} {
    lappend errors "$name: no ANTENNAPARTIALMETALAREA"
  }
  dict unset pins $name
  incr checked
}
foreach name [dict keys $pins] {
  if {![regexp {^(VDD|VSS)} $name]} {
    lappend errors "$name in the LEF is no signal pin of $level"
  }
}

if {[llength $errors]} {
  foreach error [lrange $errors 0 19] {
    puts $error
  }
  finish FAIL "[llength $errors] differences on $checked signal pins, first: [lindex $errors 0]"
}
finish PASS "gate and diffusion areas of $checked signal pins equal the netlist's"
