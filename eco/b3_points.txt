# kept registers under their B3 names: part 7 of the staging register becomes the held last part
rename u_ahb.g_stage[7].staging u_ahb.last_data
rename u_ahb.g_stage[7].u_gate u_ahb.u_last_gate

# the two stages that take the fabric copy of the core reset, on that synchronizer's clock net
clock u_reset.u_core_rst_fabric_sync.* u_reset.u_core_rst_fabric.rst

# every register and gate input that the fabric copy of the core reset reached through logic
loads u_reset.u_core_rst_fabric.rst QN

# staging gates, which also open on a completed generator last part, and the held last part's gate
pin u_ahb.g_stage[*].u_gate.u_cell ENA
pin u_ahb.u_last_gate.u_cell ENA

# upper half of the generator write data, now from part 7's place
pin u_front.u_genstore.ram_wdata[32] D
pin u_front.u_genstore.ram_wdata[33] D
pin u_front.u_genstore.ram_wdata[34] D
pin u_front.u_genstore.ram_wdata[35] D
pin u_front.u_genstore.ram_wdata[36] D
pin u_front.u_genstore.ram_wdata[37] D
pin u_front.u_genstore.ram_wdata[38] D
pin u_front.u_genstore.ram_wdata[39] D
pin u_front.u_genstore.ram_wdata[40] D
pin u_front.u_genstore.ram_wdata[41] D
pin u_front.u_genstore.ram_wdata[42] D
pin u_front.u_genstore.ram_wdata[43] D
pin u_front.u_genstore.ram_wdata[44] D
pin u_front.u_genstore.ram_wdata[45] D
pin u_front.u_genstore.ram_wdata[46] D
pin u_front.u_genstore.ram_wdata[47] D
pin u_front.u_genstore.ram_wdata[48] D
pin u_front.u_genstore.ram_wdata[49] D
pin u_front.u_genstore.ram_wdata[50] D
pin u_front.u_genstore.ram_wdata[51] D
pin u_front.u_genstore.ram_wdata[52] D
pin u_front.u_genstore.ram_wdata[53] D
pin u_front.u_genstore.ram_wdata[54] D
pin u_front.u_genstore.ram_wdata[55] D
pin u_front.u_genstore.ram_wdata[56] D
pin u_front.u_genstore.ram_wdata[57] D
pin u_front.u_genstore.ram_wdata[58] D
pin u_front.u_genstore.ram_wdata[59] D
pin u_front.u_genstore.ram_wdata[60] D
pin u_front.u_genstore.ram_wdata[61] D
pin u_front.u_genstore.ram_wdata[62] D
pin u_front.u_genstore.ram_wdata[63] D
