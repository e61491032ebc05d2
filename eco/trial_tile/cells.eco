# result_dump is held low in the cycle after each beat, with the serializer's spare cluster

# after_beat: a spare flop loads result_valid. Its reset comes from a branch of
# the reset tree with room under the fanout limit of 8.
connect spare_serializer_flop0 D result_valid$_DFF_PN0_/Q
connect spare_serializer_flop0 RESET_B g_lane\[5\].u_lane.u_conj_mac.sum_real\[15\]$_DFF_PN0_/RESET_B

# result_dump AND NOT after_beat, as the NOR of the inverted dump and after_beat
net trial_dump_n
connect spare_serializer_inv_2_0 A result_dump$_DFF_PN0_/Q
connect spare_serializer_inv_2_0 Y trial_dump_n
connect spare_serializer_nor2_2_0 A trial_dump_n
connect spare_serializer_nor2_2_0 B spare_serializer_flop0/Q

# the port's buffer takes the result
net trial_dump
connect spare_serializer_nor2_2_0 Y trial_dump
connect output4177 A trial_dump
