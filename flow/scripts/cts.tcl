source $::env(FLOW_DIR)/scripts/load.tcl
load_design $build/5_2_place.odb
read_constraints
set_layers_and_rc
set held_ports {}
set delayed_ports {}
set port_delay_diode ""
source $::env(FLOW_DIR)/$level/cts.tcl

# a buffer at every port
buffer_ports -inputs -outputs

# nets of inputs that the sdc holds constant
# repair_design passes over a net under case analysis, so the scan enable
# would reach every flop unbuffered. The case is lifted for its repair, and
# the sdc sets it again once the tree is built.
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design

# tree
source $::env(FLOW_DIR)/scripts/clock_gates.tcl
set gates_before_tree [clock_gate_enables]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load
check_clock_gate_clones $gates_before_tree
detailed_placement

# Port budgets count from the mean arrival at the registers, so the sdc is read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 3 > $build/reports/cts_latency.rpt
report_stage tree

# delay cells beside the ports that need hold outside the level
# Each goes between the long wire and the port's buffer, so the wire keeps a
# strong driver and the buffer still drives the pin.
set block [ord::get_db_block]
foreach pattern $delayed_ports {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set x [expr {min([microns [[$bterm getBBox] xMin]], [microns [[$block getCoreArea] xMax]]) - 5.0}]
    set y [microns [[$bterm getBBox] yMin]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_iterm $iterm
        set buffer_input [get_pins [$buffer getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $port_delay_cell -load_pins $buffer_input -location [list $x $y] \
      -buffer_name port_delay

    # The long net ends on the delay cell's small gate, and a diode that the
    # antenna repair places later can land too far away to protect it.
    if {$port_delay_diode ne ""} {
      foreach iterm [[$buffer_iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set delay_cell [$iterm getInst]
        }
      }
      foreach iterm [$delay_cell getITerms] {
        if {[$iterm isInputSignal]} {
          set long_net [$iterm getNet]
        }
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $port_delay_diode] \
        port_diode_[$delay_cell getName]]
      $diode setLocation [ord::microns_to_dbu [expr {$x - 2.0}]] [ord::microns_to_dbu $y]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $long_net
    }
  }
}
global_connect
repair_design
detailed_placement
estimate_parasitics -placement

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement_cts.rpt

estimate_parasitics -placement
check_constraints
report_clock_latency -digits 3 >> $build/reports/cts_latency.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 > $build/reports/cts_hold.rpt
report_stage cts

write_db $build/6_1_cts.odb
