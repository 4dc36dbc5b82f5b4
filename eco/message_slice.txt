# release 1.4 of message_slice: a ring write clears each saturating counter
# written by eco/write_change.py from the base's final netlist; spares: 5 ao22, 5 buf, 5 flop, 7 inv, 13 nand2, 11 nor2, 5 xor2
base 93a8412c105a0ad8ed6b350095207d1c7895b3287d8da1fe0e33adf0b9bcd0fe
add eco_address_low_0 BUFx2_ASAP7_75t_L A=_03496_ Y=eco_address_low_0
add eco_address_low_1 BUFx2_ASAP7_75t_L A=_03497_ Y=eco_address_low_1
add eco_address_low_2 BUFx2_ASAP7_75t_L A=_03498_ Y=eco_address_low_2
add eco_write INVx1_ASAP7_75t_R A=_03507_ Y=eco_write
add eco_write_in_range_low NAND2x1_ASAP7_75t_R A=eco_write B=_16194_ Y=eco_write_in_range_low
add eco_write_in_range INVx1_ASAP7_75t_R A=eco_write_in_range_low Y=eco_write_in_range
add eco_access_low NAND2x1_ASAP7_75t_R A=reg_valid B=eco_write_in_range Y=eco_access_low
add eco_access_low_buffer BUFx2_ASAP7_75t_L A=eco_access_low Y=eco_access_low_buffer
add eco_address_pair_3 NOR2x1_ASAP7_75t_R A=eco_address_low_0 B=eco_address_low_1 Y=eco_address_pair_3
add eco_address_pair_3_buffer BUFx2_ASAP7_75t_L A=eco_address_pair_3 Y=eco_address_pair_3_buffer
add eco_address_not_3 NAND2x1_ASAP7_75t_R A=eco_address_pair_3_buffer B=eco_address_low_2 Y=eco_address_not_3
add eco_clear_request_3 NOR2x1_ASAP7_75t_R A=eco_address_not_3 B=eco_access_low_buffer Y=eco_clear_request_3
add eco_clear_3 SDFHx1_ASAP7_75t_L D=eco_clear_request_3 QN=eco_clear_low_3
add eco_reset_clear_3 NAND2x1_ASAP7_75t_R A=net5210 B=eco_clear_low_3 Y=eco_reset_clear_3
add eco_reset_clear_low_3_0 AO22x1_ASAP7_75t_R A1=net5210 A2=eco_clear_low_3 Y=eco_reset_clear_low_3_0
add eco_reset_clear_low_3_1 XOR2x2_ASAP7_75t_R A=eco_reset_clear_low_3_0 Y=eco_reset_clear_low_3_1
connect _51861_ A eco_reset_clear_low_3_0
connect _51864_ A eco_reset_clear_low_3_0
connect _51866_ A eco_reset_clear_low_3_0
connect _51868_ A eco_reset_clear_low_3_0
connect _51871_ A eco_reset_clear_low_3_0
connect _51873_ A eco_reset_clear_low_3_0
connect _51875_ A eco_reset_clear_low_3_0
connect _51878_ A eco_reset_clear_low_3_0
connect _51881_ A eco_reset_clear_low_3_1
connect _51885_ A eco_reset_clear_low_3_1
connect _51887_ A eco_reset_clear_low_3_1
connect _51891_ A eco_reset_clear_low_3_1
connect _51893_ A eco_reset_clear_low_3_1
connect _51896_ A eco_reset_clear_low_3_1
connect _51898_ A eco_reset_clear_low_3_1
connect _69081_ A eco_reset_clear_low_3_1
connect _68441_ A eco_reset_clear_3
# counter at 0x03: 16 pins to the low nets, 1 to the high net
add eco_address_0 INVx1_ASAP7_75t_R A=eco_address_low_0 Y=eco_address_0
add eco_address_1 INVx1_ASAP7_75t_R A=eco_address_low_1 Y=eco_address_1
add eco_address_pair_0 NOR2x1_ASAP7_75t_R A=eco_address_0 B=eco_address_1 Y=eco_address_pair_0
add eco_address_2 INVx1_ASAP7_75t_R A=eco_address_low_2 Y=eco_address_2
add eco_address_not_4 NAND2x1_ASAP7_75t_R A=eco_address_pair_0 B=eco_address_2 Y=eco_address_not_4
add eco_clear_request_4 NOR2x1_ASAP7_75t_R A=eco_address_not_4 B=eco_access_low_buffer Y=eco_clear_request_4
add eco_clear_4 SDFHx1_ASAP7_75t_L D=eco_clear_request_4 QN=eco_clear_low_4
add eco_reset_clear_4 NAND2x1_ASAP7_75t_R A=net5214 B=eco_clear_low_4 Y=eco_reset_clear_4
add eco_reset_clear_low_4_0 AO22x1_ASAP7_75t_R A1=net5214 A2=eco_clear_low_4 Y=eco_reset_clear_low_4_0
add eco_reset_clear_low_4_1 XOR2x2_ASAP7_75t_R A=eco_reset_clear_low_4_0 Y=eco_reset_clear_low_4_1
connect _51812_ A eco_reset_clear_low_4_0
connect _51815_ A eco_reset_clear_low_4_0
connect _51817_ A eco_reset_clear_low_4_0
connect _51819_ A eco_reset_clear_low_4_0
connect _51822_ A eco_reset_clear_low_4_0
connect _51825_ A eco_reset_clear_low_4_0
connect _51827_ A eco_reset_clear_low_4_0
connect _51829_ A eco_reset_clear_low_4_0
connect _51831_ A eco_reset_clear_low_4_1
connect _51834_ A eco_reset_clear_low_4_1
connect _51836_ A eco_reset_clear_low_4_1
connect _51840_ A eco_reset_clear_low_4_1
connect _51843_ A eco_reset_clear_low_4_1
connect _51846_ A eco_reset_clear_low_4_1
connect _51848_ A eco_reset_clear_low_4_1
connect _69082_ A eco_reset_clear_low_4_1
connect _68443_ A eco_reset_clear_4
# counter at 0x04: 16 pins to the low nets, 1 to the high net
add eco_address_pair_1 NOR2x1_ASAP7_75t_R A=eco_address_low_0 B=eco_address_1 Y=eco_address_pair_1
add eco_address_not_5 NAND2x1_ASAP7_75t_R A=eco_address_pair_1 B=eco_address_2 Y=eco_address_not_5
add eco_clear_request_5 NOR2x1_ASAP7_75t_R A=eco_address_not_5 B=eco_access_low_buffer Y=eco_clear_request_5
add eco_clear_5 SDFHx1_ASAP7_75t_L D=eco_clear_request_5 QN=eco_clear_low_5
add eco_reset_clear_5 NAND2x1_ASAP7_75t_R A=net5216 B=eco_clear_low_5 Y=eco_reset_clear_5
add eco_reset_clear_low_5_0 AO22x1_ASAP7_75t_R A1=net5216 A2=eco_clear_low_5 Y=eco_reset_clear_low_5_0
add eco_reset_clear_low_5_1 XOR2x2_ASAP7_75t_R A=eco_reset_clear_low_5_0 Y=eco_reset_clear_low_5_1
connect _51697_ A eco_reset_clear_low_5_0
connect _51700_ A eco_reset_clear_low_5_0
connect _51702_ A eco_reset_clear_low_5_0
connect _51704_ A eco_reset_clear_low_5_0
connect _51707_ A eco_reset_clear_low_5_0
connect _51710_ A eco_reset_clear_low_5_0
connect _51712_ A eco_reset_clear_low_5_0
connect _51714_ A eco_reset_clear_low_5_0
connect _51717_ A eco_reset_clear_low_5_1
connect _51720_ A eco_reset_clear_low_5_1
connect _51722_ A eco_reset_clear_low_5_1
connect _51726_ A eco_reset_clear_low_5_1
connect _51729_ A eco_reset_clear_low_5_1
connect _51732_ A eco_reset_clear_low_5_1
connect _51734_ A eco_reset_clear_low_5_1
connect _69083_ A eco_reset_clear_low_5_1
connect _68117_ A eco_reset_clear_5
# counter at 0x05: 16 pins to the low nets, 1 to the high net
add eco_address_pair_2 NOR2x1_ASAP7_75t_R A=eco_address_0 B=eco_address_low_1 Y=eco_address_pair_2
add eco_address_not_6 NAND2x1_ASAP7_75t_R A=eco_address_pair_2 B=eco_address_2 Y=eco_address_not_6
add eco_clear_request_6 NOR2x1_ASAP7_75t_R A=eco_address_not_6 B=eco_access_low_buffer Y=eco_clear_request_6
add eco_clear_6 SDFHx1_ASAP7_75t_L D=eco_clear_request_6 QN=eco_clear_low_6
add eco_reset_clear_6 NAND2x1_ASAP7_75t_R A=net5211 B=eco_clear_low_6 Y=eco_reset_clear_6
add eco_reset_clear_low_6_0 AO22x1_ASAP7_75t_R A1=net5211 A2=eco_clear_low_6 Y=eco_reset_clear_low_6_0
add eco_reset_clear_low_6_1 XOR2x2_ASAP7_75t_R A=eco_reset_clear_low_6_0 Y=eco_reset_clear_low_6_1
connect _51579_ A eco_reset_clear_low_6_0
connect _51581_ A eco_reset_clear_low_6_0
connect _51586_ C eco_reset_clear_low_6_0
connect _51590_ A eco_reset_clear_low_6_0
connect _51592_ A eco_reset_clear_low_6_0
connect _51596_ A eco_reset_clear_low_6_0
connect _51598_ A eco_reset_clear_low_6_0
connect _51601_ A eco_reset_clear_low_6_0
connect _51603_ A eco_reset_clear_low_6_1
connect _51606_ A eco_reset_clear_low_6_1
connect _51608_ A eco_reset_clear_low_6_1
connect _51612_ A eco_reset_clear_low_6_1
connect _51614_ A eco_reset_clear_low_6_1
connect _51617_ A eco_reset_clear_low_6_1
connect _51619_ A eco_reset_clear_low_6_1
connect _69085_ A eco_reset_clear_low_6_1
connect _68113_ B eco_reset_clear_6
# counter at 0x06: 16 pins to the low nets, 1 to the high net
add eco_address_not_7 NAND2x1_ASAP7_75t_R A=eco_address_pair_3_buffer B=eco_address_2 Y=eco_address_not_7
add eco_clear_request_7 NOR2x1_ASAP7_75t_R A=eco_address_not_7 B=eco_access_low_buffer Y=eco_clear_request_7
add eco_clear_7 SDFHx1_ASAP7_75t_L D=eco_clear_request_7 QN=eco_clear_low_7
add eco_reset_clear_7 NAND2x1_ASAP7_75t_R A=net5211 B=eco_clear_low_7 Y=eco_reset_clear_7
add eco_reset_clear_low_7_0 AO22x1_ASAP7_75t_R A1=net5211 A2=eco_clear_low_7 Y=eco_reset_clear_low_7_0
add eco_reset_clear_low_7_1 XOR2x2_ASAP7_75t_R A=eco_reset_clear_low_7_0 Y=eco_reset_clear_low_7_1
connect _51525_ A eco_reset_clear_low_7_0
connect _51529_ A eco_reset_clear_low_7_0
connect _51532_ A eco_reset_clear_low_7_0
connect _51534_ A eco_reset_clear_low_7_0
connect _51538_ A eco_reset_clear_low_7_0
connect _51540_ A eco_reset_clear_low_7_0
connect _51543_ A eco_reset_clear_low_7_0
connect _51548_ A eco_reset_clear_low_7_0
connect _51550_ A eco_reset_clear_low_7_1
connect _51552_ A eco_reset_clear_low_7_1
connect _51556_ A eco_reset_clear_low_7_1
connect _51559_ A eco_reset_clear_low_7_1
connect _51562_ A eco_reset_clear_low_7_1
connect _51564_ A eco_reset_clear_low_7_1
connect _51566_ A eco_reset_clear_low_7_1
connect _69086_ A eco_reset_clear_low_7_1
connect _68140_ A eco_reset_clear_7
# counter at 0x07: 16 pins to the low nets, 1 to the high net
add eco_address_both_low INVx1_ASAP7_75t_R A=eco_address_pair_3_buffer Y=eco_address_both_low
add eco_address_counter NAND2x1_ASAP7_75t_R A=eco_address_low_2 B=eco_address_both_low Y=eco_address_counter
add eco_address_counter_low INVx1_ASAP7_75t_R A=eco_address_counter Y=eco_address_counter_low
add eco_counter_write NOR2x1_ASAP7_75t_R A=eco_write_in_range_low B=eco_address_counter_low Y=eco_counter_write
add eco_error NOR2x1_ASAP7_75t_R A=_16195_ B=eco_counter_write Y=eco_error
connect u_ring_node.answer_error$_DFF_P_ D eco_error
