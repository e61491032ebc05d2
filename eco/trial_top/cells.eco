# revision 0x01 to 0xFE: every bit moves its load to the other tie cell of its pair

connect u_ahb.u_revision.g_bit\[0\].u_low L_LO u_ahb.u_revision.g_bit\[0\].u_high/L_HI
disconnect u_ahb.u_revision.g_bit\[0\].u_high L_HI
connect u_ahb.u_revision.g_bit\[1\].u_high L_HI u_ahb.u_revision.g_bit\[1\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[1\].u_low L_LO
connect u_ahb.u_revision.g_bit\[2\].u_high L_HI u_ahb.u_revision.g_bit\[2\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[2\].u_low L_LO
connect u_ahb.u_revision.g_bit\[3\].u_high L_HI u_ahb.u_revision.g_bit\[3\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[3\].u_low L_LO
connect u_ahb.u_revision.g_bit\[4\].u_high L_HI u_ahb.u_revision.g_bit\[4\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[4\].u_low L_LO
connect u_ahb.u_revision.g_bit\[5\].u_high L_HI u_ahb.u_revision.g_bit\[5\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[5\].u_low L_LO
connect u_ahb.u_revision.g_bit\[6\].u_high L_HI u_ahb.u_revision.g_bit\[6\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[6\].u_low L_LO
connect u_ahb.u_revision.g_bit\[7\].u_high L_HI u_ahb.u_revision.g_bit\[7\].u_low/L_LO
disconnect u_ahb.u_revision.g_bit\[7\].u_low L_LO

# vis_data[0] is held low in a cycle without a value on slot 0 that follows one
# with a value, with the visibility stage's spare cluster

# spare_visibility_flop0 loads the inverted valid of slot 0. Its reset comes
# from a branch of the reset tree with six loads.
net trial_valid_n
connect spare_visibility_inv_2_0 A wire3612/X
connect spare_visibility_inv_2_0 Y trial_valid_n
connect spare_visibility_flop0 D trial_valid_n
connect spare_visibility_flop0 RESET_B u_station5.u_fifo.g_entry\[3\].value\[32\]$_DFF_PN0_/RESET_B

# data AND (valid OR flop), as an OAI21 and an inverter
net trial_data_n
connect spare_visibility_o21ai_1_0 A1 wire3612/X
connect spare_visibility_o21ai_1_0 A2 spare_visibility_flop0/Q
connect spare_visibility_o21ai_1_0 B1 vis_data\[0\]$_DFF_PN0_/Q
connect spare_visibility_o21ai_1_0 Y trial_data_n
connect spare_visibility_inv_2_1 A trial_data_n

# The result goes back east to the port's sg13g2_buf_8, whose input gate takes
# the 500 um route within the antenna rule. The port's sg13g2_buf_1 broke it
# at a ratio of 428 against 200, and a metal-only change can add no diode.
net trial_data
connect spare_visibility_inv_2_1 Y trial_data
connect wire623 A trial_data
