# trunk
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set tile_tap_buffer sg13g2_buf_16
set trunk_segment 1200.0
set trunk_layers Metal4:Metal5

# leaf trees, as in the tile
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Taps are padded with buffers, not delay cells, so that the padding scales
# across corners like the tile's own tree.
set pad_buffer sg13g2_buf_2
set pad_tolerance 0.06

# The specification allows 0.7 ns of clk skew over the flops of both levels.
# On the global routes the tree must end 0.15 ns under it. From there to the
# routed database the top's units moved later than the tiles by up to 0.3 ns,
# and the flops' spread grew by 0.09 to 0.12 ns in run top-r10, in its replay
# with this balancing and in the first run with it.
set clock_skew_limit 0.7
set clock_skew_margin 0.15

# inputs held by case analysis in func
set held_ports {scan_en}

# antenna diodes at the tiles' pins
set antenna_diode sg13g2_antennanp

# shift-mode removal at the reset synchronizer
set reset_delay_cell sg13g2_dlygate4sd3_1

# repair
set setup_margin 0.2
set hold_margin 0.1
