source $::env(FLOW_DIR)/scripts/load.tcl
set round $::env(ECO_ROUND)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "6_4_eco"}]
if {[file exists $build/${prefix}_unchanged]} {
  puts "eco round $round changed nothing"
  exit 0
}
load_design $build/${prefix}_grt.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/route.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# the wires that the scratch design routed
proc encode_wire {net steps} {
  global block tech
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule {}
    set next [lindex $steps [expr {$index + 1}]]
    if {[lindex $next 0] eq "rule"} {
      set ndr [$block findNonDefaultRule [lindex $next 1]]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule [lindex $next 1]]
      }
      set rule [list [$ndr getLayerRule [$tech findLayer [lindex $step end-1]]]]
    }
    switch [lindex $step 0] {
      path {
        lassign $step - layer type
        $encoder newPath [$tech findLayer $layer] $type {*}$rule
      }
      junction {
        lassign $step - junction type
        $encoder newPath [dict get $junctions $junction] $type {*}$rule
      }
      short {
        lassign $step - junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
      }
      vwire {
        lassign $step - junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
      }
      point {
        lassign $step - junction x y
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step - junction x y extension
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $step - junction name
        dict set junctions $junction [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $step - junction name
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        lassign $step - x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        lassign $step - inst mterm
        $encoder addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      rule {
      }
    }
  }
  $encoder end
}

proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set kept [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set kept [$net getName] [wire_data [$net getWire]]
  }
}

set handle [open $build/${prefix}_wires.tcl]
set routed 0
set diodes 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name steps
  if {$name eq "released"} {
    set released $steps
    continue
  }
  if {$name eq "diode"} {
    lassign $steps cell master x y orient pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
    $inst setOrient $orient
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    foreach {mterm net} $pins {
      [$inst findITerm $mterm] connect [$block findNet $net]
    }
    incr diodes
    continue
  }
  encode_wire [$block findNet $name] $steps
  dict unset kept $name
  incr routed
}
close $handle
puts "eco splice: $routed nets spliced, [llength $released] of them held nets released, $diodes diodes"

# every other net keeps its wires exactly
set rewired {}
dict for {name data} $kept {
  set net [$block findNet $name]
  if {[wire_data [$net getWire]] ne $data} {
    lappend rewired $name
  }
}
if {$rewired ne {}} {
  error "eco splice changed the wires of [llength $rewired] kept nets: [lrange $rewired 0 9]"
}

if {[check_antennas -report_file $build/reports/eco${round}_antenna.rpt]} {
  write_db $build/${prefix}_antenna.odb
  error "antenna violations after the ECO, see eco_antenna.rpt"
}
write_db $build/${prefix}.odb

# timing on the routed result
# Extraction rewrites the wiring in the database, so it comes after writing it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${prefix}.spef
# Each corner reads the wires with sign-off's capacitance, as the next round and
# the finish stage do. Read at nominal capacitance, the tile's last round gave
# +0.164 ns where the finished tile read -0.037 ns (run tile-r19).
if {![info exists corner_capacitance]} {
  set corner_capacitance {slow 1.12 fast 0.88}
}
set handle [open $build/${prefix}.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} $corner_capacitance {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "the extraction of ${prefix} gives no capacitance unit of 1 PF"
  }
  set handle [open $build/${prefix}_route_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $build/${prefix}_route_$corner.spef
  file delete $build/${prefix}_route_$corner.spef
}
unset nominal text
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco${round}_electrical_after.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $build/reports/eco${round}_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $build/reports/eco${round}_hold.rpt
report_stage eco_route
