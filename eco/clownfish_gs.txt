# release 1.4 of clownfish_gs: a ring write clears each saturating counter
# written by eco/write_change.py from the base's final netlist; spares: 1 flop, 6 inv, 4 nand2, 4 nor2
base f5a8fe3eb6529a41a8f1c6d0e52087a9db83605fcab7ffa42a440ff7c9c23cf5
add eco_write INVx1_ASAP7_75t_R A=_00217_ Y=eco_write
add eco_write_in_range_low NAND2x1_ASAP7_75t_R A=eco_write B=_08957_ Y=eco_write_in_range_low
add eco_write_in_range INVx1_ASAP7_75t_R A=eco_write_in_range_low Y=eco_write_in_range
add eco_access_low NAND2x1_ASAP7_75t_R A=reg_valid B=eco_write_in_range Y=eco_access_low
add eco_address_1 INVx1_ASAP7_75t_R A=_00207_ Y=eco_address_1
add eco_address_pair_1 NOR2x1_ASAP7_75t_R A=_03165_ B=eco_address_1 Y=eco_address_pair_1
add eco_address_2 INVx1_ASAP7_75t_R A=_00208_ Y=eco_address_2
add eco_address_not_5 NAND2x1_ASAP7_75t_R A=eco_address_pair_1 B=eco_address_2 Y=eco_address_not_5
add eco_clear_request_5 NOR2x1_ASAP7_75t_R A=eco_address_not_5 B=eco_access_low Y=eco_clear_request_5
add eco_clear_5 SDFHx1_ASAP7_75t_L D=eco_clear_request_5 QN=eco_clear_low_5
add eco_reset_clear_5 NAND2x1_ASAP7_75t_R A=net1181 B=eco_clear_low_5 Y=eco_reset_clear_5
add eco_reset_clear_low_5_0 INVx1_ASAP7_75t_R A=eco_reset_clear_5 Y=eco_reset_clear_low_5_0
add eco_reset_clear_low_5_1 INVx1_ASAP7_75t_R A=eco_reset_clear_5 Y=eco_reset_clear_low_5_1
connect _18800_ A eco_reset_clear_low_5_0
connect _18803_ A eco_reset_clear_low_5_0
connect _18805_ A eco_reset_clear_low_5_0
connect _18808_ A eco_reset_clear_low_5_0
connect _18810_ A eco_reset_clear_low_5_0
connect _18813_ A eco_reset_clear_low_5_0
connect _18815_ A eco_reset_clear_low_5_0
connect _18817_ A eco_reset_clear_low_5_0
connect _18819_ A eco_reset_clear_low_5_1
connect _18822_ A eco_reset_clear_low_5_1
connect _18824_ A eco_reset_clear_low_5_1
connect _18826_ A eco_reset_clear_low_5_1
connect _18828_ A eco_reset_clear_low_5_1
connect _18830_ A eco_reset_clear_low_5_1
connect _18832_ B eco_reset_clear_low_5_1
connect _19556_ A eco_reset_clear_low_5_1
connect _24190_ B eco_reset_clear_5
# counter at 0x05: 16 pins to the low nets, 1 to the high net
add eco_counter_write NOR2x1_ASAP7_75t_R A=eco_write_in_range_low B=eco_address_not_5 Y=eco_counter_write
add eco_error NOR2x1_ASAP7_75t_R A=_08964_ B=eco_counter_write Y=eco_error
connect u_ring_node.answer_error$_DFF_P_ D eco_error
# revision bit 0 from 1 to 0
connect _18599_ A1 u_spine_registers.u_revision.g_bit[0].low
# revision bit 1 from 1 to 0
connect _18586_ A1 u_spine_registers.u_revision.g_bit[1].low
# revision bit 2 from 0 to 1
connect _18574_ A1 u_spine_registers.u_revision.g_bit[2].high
