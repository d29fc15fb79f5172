create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

source $sdc_dir/derates.sdc
source $sdc_dir/boundary.sdc

source $sdc_dir/llr.sdc
source $sdc_dir/decision.sdc
source $sdc_dir/ahb.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/scan.sdc
constrain_scan_ports 0.4

source $sdc_dir/crossings.sdc
