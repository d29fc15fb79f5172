source $::env(FLOW_SETUP)

read_lef $tech_lef
foreach vt $vt_list {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros stand out better without the supply grid and the blockages
save_image -width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1800}] \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  -display_option [list Blockages/Routing false] \
  -display_option [list Blockages/Placement false] \
  $::env(LAYOUT_PNG)
