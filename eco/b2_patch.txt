# B2 patch on the routed B1 netlist: spare gates wired into the D cones of u_xcore.skips[31:0] and
# of bit 8 of the AHB read data. flow/weevil_b2/plan.py turns it into the ordered edit list.
#
#   gate NAME KIND PIN=SOURCE ...   a spare gate of KIND, inputs not named stay on the module's tie;
#                                   in=GATE puts it in the module of GATE
#   drive NAME NET                  the gate's output drives B1 net NET, whose driver has moved off
#   move CELL PIN NET from OLD      a B1 cell pin leaves B1 net OLD for NET
#
# SOURCE and NET are B1 nets, or @NAME for the output of a gate or a new net (b2_NAME).
# A NOR2 with one input on the tie is an inverter.

# a register access of the core in its execute cycle (in_registers & execute)
gate register_access_n NAND2 A=_037214_ B=_037642_
gate register_access NOR2 A=@register_access_n

# The upper bits clear on the old clear (reset, or a write to SKIPS) or on any SKIPS access. The
# old clear gate keeps its inputs and now drives the new clear alone.
move _109345_ Y @old_clear from _061271_
gate clear_n AOI21 A1=_037746_ A2=@register_access B=@old_clear
gate clear INV A=@clear_n
drive clear _061271_

# Bits 4:0 load skip_count on a restart: the B1 gate, now cleared by the new clear, or the count's
# bit. Both gates of a bit come from one module, and bits 3 and 1, whose saturation paths have the
# least margin, share the module nearest the counter. Bit 1 takes the count's bit in true polarity,
# whose net is above M4 and gets a branch.
gate count_3 OAI21 A1=@restart_n A2=_000753_ B=@keep_3_n
gate keep_3_n NOR2 A=_073688_ in=count_3
move u_xcore.skips[3]$_DFF_P_ D @count_3 from _073688_

gate count_1_n AOI21 A1=@restart A2=_042611_ B=_073686_ in=count_3
gate count_1 INV A=@count_1_n in=count_3
move u_xcore.skips[1]$_DFF_P_ D @count_1 from _073686_

gate count_0 OAI21 A1=@restart_n A2=_042610_ B=@keep_0_n
gate keep_0_n NOR2 A=_073685_ in=count_0
move u_xcore.skips[0]$_DFF_P_ D @count_0 from _073685_

gate count_4 OAI21 A1=@restart_n A2=net12736 B=@keep_4_n
gate keep_4_n NOR2 A=_073689_ in=count_4
move u_xcore.skips[4]$_DFF_P_ D @count_4 from _073689_

gate count_2 OAI21 A1=@restart_n A2=_000752_ B=@keep_2_n
gate keep_2_n NOR2 A=_073687_ in=count_2
move u_xcore.skips[2]$_DFF_P_ D @count_2 from _073687_

# restart of the count outside reset, and its inverse
gate skips_access_n NAND2 A=_037746_ B=@register_access
gate restart NOR2 A=@skips_access_n B=net12073
gate restart_n INV A=@restart

# ID: the identity load term of the read data sets bit 8 too
gate identity_8_n NOR2 A=_046574_ B=_046575_
gate identity_8 NOR2 A=@identity_8_n
move u_ahb.ahb_hrdata[8]$_SDFFE_PP0P_ D @identity_8 from _046574_
