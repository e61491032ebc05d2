source $::env(FLOW_DIR)/scripts/load.tcl
set prefix $::env(ECO_PREFIX)
load_design $build/$prefix.odb
set ::clock_tree_built 1
read_constraints
set_layers_and_rc
set block [ord::get_db_block]

# the same cells in the same places as at the start, fill included
set handle [open $build/reports/metal_cells_start.txt]
set cells_start [split [string trimright [read $handle] \n] \n]
close $handle
set cells_now {}
foreach inst [$block getInsts] {
  lappend cells_now [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set cells_now [lsort -index 0 $cells_now]
if {[llength $cells_now] != [llength $cells_start]} {
  error "metal eco: [llength $cells_now] cells against [llength $cells_start] at the start"
}
foreach now $cells_now start $cells_start {
  if {$now ne $start} {
    error "metal eco: cell changed from {$start} to {$now}"
  }
}
puts "metal eco: [llength $cells_now] cells unchanged"

if {[check_antennas -report_file $build/reports/metal_antenna.rpt]} {
  error "metal eco: antenna violations, see metal_antenna.rpt"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# timing at sign-off's capacitance, as in the flow's final reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set handle [open $build/6_final.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "the extraction of $level gives no capacitance unit of 1 PF"
  }
  set handle [open $build/reports/metal_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $build/reports/metal_$corner.spef
  file delete $build/reports/metal_$corner.spef
}
unset nominal text

check_constraints
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 -group_path_count 5 > $build/reports/metal_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
  -group_path_count 5 > $build/reports/metal_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/metal_electrical.rpt
remove_fillers
report_stage metal
