set mode $::env(MODE)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file dirname [file dirname [file normalize [info script]]]]

foreach name {TILE_NETLIST TOP_NETLIST} {
  if {![file exists $::env($name)]} {
    error "no netlist $::env($name)"
  }
}

# libraries of the one corner in this session
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}

# the tile's own netlist stands in every copy
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design xe_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xe_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 6} {
  error "found [llength $tiles] tile instances in the top"
}

# parasitics, where the levels have them; CORNER in a file name picks that corner's file
# The top's file comes first. Read after the tiles' files, it left the 1,030 nets
# that cross a tile's edge without their wire inside the tile.
set parasitics {}
foreach {name paths} [list TOP_SPEF {{}} TILE_SPEF $tiles] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    continue
  }
  set spef [string map [list CORNER $corner] $::env($name)]
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  foreach path $paths {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  lappend parasitics $spef
}
if {![llength $parasitics]} {
  puts "parasitics: none, wires count as ideal"
} else {
  puts "parasitics: [join $parasitics {, }]"
}

# a tree exists once no clock net drives more than a few dozen sinks
set clock_loads [dict create]
foreach pin [all_registers -clock_pins] {
  dict incr clock_loads [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest 0
dict for {net count} $clock_loads {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
set clock_tree [expr {$widest <= 32}]
puts "widest clock net: $widest_net with $widest register clock pins"

# the top's constraints as written, read clean
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $clock_tree
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $root/constraints/xe_top.sdc} sdc_message]
set sdc_output [sta::redirect_string_end]
puts -nonewline $sdc_output
if {$sdc_failed} {
  error "reading xe_top.sdc failed: $sdc_message"
}
set sdc_warnings [regexp -all -inline -line {^.*(?:Warning|Error):? .*$} $sdc_output]
if {[llength $sdc_warnings]} {
  error "xe_top.sdc reads with [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}
