set level $::env(LEVEL)
set lef $::env(LEF)
set tables $::env(PIN_TABLES)
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set tolerance 0.005

proc finish {verdict {reason ""}} {
  global level
  if {$verdict eq "PASS"} {
    puts "handoff views $level: PASS"
    exit 0
  }
  puts "handoff views $level: FAIL ($reason)"
  exit 1
}

foreach path [list $tech_lef $lef] {
  if {![file isfile $path]} {
    finish FAIL "missing $path"
  }
}

# abstract
if {[catch {read_lef $tech_lef} message]} {
  finish FAIL "reading $tech_lef failed: $message"
}
if {[catch {read_lef -library $lef} message]} {
  finish FAIL "reading $lef failed: $message"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq $level} {
      lappend masters $master
    }
  }
}
if {[llength $masters] != 1} {
  finish FAIL "[llength $masters] macros named $level in $lef"
}
set master [lindex $masters 0]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "lef: %s SIZE %.3f BY %.3f" $level $width $height]

# signal pins and their shapes in microns
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [list [$layer getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  dict set lef_pins [$mterm getName] $shapes
}
puts "lef: [dict size $lef_pins] signal pins"

set failures {}
foreach folder $tables {
  set table_pins [dict create]
  foreach edge {north east south west} {
    set path $folder/${level}_$edge.csv
    if {![file isfile $path]} {
      finish FAIL "missing $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle

    # comment line with the die, then the header
    if {![regexp {die ([0-9.]+) x ([0-9.]+) um} [lindex $lines 0] -> die_width die_height]} {
      finish FAIL "no die size in the first line of $path"
    }
    if {[lindex $lines 1] ne "port,bit,layer,x_um,y_um,width_um"} {
      finish FAIL "unexpected header in $path: [lindex $lines 1]"
    }
    if {abs($die_width - $width) > $tolerance || abs($die_height - $height) > $tolerance} {
      lappend failures [format "SIZE %.3f BY %.3f, but %s gives the die as %s x %s um" \
        $width $height $path $die_width $die_height]
    }

    foreach line [lrange $lines 2 end] {
      set fields [split $line ,]
      lassign $fields port bit layer x y pin_width
      if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]} {
        finish FAIL "unparsed line in $path: $line"
      }
      set name [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
      if {[dict exists $table_pins $name]} {
        lappend failures "pin $name twice in the tables of $folder"
      }
      dict set table_pins $name $path
      if {![dict exists $lef_pins $name]} {
        lappend failures "pin $name of $path is not a signal pin of the LEF"
        continue
      }
      set found 0
      foreach shape [dict get $lef_pins $name] {
        lassign $shape shape_layer shape_x shape_y
        if {$shape_layer eq $layer && abs($shape_x - $x) <= $tolerance && abs($shape_y - $y) <= $tolerance} {
          set found 1
        }
      }
      if {!$found} {
        set seen [join [lmap shape [dict get $lef_pins $name] {format "%s at %.3f %.3f" {*}$shape}] {, }]
        lappend failures "pin $name of $path: no $layer shape centred at $x $y in the LEF ($seen)"
      }
    }
  }
  if {![dict size $table_pins]} {
    finish FAIL "no pins in the tables of $folder"
  }
  foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {![dict exists $table_pins $name]} {
      lappend failures "pin $name is a signal pin of the LEF but not in the tables of $folder"
    }
  }
  puts "tables: [dict size $table_pins] pins in $folder"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "mismatch: $failure"
  }
  set count [llength $failures]
  finish FAIL "$count [expr {$count == 1 ? "mismatch" : "mismatches"}], first: [lindex $failures 0]"
}
finish PASS
