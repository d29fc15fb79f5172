rtl/weevil.sv
rtl/weevil_ahb.sv
rtl/weevil_clock_gate.sv
rtl/weevil_egress.sv
rtl/weevil_engine.sv
rtl/weevil_engine_pick.sv
rtl/weevil_engine_recover.sv
rtl/weevil_engine_transpose.sv
rtl/weevil_front.sv
rtl/weevil_genstore.sv
rtl/weevil_ingress.sv
rtl/weevil_lane.sv
rtl/weevil_pattern_reader.sv
rtl/weevil_ram_gen.sv
rtl/weevil_ram_pattern.sv
rtl/weevil_rank.sv
rtl/weevil_reencode.sv
rtl/weevil_reset.sv
rtl/weevil_reset_sync.sv
rtl/weevil_rf_bank.sv
rtl/weevil_rf_lane.sv
rtl/weevil_selector.sv
rtl/weevil_sync.sv
rtl/weevil_xcore.sv
sim/macros/fakeram7_64x256.v
sim/macros/fakeram_256x64.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
sim/cells/ICGx2_ASAP7_75t_R.v
tb/weevil_tb.sv
tb/weevil_monitors.sv
