# tree
# Liberty's fanout limit of 8 holds on the clock nets too, so no cluster may
# be larger. The root is buffered every 100 um across the tile.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# held inputs
set held_ports {scan_en}

# chain ports
# The chain ports need 0.5 ns of hold outside the tile. A delay cell at each
# east pin gives most of it, and hold repair adds the rest.
set delayed_ports {out_* scan_out*}
set port_delay_cell sg13g2_dlygate4sd3_1
set port_delay_diode sg13g2_antennanp

# repair
# Paths read up to 0.34 ns better after the tree than once routed and read at
# sign-off's capacitance (run tile-r8: +0.314 ns here, -0.023 ns at the end), so
# setup is repaired to a margin here. Hold at the chain ports lost up to
# 0.06 ns (scan_out[2] at -0.006 ns after a repair to 0.05 ns, run tile-r7).
set setup_margin 0.45
set hold_margin 0.1
