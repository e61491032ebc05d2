# layers
# TopMetal1 carries only the supply and TopMetal2 nothing. Clock nets that drive
# no register, the trunk among them, stay on Metal4 and Metal5.
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# The global router lets a macro's obstructions on the layer below its top
# routing layer block the top layer too. With Metal5 on top it saw no Metal5 over
# the model memories, whose Metal4 is obstructed, and left about 200 overflow
# there that detailed routing cleared (run top-r4). It therefore routes up to
# TopMetal1, with no capacity on TopMetal1, and its few TopMetal1 guides at
# Metal5 pins are removed before detailed routing.
set global_signal_layers Metal2-TopMetal1
set global_blocked_layer TopMetal1

# Metal2 takes the cells' pin access and the banks' pins, so global routing
# keeps most of it free.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 30
# Global routing of run top-r4 left 295 overflow over the model memories, which
# detailed routing cleared in eight iterations. With the layer range above a
# trial left about 90, at the memories' pin edges.
set overflow_limit 300

# Extracted wires read up to 17% more capacitance than the global routes at
# the memories' pins (run top-r4: 75 fF against the 64 fF limit of a bank's
# read data), so slew and capacitance are repaired with a margin there.
set repair_margin 25
set repair_displacement {500 400}

# antennas
set antenna_diode sg13g2_antennanp
set antenna_iterations 3
set antenna_margin 10

# detailed route
set route_iterations 64

# ECO on the routed database (make top-eco), outside the chain to GDS: its
# routing of every net again did not converge in run top-r3
set eco_setup_margin 0.05

# fill
# Decap cells next to routed Metal1 break M1.b, so only plain fill is used.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
