set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set tile_views $::env(TILE_HANDOFF)
set top_views $::env(TOP_HANDOFF)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc finish {verdict {reason ""}} {
  global level mode corner
  if {$verdict eq "PASS"} {
    puts "handoff timing $level $mode $corner: PASS"
    exit 0
  }
  puts "handoff timing $level $mode $corner: FAIL ($reason)"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    finish FAIL "missing $path"
  }
  return $path
}

# Each hand-off SPEF carries its corner's wire capacitance in the unit, so a
# file with another unit is a view of another corner and is refused.
proc read_parasitics {spef scale args} {
  set handle [open [need $spef]]
  set unit ""
  for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value name]} {
      set unit "$value $name"
      break
    }
  }
  close $handle
  if {$unit eq ""} {
    finish FAIL "no capacitance unit in $spef"
  }
  lassign $unit value name
  if {$name ne "PF" || ![string is double -strict $value] || abs($value - $scale) > 1e-6} {
    finish FAIL "$spef has *C_UNIT $unit, the $::corner corner takes $scale PF"
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $spef} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    finish FAIL "reading $spef failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR)\y.*$} $output]
  if {[llength $warnings]} {
    finish FAIL "$spef reads with [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# earliest early, latest late, the mean of each register's midpoint and the
# mean of the late arrivals
proc insertion {pins label} {
  set earliest ""
  set latest ""
  set sum 0.0
  set late_sum 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      finish FAIL "no clk arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set late_sum [expr {$late_sum + $late}]
  }
  puts [format "figure %s_min %.4f" $label $earliest]
  puts [format "figure %s_max %.4f" $label $latest]
  puts [format "figure %s_mean %.4f" $label [expr {$sum / [llength $pins]}]]
  puts [format "figure %s_late_mean %.4f" $label [expr {$late_sum / [llength $pins]}]]
  puts [format "figure %s_skew %.4f" $label [expr {$latest - $earliest}]]
}

# libraries of this corner
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
if {$level ne "xe_tile"} {
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty [need $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib]
  }
}
if {$level eq "xe_top"} {
  read_liberty [need $tile_views/xe_tile_$corner.lib]
}

# netlists and parasitics
switch $level {
  xe_tile {
    read_verilog [need $tile_views/xe_tile.v]
    link_design xe_tile
    read_parasitics $tile_views/xe_tile_$corner.spef $scale
  }
  xe_top {
    read_verilog [need $top_views/xe_top.v]
    link_design xe_top
    read_parasitics $top_views/xe_top_$corner.spef $scale
  }
  flat {
    read_verilog [need $tile_views/xe_tile.v]
    read_verilog [need $top_views/xe_top.v]
    link_design xe_top
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xe_tile" *] {get_full_name $cell}]]
    if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}} {
      finish FAIL "tile instances [join $tiles {, }], expected u_tile0 to u_tile5"
    }
    read_parasitics $top_views/xe_top_$corner.spef $scale
    foreach tile $tiles {
      read_parasitics $tile_views/xe_tile_$corner.spef $scale -path $tile
    }
  }
  default {
    finish FAIL "unknown level $level"
  }
}

# OpenSTA joins a tile's side of a net that crosses the tile edge to the top's
# side only when the top's parasitics are read first. With the tiles first,
# those nets are left partially annotated and without wire, so that fails here.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  finish FAIL "no parasitic annotation report"
}
puts "figure unannotated_drivers $unannotated"
if {$partial} {
  finish FAIL "$partial drivers partially annotated"
}

# the hand-off constraints must read clean
set design [expr {$level eq "xe_tile" ? "xe_tile" : "xe_top"}]
set views [expr {$level eq "xe_tile" ? $tile_views : $top_views}]
set sdc [need $views/${design}_${mode}_$corner.sdc]
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_message]
set sdc_output [sta::redirect_string_end]
puts -nonewline $sdc_output
if {$sdc_failed} {
  finish FAIL "reading $sdc failed: $sdc_message"
}
set sdc_warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR)\y.*$} $sdc_output]
if {[llength $sdc_warnings]} {
  finish FAIL "$sdc reads with [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

# worst slack over every check
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    finish FAIL "no constrained $check path"
  }
  puts [format "figure %s %.4f" $check $slack]
  set worst($check) $slack
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "worst %s %.4f: %s -> %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# clk insertion as the constraints time it. Arrivals are read only after the
# slack above: OpenSTA 3.1 crashes on an arrival asked before timing is updated.
# Only the kit's registers count: macros are left out as sign-off does.
set pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  finish FAIL "no register on clk"
}
puts "figure registers [llength $pins]"
insertion $pins insertion

# The project's clock tree check times the tree without derates, so the flat
# tree is measured that way too for the comparison.
if {$level eq "flat"} {
  unset_timing_derate
  worst_slack -max
  insertion $pins no_derate
}

# no negative slack
set negative {}
foreach check {setup hold} {
  if {$worst($check) < 0} {
    lappend negative [format "%s %.3f" $check $worst($check)]
  }
}
if {[llength $negative]} {
  finish FAIL "negative slack: [join $negative {, }]"
}
finish PASS
