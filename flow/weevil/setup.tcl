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
set die_width 276.48
set die_height 201.42
set core_margin 2.16

# bands from west to east, the lane band taking the rest
set band_west 30.0
set band_engine 56.0
set engine_channel 7.02
set dispatch_channel 24.3
set band_strip 20.0
# the east strip that B0 gives up, kept clear of cells in A0
set b0_strip 14.472
# region of the decision egress, west of the B0 edge and around the east pins
set egress_region_width 12.0
set egress_region_margin 10.0

# macro keep-out for rows, and the wider channel kept light at each pin edge
set macro_halo 1.08

# macro origins sit on a multiple of the row height and the M4 pitch (0.27 and 0.048 um), which puts
# every M4 pin of the kit's macros on a track
set macro_y_grid 2.16

# least and greatest distance from a macro's pin edge to the nearest M5 track outside it, in um
set pin_track_gap {0.015 0.021}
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
set m7_strap_margin 1.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.60
# mask pins tied high, and a tie cell for each group of them, this far outside the pin edge
set tie_group_size 16
set tie_offset 1.5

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
# sign-off read hold 4.4 ps worse than the global-route estimate at FF (run 08c)
set hold_margin 5
# options of hold repair beyond OpenROAD's, which the layout tool's hooks may set
set hold_repair_options {}
set clock_skew_limit 60

# Macros are clocked ahead of the flops to give their inputs hold without buffers. The macro branch
# shares only the root with the register tree, so its lead is a share of the insertion delay at every
# corner, about 90 ps at SS and 55 at FF. Setup into and out of the macros is held by timing repair.
set macro_clock_lead 0.25
set macro_clock_tolerance 9
set macro_clock_steps 6
set macro_clock_skew 15
set macro_offset_limit 60

# routing
set clock_min_layer M4
# the lower layers lose tracks to pin access. Above M4 no cell pin lies, and the straps already count
# as blockages, so those layers are derated less. M6 is the only horizontal layer over the pattern
# table's two macro columns, which every east-west net of the lane band must cross.
set route_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set congestion_iterations 60
# share of each slew limit that repair on global routes keeps in hand, in percent
set slew_margin 5
set route_threads 10
# repair on the routed design, in ps. With both corners in one session the ECO reads setup at SS
# about 3.5 ps better than sign-off (run 08c).
set eco_hold_margin 5
set eco_setup_margin 5

# fill in every Vt, since a row segment between SLVT cells needs SLVT fill
set fill_masters {}
foreach vt $vt_list {
  foreach master {FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}

# placed count and pin order checks
set placed_cell_target 82000
# the ceiling sits 5% above the planned count
set placed_cell_limit 86100
set pin_order_file flow/weevil/pin_order.txt
# the B0 outline moves the east edge, so east pins keep their order but not their place
set pin_moving_edges {east}

# the layout tool's own settings
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
