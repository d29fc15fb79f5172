source $::env(FLOW_SETUP)
set flow_dir [file dirname [info script]]
source $flow_dir/../lib/common.tcl
set_thread_count $threads

read_libraries
read_verilog $::env(FLOW_BUILD)/synth/$design.v
link_design $design

set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$y1 - $y0}]

# scan flops go in before anything is placed
source $flow_dir/scan_swap.tcl

# macros by master and instance name
set groups {
  gen     fakeram_256x64     {^u_front\.(?:\w+\.)?g_gen_ram\[(\d+)\]\.u_ram\.u_macro$}
  bank    fakeregfile_64x64  {^u_engine\.(?:\w+\.)?g_bank\[(\d+)\]\.u_rf\.u_macro$}
  pattern fakeram7_64x256    {^u_reencode\.(?:u_reader\.)?g_pattern_ram\[(\d+)\]\.u_ram\.u_macro$}
  lane    fakeregfile_128x64 {^u_reencode\.g_lane\[(\d+)\]\.u_lane\.u_rf\.u_macro$}
  shared  fakeregfile_128x64 {^u_reencode\.(?:u_reader\.)?u_shared_rf\.u_macro$}
}
foreach {group master pattern} $groups {
  set found($group) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach {group group_master pattern} $groups {
    if {$master eq $group_master && [regexp $pattern $name -> index]} {
      lappend found($group) [list [expr {$index eq {} ? 0 : $index}] $inst]
      set matched 1
      break
    }
  }
  if {!$matched} {
    error "macro $name ($master) belongs to no group"
  }
}
foreach {group master pattern} $groups {
  set found($group) [lsort -integer -index 0 $found($group)]
  set size($group) [list [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}] \
                         [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]]
}
set lanes [llength $found(lane)]
foreach {group count} [list gen 4 bank 16 pattern 8 shared 1] {
  if {[llength $found($group)] != $count} {
    error "expected $count macros in group $group, found [llength $found($group)]"
  }
}
puts "macros: 4 generator, 16 bank, 8 pattern, $lanes lane, 1 shared row"

# The register files' supply bars end 48 nm inside their signal pins, so a via on a pin breaks
# spacing to the bar. Each macro moves by the fewest sites, at most eight, that keep every M5
# track off its pin edge with the nearest one 15 to 21 nm outside it, where the router puts the via.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [expr {$m5_origin / double($dbu)}]
set m5_step [expr {$m5_step / double($dbu)}]

proc pin_track_clear {inst x orient} {
  global m5_origin m5_step pin_track_gap
  set width [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {$orient eq "R0"} {
    set outside [expr {$m5_origin + floor(($x - $m5_origin) / $m5_step + 1e-9) * $m5_step}]
    set gap [expr {$x - $outside}]
  } else {
    set edge [expr {$x + $width}]
    set outside [expr {$m5_origin + ceil(($edge - $m5_origin) / $m5_step - 1e-9) * $m5_step}]
    set gap [expr {$outside - $edge}]
  }
  expr {$gap >= [lindex $pin_track_gap 0] - 1e-6 && $gap <= [lindex $pin_track_gap 1] + 1e-6}
}

proc overlaps_placed {inst x y} {
  global placed_boxes dbu
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  foreach box $placed_boxes {
    lassign $box left bottom right top
    if {$x < $right - 1e-6 && $x + $width > $left + 1e-6 && $y < $top - 1e-6 && $y + $height > $bottom + 1e-6} {
      return 1
    }
  }
  return 0
}

set placed_boxes {}
proc place_block_macro {inst x y orient} {
  global x0 y0 x1 site_width macro_y_grid dbu pin_channel pin_channel_density placed_boxes
  set x [snap $x $x0 $site_width]
  set y [snap $y $y0 $macro_y_grid]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set chosen {}
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {$x + $shift * $site_width}]
    if {$candidate < $x0 - 1e-6 || $candidate + $width > $x1 + 1e-6} {
      continue
    }
    if {[pin_track_clear $inst $candidate $orient] && ![overlaps_placed $inst $candidate $y]} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq {}} {
    error "no site within eight of [$inst getName] keeps M5 tracks off its pins"
  }
  set x $chosen
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend placed_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]

  # hold buffers for the macro inputs go at the pin edge, so global placement keeps it light
  if {$orient eq "R0"} {
    set channel [list [expr {$left - $pin_channel}] $bottom $left $top]
  } else {
    set channel [list $right $bottom [expr {$right + $pin_channel}] $top]
  }
  create_blockage -region $channel -max_density $pin_channel_density
}

# bands
set engine_x0 [expr {$x0 + $band_west}]
set lanes_x0 [expr {$engine_x0 + $band_engine}]
set b0_x1 [expr {$x1 - $b0_strip}]
set strip_x0 [expr {$b0_x1 - $band_strip}]

# west band: generator store in one column on the south side, pins east
lassign $size(gen) width height
set pitch [expr {ceil($height / $macro_y_grid) * $macro_y_grid}]
set count [llength $found(gen)]
foreach entry $found(gen) {
  lassign $entry index inst
  place_block_macro $inst $x0 [expr {$y0 + ($count - 1 - $index) * $pitch}] MY
}

# engine band: four columns of four banks, each pair facing a channel
lassign $size(bank) width height
set middle [expr {$band_engine - $macro_halo - 4 * $width - 2 * $engine_channel}]
set columns [list \
  [expr {$engine_x0 + $macro_halo}] \
  [expr {$engine_x0 + $macro_halo + $width + $engine_channel}] \
  [expr {$engine_x0 + $macro_halo + 2 * $width + $engine_channel + $middle}] \
  [expr {$engine_x0 + $macro_halo + 3 * $width + 2 * $engine_channel + $middle}]]
set orients {MY R0 MY R0}
set slot [expr {$core_height / 4.0}]
foreach entry $found(bank) {
  lassign $entry index inst
  set column [expr {$index / 4}]
  set row [expr {$index % 4}]
  set y [expr {$y1 - ($row + 1) * $slot + ($slot - $height) / 2.0}]
  place_block_macro $inst [lindex $columns $column] $y [lindex $orients $column]
}

# lane band: pattern table on the spine, facing the dispatch channel
lassign $size(pattern) pattern_width pattern_height
set lanes_width [expr {$strip_x0 - $lanes_x0}]
set side_width [expr {($lanes_width - 2 * $pattern_width - $dispatch_channel) / 2.0}]
set spine_x0 [expr {$lanes_x0 + $side_width}]
set spine_x1 [expr {$spine_x0 + 2 * $pattern_width + $dispatch_channel}]
set pitch [expr {ceil($pattern_height / $macro_y_grid) * $macro_y_grid}]
set stack_y0 [expr {$y0 + ($core_height - 4 * $pitch) / 2.0}]
foreach entry $found(pattern) {
  lassign $entry index inst
  set row [expr {$index % 4}]
  set y [expr {$stack_y0 + (3 - $row) * $pitch}]
  if {$index < 4} {
    place_block_macro $inst $spine_x0 $y MY
  } else {
    place_block_macro $inst [expr {$spine_x1 - $pattern_width}] $y R0
  }
}

# shared-row bank in the middle of the dispatch channel
lassign $size(shared) width height
set inst [lindex $found(shared) 0 1]
place_block_macro $inst [expr {($spine_x0 + $spine_x1 - $width) / 2.0}] [expr {$y0 + ($core_height - $height) / 2.0}] R0

# lane tiles, half on each side of the spine in two columns, each RAM at its tile's outer side
lassign $size(lane) width height
set per_side [expr {($lanes + 1) / 2}]
set per_column [expr {($per_side + 1) / 2}]
set tile_width [expr {$side_width / 2.0}]
set tile_height [expr {$core_height / $per_column}]
foreach entry $found(lane) {
  lassign $entry index inst
  set side [expr {$index < $per_side ? 0 : 1}]
  set position [expr {$index - $side * $per_side}]
  set column [expr {$position / $per_column}]
  set row [expr {$position % $per_column}]
  set y [expr {$y1 - ($row + 1) * $tile_height + ($tile_height - $height) / 2.0}]
  if {$side == 0} {
    place_block_macro $inst [expr {$lanes_x0 + $column * $tile_width}] $y MY
  } else {
    place_block_macro $inst [expr {$lanes_x0 + $lanes_width - $column * $tile_width - $width}] $y R0
  }
}

# pins
proc spread_pins {names layer edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set position $from
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# llr stream beside the ingress, north of the generator column
set gen_top [expr {$y0 + [llength $found(gen)] * ceil([lindex $size(gen) 1] / $macro_y_grid) * $macro_y_grid}]
set llr_pins [list llr_valid llr_ready llr_last {*}[bus llr_data 64]]
spread_pins [lreverse $llr_pins] $pin_layer_vertical_edge west [expr {$gen_top + 2.0}] [expr {$y1 - 2.0}]

# decision stream centred on the east edge
set dec_pins [list dec_valid dec_ready {*}[bus dec_data 64] {*}[bus dec_metric 16] {*}[bus dec_tag 8] {*}[bus dec_status 4]]
set centre_y [expr {$die_height / 2.0}]
set half [expr {([llength $dec_pins] - 1) * 1.08 / 2.0}]
spread_pins [lreverse $dec_pins] $pin_layer_vertical_edge east [expr {$centre_y - $half}] [expr {$centre_y + $half}]

# host port, clocks and resets about the north centre
set centre_x [expr {$die_width / 2.0}]
set north_west [list ahb_hsel {*}[bus ahb_haddr 16] {*}[bus ahb_htrans 2] ahb_hwrite {*}[bus ahb_hsize 3] \
  {*}[bus ahb_hburst 3] {*}[bus ahb_hprot 4] ahb_hmastlock {*}[bus ahb_hwdata 32] ahb_hready fabric_rst_n fabric_clk]
set north_east [list core_rst_n ahb_hreadyout ahb_hresp {*}[bus ahb_hrdata 32] irq]
set north_pitch 0.54
place_pin -pin_name core_clk -layer $pin_layer_horizontal_edge -location [list $centre_x $die_height] -force_to_die_boundary
spread_pins $north_west $pin_layer_horizontal_edge north \
  [expr {$centre_x - [llength $north_west] * $north_pitch}] [expr {$centre_x - $north_pitch}]
spread_pins $north_east $pin_layer_horizontal_edge north \
  [expr {$centre_x + $north_pitch}] [expr {$centre_x + [llength $north_east] * $north_pitch}]

# scan pins in pairs, one pair a chain, spread along the south edge
set south_x0 [expr {$x0 + 4.0}]
set south_x1 [expr {$die_width - $pin_east_clearance - 4.0}]
set pair_step [expr {($south_x1 - $south_x0) / ($scan_chains - 1.0)}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$south_x0 + $chain * $pair_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal_edge -location [list [expr {$x - 0.27}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal_edge -location [list [expr {$x + 0.27}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_horizontal_edge -location [list [expr {$south_x0 + ($scan_chains / 2 - 0.5) * $pair_step}] 0] -force_to_die_boundary

# M7 bands kept for chip routes
set track_pitch 0.064
set track_offset 0.016
set periods [expr {max(1, round($die_width / $m7_band_pitch))}]
set period [expr {$die_width / $periods}]
set band_tracks [expr {int(ceil($m7_band_share * $period / $track_pitch))}]
set m7_bands {}
for {set band 0} {$band < $periods} {incr band} {
  set first [expr {int(ceil(($band * $period - $track_offset) / $track_pitch))}]
  set left [expr {max(0.0, $track_offset + ($first - 0.5) * $track_pitch)}]
  set right [expr {min($die_width, $track_offset + ($first + $band_tracks - 0.5) * $track_pitch)}]
  create_obstruction -region [list $left 0 $right $die_height] -layer M7
  lappend m7_bands [list $left $right]
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/power.tcl

# B0 gives up the east strip, so A0 keeps it and the B0 endcap sites clear of cells. The blockages
# leave out the taps and endcaps, which the placement check would fail under a blockage.
set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set blocked_x0 [expr {$b0_x1 - $endcap_width}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  set tap [$inst getBBox]
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      && [$tap xMax] > round($blocked_x0 * $dbu)} {
    dict lappend taps_by_row [$tap yMin] [list [$tap xMin] [$tap xMax]]
  }
}
set blockages 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  set from [expr {max(round($blocked_x0 * $dbu), [$box xMin])}]
  set to [$box xMax]
  if {$from >= $to} {
    continue
  }
  set taken [expr {[dict exists $taps_by_row $bottom] ? [dict get $taps_by_row $bottom] : {}}]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$left > $from} {
      create_blockage -region [list [expr {$from / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$left / double($dbu)}] [expr {$top / double($dbu)}]]
      incr blockages
    }
    set from [expr {max($from, $right)}]
  }
  if {$from < $to} {
    create_blockage -region [list [expr {$from / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$to / double($dbu)}] [expr {$top / double($dbu)}]]
    incr blockages
  }
}
puts "blockages over the B0 strip: $blockages"

# the decision egress stays beside the east pins, west of the B0 edge
set egress [odb::dbRegion_create $block egress]
$egress setRegionType INCLUSIVE
odb::dbBox_create $egress [expr {round(($blocked_x0 - $egress_region_width) * $dbu)}] \
  [expr {round(($centre_y - $half - $egress_region_margin) * $dbu)}] [expr {round($blocked_x0 * $dbu)}] \
  [expr {round(($centre_y + $half + $egress_region_margin) * $dbu)}]
set group [odb::dbGroup_create $egress egress]
foreach inst [$block getInsts] {
  if {[string match u_front.u_egress.* [$inst getName]]} {
    $group addInst $inst
  }
}
puts "egress cells in their region: [llength [$group getInsts]]"

save_stage floorplan
