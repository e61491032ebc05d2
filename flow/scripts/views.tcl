source $::env(FLOW_DIR)/scripts/load.tcl

# One corner a session: with two loaded, each view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
# sign-off's wire capacitance at each corner, against the nominal extraction
set corner_capacitance {slow 1.12 typ 1 fast 0.88}
read_db $build/6_final.odb
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $sram_macros {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
foreach block $blackboxes {
  read_liberty -corner $corner [block_views $block]/${block}_$corner.lib
}
set_layers_and_rc

# parasitics before the sdc, whose port budgets follow the extracted tree
set views $build/views
file mkdir $views
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
  # ci's early check of the top stands on views of the placed tile
  estimate_parasitics -placement
} else {
  # Sign-off scales the one nominal extraction per corner through the SPEF's
  # capacitance unit, so the views and the hand-off files do the same.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $views/${level}_$corner.nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  file delete $nominal
  set scale [dict get $corner_capacitance $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "the extraction of $level gives no capacitance unit of 1 PF"
  }
  set handle [open $views/${level}_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $views/${level}_$corner.spef
}

# The views are written in shift, where scan_en keeps its arcs. The sdc leaves
# the clock's driving cell out, which write_timing_model would add to every arc.
set ::timing_model_view 1
set ::clock_tree_built 1
set ::SIGNOFF_MODE shift
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  set abstract $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  source $::env(FLOW_DIR)/scripts/pin_antenna.tcl
}
