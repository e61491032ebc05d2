set place_density 0.65
set timing_driven 1

# chains 0 to 3 run through the tiles in the rtl; the top's own flops form one chain a clock
set scan_chains {
  {clk scan_in[4] scan_out[4]}
  {fclk scan_in[5] scan_out[5]}
}
set synchronizer_pattern {*u_sync*.stage1*}

# before global placement, the model memories' read register
source $::env(FLOW_DIR)/xe_top/preplace.tcl
