# ------------------------------------------------------------------
# release-2.1.csv      Spare connections of the metal-only change
# ------------------------------------------------------------------
# Each row moves one pin from the net it has in release 2.0 to another.
# An empty from is an open pin, an empty to leaves the pin open.
instance,pin,from,to
spare_g06_5_nor2_1_0,A,spare_g06_5_tie_0_net,u_core.u_config_unit.current_packet[76]
spare_g06_5_nor2_1_0,B,spare_g06_5_tie_0_net,u_core.u_config_unit.current_packet[78]
spare_g06_5_nor2_1_0,Y,,u_core.u_config_unit.flag_clear_bits_n
spare_g06_5_buf_4_0,A,spare_g06_5_tie_3_net,u_core.u_config_unit.flag_clear_bits_n
spare_g06_5_buf_4_0,X,,u_core.u_config_unit.flag_clear_bits_far_n
spare_config_unit_b_nor2_1_1,A,spare_config_unit_b_tie_1_net,u_core.u_config_unit.flag_clear_bits_far_n
spare_config_unit_b_nor2_1_1,B,spare_config_unit_b_tie_1_net,net22396
spare_config_unit_b_nor2_1_1,Y,,u_core.u_config_unit.flag_clear_next
spare_config_unit_b_flop_0,D,spare_config_unit_b_tie_5_net,u_core.u_config_unit.flag_clear_next
spare_config_unit_b_inv_1_1,A,spare_config_unit_b_tie_0_net,spare_config_unit_b_flop_0_scan_q
spare_config_unit_b_inv_1_1,Y,,u_core.u_status_unit.flag_clear_n
spare_output_timer_b_buf_4_0,A,spare_output_timer_b_tie_5_net,u_core.u_status_unit.flag_clear_n
spare_output_timer_b_buf_4_0,X,,u_core.u_status_unit.flag_clear_far_n
place23604,A,net23604,u_core.u_status_unit.flag_clear_far_n
place23606,A,net29117,u_core.u_status_unit.flag_clear_far_n
place23607,A,net23607,u_core.u_status_unit.flag_clear_far_n
_69162_,A,net23604,u_core.u_status_unit.flag_clear_far_n
_69182_,A,net23604,u_core.u_status_unit.flag_clear_far_n
_69228_,A,net23607,u_core.u_status_unit.flag_clear_far_n
_60765_,A,net23605,net29117
u_core.u_status_unit.metal_bit[0].u_revision_bit.u_low,L_LO,u_core.u_status_unit.metal_bit[0].u_revision_bit.value,
u_core.u_status_unit.metal_bit[0].u_revision_bit.u_high,L_HI,,u_core.u_status_unit.metal_bit[0].u_revision_bit.value
