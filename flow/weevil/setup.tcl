set design weevil

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# threshold voltages, each with its own cell LEF
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set slvt_share_limit 0.32
set corner SS

# flops without a scan twin stay out, and scan flops come in by the swap
set dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

set threads 8

# die and core, in um
set die_width 280.8
set die_height 201.42
set core_margin 2.16

# bands from west to east, the lane band taking the rest
set band_west 30.0
set band_engine 56.0
set engine_channel 7.02
set dispatch_channel 24.3
set band_strip 20.0

# macro keep-out for rows, and the wider channel kept light at each pin edge
set macro_halo 1.08
set pin_channel 6.0
set pin_channel_density 40

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_east_clearance 20.0

# layers
set min_signal_layer M2
set max_signal_layer M7

# chip routes over the block keep these M7 bands
set m7_band_pitch 24.0
set m7_band_share 0.36
set m7_strap_width 0.544
set m7_strap_spacing 0.544

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.60

# scan
set scan_chains 32
set scan_chain_limit 1000
set scan_master_prefix SDFH

# flops of these modules stay plain in the scan swap
set unscanned_modules {weevil_reset weevil_sync}

# limits of the floorplan check
set utilization_limit 0.60
set band_utilization_limit 0.70

# clock tree
set timing_corners {slow SS fast FF}
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set hold_margin 5
set clock_skew_limit 60

# macros are clocked ahead of the flops to give their inputs hold without buffers.
# Setup into and out of the macros is held by timing repair, so the offset limit only
# catches a macro clock that strays far from its target.
set macro_clock_advance 30
set macro_clock_passes 4
set macro_offset_limit 60
