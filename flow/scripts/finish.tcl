source $::env(FLOW_DIR)/scripts/load.tcl
set routed_checkpoint 6_3_route.odb
source $::env(FLOW_DIR)/$level/route.tcl
# the ECO stage's database, where a level has one
if {[info exists ::env(ROUTED_CHECKPOINT)]} {
  set routed_checkpoint $::env(ROUTED_CHECKPOINT)
}
load_design $build/$routed_checkpoint
set ::clock_tree_built 1
read_constraints
set_layers_and_rc

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build/reports/check_placement_final.rpt

write_db $build/6_final.odb
write_def $build/6_final.def

# Extraction drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Each corner reads the wires with sign-off's capacitance, through a copy of the
# extraction with its capacitance unit scaled, as in the ECO stage.
set corner_capacitance {slow 1.12 fast 0.88}
set handle [open $build/6_final.spef]
set nominal [read $handle]
close $handle
foreach {corner scale} $corner_capacitance {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
    error "the extraction of $level gives no capacitance unit of 1 PF"
  }
  set handle [open $build/reports/final_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $build/reports/final_$corner.spef
  file delete $build/reports/final_$corner.spef
}
unset nominal text

check_constraints
report_clock_latency -digits 3 > $build/reports/final_latency.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 -group_path_count 5 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
  -group_path_count 5 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt

# figures and picture without the fill
remove_fillers
report_stage final

set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[microns [$die dx]] / 1200.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/final.png
