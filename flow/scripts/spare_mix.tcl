# cluster mix
set spare_flop sg13g2_sdfrbpq_1
set spare_flops 2
set spare_gates {
  sg13g2_inv_2    2
  sg13g2_nand2_2  3
  sg13g2_nor2_2   2
  sg13g2_a21oi_2  1
  sg13g2_o21ai_1  1
  sg13g2_xor2_1   1
  sg13g2_xnor2_1  1
  sg13g2_mux2_2   1
  sg13g2_buf_2    1
  sg13g2_dlygate4sd3_1 1
}
# Liberty's fanout limit of 8 holds on the tie nets too.
set tie_loads 8

# Every register lies within this distance of a cluster's centre. Clusters are
# seeded closer by a margin, because detailed placement still moves them. The
# top's reach is longer, because its clusters keep out of the west end's
# columns and route channel beside the upright model memories.
set spare_reach [dict get {xe_tile 300.0 xe_top 540.0} $level]
set seed_margin 50.0

# Rows narrower than this, the west end's columns, take no cluster. With
# clusters in the model column its global routes ran over capacity and its
# leaf clock wires came up to 2 ns late (runs top-r22 to top-r27).
set cluster_min_row 60.0

# A cluster stands in rows of this width, so that it fits the west end's columns.
set cluster_width 26.0
