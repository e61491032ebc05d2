# layers
# TopMetal1 carries only the supply and TopMetal2 nothing. Clock nets that drive
# no register, the trunk among them, stay on Metal4 and Metal5.
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set bottom_layer Metal2
set top_layer Metal5

# Metal2 takes the cells' pin access and the banks' pins, so global routing
# keeps most of it free.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The west end's vertical tracks lie only between and beside the upright
# memories, and 30 rounds left 14 edges there one over.
set congestion_iterations 80
set repair_displacement {500 400}

# repair on the global routes
# Sign-off's extraction corners, from the capacitance unit of its SPEF files
set corner_capacitance {slow 1.12 fast 0.88}
# The register file's read paths run the height of the west end. Run top-r8,
# which changed their global routes, lost 0.5 ns of setup from global to
# detailed routing.
set grt_setup_margin 0.5

# antennas
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 10

# detailed route
set route_iterations 64

# ECO on the routed database
# The ECO's routing holds every other wire, except those on Metal1 and Metal2
# within this distance of a cell that it adds or resizes.
set eco_release_halo 2.0
# The ECO stage reads the wires at sign-off's capacitance, and this limit lies
# 20% under the memories' 0.595 ns, because a buffer that a round adds shows
# its own slew only once it is routed.
set eco_memory_slew 0.48
set eco_memory_buffer sg13g2_buf_2

# fill
# Decap cells next to routed Metal1 break M1.b, so only plain fill is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
