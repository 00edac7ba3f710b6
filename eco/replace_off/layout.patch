# Replacement-off bit on release 1.3's routed database (commit 1f3d251)
# Spares only: six flops, seven MUX2, three inverters, three NOR2, one AOI21 and six buf_8 of
# clusters c13, c20, c29, c38, c51, c59, c64 and c72. Net and pin names are those of the
# release 1.3 build; the plan's section on metal-only changes gives the reasons.

# Held bit, u_config.shadow_replace_off, in c51 on shadow_clk leaf 252
# header[10] has eight loads, so the c64 buffer takes it for the timestamp register near it
# and for the new multiplexer. _08435_ is the decode of address 0x01.
net replace_off_header
connect spare_c64_buf A header\[10\]
connect spare_c64_buf X replace_off_header
connect u_egress.timestamp_history\[1082\]$_DFF_PN0_ D replace_off_header

net u_config.shadow_replace_off
net replace_off_shadow_next
connect spare_c51_mux2 A0 u_config.shadow_replace_off
connect spare_c51_mux2 A1 replace_off_header
connect spare_c51_mux2 S _08435_
connect spare_c51_mux2 X replace_off_shadow_next
connect spare_c51_flop D replace_off_shadow_next
connect spare_c51_flop CLK clock_leaf_net_252
connect spare_c51_flop RESET_B net12809
connect spare_c51_flop SCE net13805
connect spare_c51_flop SCD _00220_
connect spare_c51_flop Q u_config.shadow_replace_off
connect u_config.staged_enable\[2\]$_DFF_PN1_ SCD u_config.shadow_replace_off

# Staged bit, u_config.staged_replace_off, in c72 on staged_clk leaf 277
net u_config.staged_replace_off
connect spare_c72_flop D u_config.shadow_replace_off
connect spare_c72_flop CLK clock_leaf_net_277
connect spare_c72_flop RESET_B net12849
connect spare_c72_flop SCE net13846
connect spare_c72_flop SCD u_config.staged_high\[8\]
connect spare_c72_flop Q u_config.staged_replace_off
connect u_config.shadow_high\[32\]$_DFFE_PN0P_ SCD u_config.staged_replace_off

# Bits in force by span parity, replace_even in c38 (force_clk leaf 224) and replace_odd in
# c64 (force_clk leaf 228)
# force_parity has seven loads, so the c38 buffer drives both selects.
net replace_off_parity
connect spare_c38_buf A u_config.force_parity
connect spare_c38_buf X replace_off_parity

net replace_even
net replace_even_next
connect spare_c38_mux2 A0 u_config.staged_replace_off
connect spare_c38_mux2 A1 replace_even
connect spare_c38_mux2 S replace_off_parity
connect spare_c38_mux2 X replace_even_next
connect spare_c38_flop D replace_even_next
connect spare_c38_flop CLK clock_leaf_net_224
connect spare_c38_flop RESET_B net12719
connect spare_c38_flop SCE net13713
connect spare_c38_flop SCD shift_odd\[1\]
connect spare_c38_flop Q replace_even
connect u_config.force_parity$_DFF_PN0_ SCD replace_even

net replace_odd
net replace_odd_next
connect spare_c64_mux2 A0 replace_odd
connect spare_c64_mux2 A1 u_config.staged_replace_off
connect spare_c64_mux2 S replace_off_parity
connect spare_c64_mux2 X replace_odd_next
connect spare_c64_flop D replace_odd_next
connect spare_c64_flop CLK clock_leaf_net_228
connect spare_c64_flop RESET_B net12784
connect spare_c64_flop SCE net13824
connect spare_c64_flop SCD threshold_low\[32\]
connect spare_c64_flop Q replace_odd
connect u_config.threshold_low\[36\]$_DFF_PN0_ SCD replace_odd

# Bit of the span being sent, chosen at the east channel's north mouth (c20) and buffered
# through the channel to the egress registers
net replace_off_selected
net replace_off_selected_south
connect spare_c20_mux2 A0 replace_odd
connect spare_c20_mux2 A1 replace_even
connect spare_c20_mux2 S span_parity
connect spare_c20_mux2 X replace_off_selected
connect spare_c20_buf A replace_off_selected
connect spare_c20_buf X replace_off_selected_south

# Frame's bit, integral_replace_off, in c13 on output_clk leaf 333 beside integral_shift
# _07778__south is nand(output_start, output_integrals), so the NOR2 gives the new value
# when a frame with integrals starts, and 0 when a status-only frame starts.
net replace_off_selected_n
net replace_off_load
net integral_replace_off
net integral_replace_off_next
net integral_replace_off_north
connect spare_c13_inv A replace_off_selected_south
connect spare_c13_inv Y replace_off_selected_n
connect spare_c13_nor2 A replace_off_selected_n
connect spare_c13_nor2 B _07778__south
connect spare_c13_nor2 Y replace_off_load
connect spare_c13_mux2 A0 integral_replace_off
connect spare_c13_mux2 A1 replace_off_load
connect spare_c13_mux2 S output_start_south
connect spare_c13_mux2 X integral_replace_off_next
connect spare_c13_flop D integral_replace_off_next
connect spare_c13_flop CLK clock_leaf_net_333
connect spare_c13_flop RESET_B net15095
connect spare_c13_flop SCE net15432
connect spare_c13_flop SCD integral_shift\[0\]
connect spare_c13_flop Q integral_replace_off
connect u_delay.u_dly0.rdata\[58\]$_DFF_P_ SCD integral_replace_off
connect spare_c13_buf A integral_replace_off
connect spare_c13_buf X integral_replace_off_north

# The long net north ends on the buffers of c29 and c59, whose inputs have three times the
# gate area of a MUX2 input. Ending on the c59 MUX2 itself, it broke the antenna ratio on
# Metal3 and Metal4 (262 against 200) in the trial, and the stage adds no diodes.
net integral_replace_off_mask
net integral_replace_off_status
connect spare_c29_buf A integral_replace_off_north
connect spare_c29_buf X integral_replace_off_mask
connect spare_c59_buf A integral_replace_off_north
connect spare_c59_buf X integral_replace_off_status

# Replacement select, flag_6 and not integral_replace_off, in c29 beside flag_6
# The six loads of flag_6 in the out_value cone move to the new select; out_flag and the
# scan path keep flag_6.
net replace_off_flag_n
net replace_select
connect spare_c29_inv A u_mask_unit.flag_6
connect spare_c29_inv Y replace_off_flag_n
connect spare_c29_nor2 A replace_off_flag_n
connect spare_c29_nor2 B integral_replace_off_mask
connect spare_c29_nor2 Y replace_select
connect _23303_ B replace_select
connect _23326_ A replace_select
connect _23475_ B replace_select
connect _23476_ A1 replace_select
connect _23480_ B1 replace_select
connect _23488_ B1 replace_select

# Status word 527 bit 7, u_egress.status[7], in c59 on output_clk leaf 299
# net13379 is status_sample behind buffers.
net u_egress.status\[7\]
net status_7_next
connect spare_c59_mux2 A0 u_egress.status\[7\]
connect spare_c59_mux2 A1 integral_replace_off_status
connect spare_c59_mux2 S net13379
connect spare_c59_mux2 X status_7_next
connect spare_c59_flop D status_7_next
connect spare_c59_flop CLK clock_leaf_net_299
connect spare_c59_flop RESET_B net12822
connect spare_c59_flop SCE net14017
connect spare_c59_flop SCD u_egress.status\[43\]
connect spare_c59_flop Q u_egress.status\[7\]
connect u_config.reply_data\[11\]$_DFFE_PN0P_ SCD u_egress.status\[7\]

# Word 526 shifts in status[7] at bit 7 (status[23])
# net13212 is nor(status_sample, status_shift) behind buffers, so the NOR2 in c51 is high in
# a shift cycle without a sample, when the old next state _00561_ is 0.
net status_shift_in
net status_23_next
connect spare_c51_nor2 A net13212
connect spare_c51_nor2 B net13379
connect spare_c51_nor2 Y status_shift_in
connect spare_c72_mux2 A0 _00561_
connect spare_c72_mux2 A1 u_egress.status\[7\]
connect spare_c72_mux2 S status_shift_in
connect spare_c72_mux2 X status_23_next
connect u_egress.status\[23\]$_DFFE_PN0P_ D status_23_next

# Readback of CONTROL bit 10 into reply_data[10]
# _08422_ is the read value of bit 10 when a read is due, and high otherwise; the AOI21 and
# inverter in c59 add the CONTROL term.
net replace_off_read_n
net replace_off_read
connect spare_c59_a21oi A1 _08435_
connect spare_c59_a21oi A2 u_config.shadow_replace_off
connect spare_c59_a21oi B1 _08422_
connect spare_c59_a21oi Y replace_off_read_n
connect spare_c59_inv A replace_off_read_n
connect spare_c59_inv Y replace_off_read
connect _29928_ B_N replace_off_read
