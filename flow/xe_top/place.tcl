set place_density 0.65
set timing_driven 1

# chains 0 to 3 run through the tiles in the rtl; the top's own flops form one chain a clock
set scan_chains {
  {clk scan_in[4] scan_out[4]}
  {fclk scan_in[5] scan_out[5]}
}
set synchronizer_pattern {*u_sync*.stage1*}

# spare clusters: each station in its band, the west end's units and the
# visibility output stage at the east end
set spare_units {
  station0   {^u_station0\.}
  station1   {^u_station1\.}
  station2   {^u_station2\.}
  station3   {^u_station3\.}
  station4   {^u_station4\.}
  station5   {^u_station5\.}
  input      {^(u_input\.|chain_data)}
  bridge     {^(u_ahb\.|u_bridge\.|request|response|hrdata|hresp|hreadyout)}
  registers  {^(u_regs\.|int_|armed|host_)}
  loader     {^(u_loader\.|load_|loading|chain_model_)}
  visibility {^vis_}
}
# No cluster stands in the west end below the upright memories' top and 40 um
# above it, nor within 20 um of tile 0, where the columns carry the west end's
# vertical routes. Clusters at the columns' ends took the clock trunk's and the
# reset trunk's global routes round the west end (run top-r29).
set spare_keepouts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend model_tops [ord::dbu_to_microns [[$inst getBBox] yMax]]
  } elseif {[$inst getName] eq "u_tile0"} {
    set tile0_west [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
if {[info exists tile0_west]} {
  lappend spare_keepouts [list 0 0 [expr {$tile0_west + 20.0}] [expr {[tcl::mathfunc::max {*}$model_tops] + 40.0}]]
}

# the bridge's flops run on fclk, and so do its spares
set spare_clocks {bridge fclk}
set revision_pattern {^u_ahb\.u_revision\.}

# before global placement, the model memories' read register
source $::env(FLOW_DIR)/xe_top/preplace.tcl

# after global placement, each station's stray gated flops back to their group
source $::env(FLOW_DIR)/xe_top/columns.tcl
set after_global_placement join_gated_groups
