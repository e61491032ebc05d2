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

# inputs held by case analysis in func
set held_ports {scan_en}

# antenna diodes at the tiles' pins
set antenna_diode sg13g2_antennanp

# shift-mode removal at the reset synchronizer
set reset_delay_cell sg13g2_dlygate4sd3_1

# repair
set setup_margin 0.2
set hold_margin 0.1
