# E1 on the compact derivative, as gates of the spare cell types at its insertion nets
#
# move NET NEW        every load of the netlist's NET moves to NEW, which the gates below drive
# gate NAME KIND PIN=SOURCE ...   a spare of KIND (inv, buf, nand, nor, aoi) whose output drives NAME
# flop NAME REGISTER PIN=SOURCE ...  the spare flop standing for the RTL's REGISTER, whose QN drives NAME
#
# A SOURCE is a net of the netlist, a net that a gate or the flop drives, ~REGISTER for the QN of
# the register whose instance name begins with REGISTER, REGISTER/PIN for the net on one of its pins,
# or tie_lo and tie_hi of the spare's cluster. The scan flops keep the complement on QN, so
# ~u_apb.addr_q[2] is high when address bit 2 is low.
#
# Synthesis may give a kept net any value where none of its loads reads it. The gates therefore
# replace a value only where the new function decides it (a read of AGE_CMD takes AGE_NOW alone), and
# the trained block that issues is taken from the data pin of u_train.ev_trained, whose register
# holds exactly that, since the kept issue_block is left high while no block is decoded.

# Insertion nets
move u_csr.mapped e1_mapped
move u_csr.writable e1_writable
move u_csr.read_value[0] e1_read_value_0
move u_csr.read_value[28] e1_read_value_28
move u_csr.read_value[29] e1_read_value_29
move u_train.sweep_due e1_sweep_due

# Word 0x010 or 0x011: address bits 11 to 7 and 5 to 3 low, bit 6 high
gate e1_addr_11_10 nand A=~u_apb.addr_q[11] B=~u_apb.addr_q[10]
gate e1_addr_9_8 nand A=~u_apb.addr_q[9] B=~u_apb.addr_q[8]
gate e1_addr_7_5 nand A=~u_apb.addr_q[7] B=~u_apb.addr_q[5]
gate e1_addr_4_3 nand A=~u_apb.addr_q[4] B=~u_apb.addr_q[3]
gate e1_addr_high_low nor A=e1_addr_11_10 B=e1_addr_9_8
gate e1_addr_middle_low nor A=e1_addr_7_5 B=e1_addr_4_3
gate e1_addr_other_n nand A=e1_addr_high_low B=e1_addr_middle_low
gate e1_word_pair nor A=e1_addr_other_n B=~u_apb.addr_q[6]
gate e1_word_pair_n inv A=e1_word_pair

# AGE_CMD (0x044) and TABLE_CTRL (0x040). Address bit 2 reaches both through a spare buffer, and
# the AGE_CMD decode drives its five loads through another, since the register's QN and a NOR2 alone
# left 123 ps and 137 ps of transition against the 120 ps limit.
gate e1_addr_2_n buf A=~u_apb.addr_q[2]
gate e1_age_cmd_raw nor A=e1_word_pair_n B=e1_addr_2_n
gate e1_age_cmd buf A=e1_age_cmd_raw
gate e1_table_ctrl_n nand A=e1_word_pair B=e1_addr_2_n
gate e1_table_ctrl inv A=e1_table_ctrl_n

# AGE_CMD is mapped and writable
gate e1_mapped_n nor A=u_csr.mapped B=e1_age_cmd
gate e1_mapped inv A=e1_mapped_n
gate e1_writable_n nor A=u_csr.writable B=e1_age_cmd
gate e1_writable inv A=e1_writable_n

# Read data: AGE_NOW on bit 0, and REVISION 2 in bits 29 and 28. The read takes AGE_NOW through an
# inverter of its own near the read data, since one inverter for the read, the sweep and the hold
# terms left 154 ps of transition on its 25 um of wire.
gate e1_age_now inv A=e1_age_now_n
gate e1_age_now_read inv A=e1_age_now_n
gate e1_age_cmd_n inv A=e1_age_cmd
gate e1_read_value_0_n aoi A1=e1_age_cmd A2=e1_age_now_read B1=e1_age_cmd_n B2=u_csr.read_value[0]
gate e1_read_value_0 inv A=e1_read_value_0_n
gate e1_read_value_28_n inv A=u_csr.read_value[28]
gate e1_read_value_28 nor A=e1_read_value_28_n B=e1_table_ctrl
gate e1_read_value_29_n nor A=u_csr.read_value[29] B=e1_table_ctrl
gate e1_read_value_29 inv A=e1_read_value_29_n

# A trained block that issues with AGE_NOW set starts a sweep
gate e1_sweep_due_n nor A=u_train.sweep_due B=e1_age_now
gate e1_sweep_due inv A=e1_sweep_due_n

# AGE_NOW: set by a write of 1, held until a trained block issues, cleared by the core reset
gate e1_sweep_start_n inv A=u_train.ev_trained/D
gate e1_age_hold_n nand A=e1_age_now B=e1_sweep_start_n
gate e1_write_ok nor A=~u_apb.write_q B=u_csr.rsp_error
gate e1_age_access_n nand A=u_apb.start B=e1_age_cmd
# Write data bit 0 reaches the write term through a spare buffer, since the register's QN alone took
# the term's spare NOR2 to 124 ps of transition.
gate e1_wdata_0_n buf A=~u_apb.wdata_q[0]
gate e1_age_write nor A=e1_age_access_n B=e1_wdata_0_n
gate e1_age_set_n nand A=e1_write_ok B=e1_age_write
gate e1_age_next_raw nand A=e1_age_set_n B=e1_age_hold_n
gate e1_age_next_n nand A=core_rst_n B=e1_age_next_raw
gate e1_age_next inv A=e1_age_next_n
flop e1_age_now_n u_csr.age_now D=e1_age_next
