set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [dict create]
foreach clock {core_clk fabric_clk} {
  dict set outside $clock [at_mean_arrival $clock]
}
