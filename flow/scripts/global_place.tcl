source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/4_pdn.odb
read_constraints
set_layers_and_rc
source $::env(FLOW_DIR)/$level/place.tcl

set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven
}
sta::redirect_string_begin
set failed [catch {global_placement {*}$options} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$failed} {
  error $message
}
set overflow [lindex [regexp -all -inline -line {^\s*\d+\s*\|\s*([0-9.]+)\s*\|} $output] end]
if {[info exists after_global_placement]} {
  $after_global_placement
}

source $::env(FLOW_DIR)/scripts/spares.tcl
source $::env(FLOW_DIR)/scripts/stitch.tcl

estimate_parasitics -placement
check_constraints
report_stage gplace $overflow
write_db $build/5_1_gplace.odb
