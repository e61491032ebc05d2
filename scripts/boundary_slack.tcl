# usage: LEVEL=xe_top BUILD_DIR=... BUILD_ROOT=(folder of the tile views) DB=6_final.odb SPEF_SLOW=... SPEF_FAST=...
#   SDC_FILE=constraints/xe_top.sdc openroad -no_init -exit scripts/boundary_slack.tcl
# Worst slack of the top's paths that end at or start from a tile pin, in func,
# setup at the slow corner and hold at the fast corner, on the tile views found
# under BUILD_ROOT.
source $::env(FLOW_DIR)/scripts/load.tcl
load_design $::env(DB)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_constraints

set tile_pins [get_pins -of_objects [get_cells u_tile*]]
set inputs {}
set outputs {}
foreach pin $tile_pins {
  if {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]]} {
    lappend inputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend outputs $pin
  }
}
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
puts "views [block_views xe_tile]"
puts "into tile pins:   setup slow [worst -to $inputs -path_delay max -corner slow]   hold fast [worst -to $inputs -path_delay min -corner fast]"
puts "from tile pins:   setup slow [worst -from $outputs -path_delay max -corner slow]   hold fast [worst -from $outputs -path_delay min -corner fast]"
