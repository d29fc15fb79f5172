create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# shift with scan on and both resets held released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

set sdc_dir [file dirname [info script]]
source $sdc_dir/derates.sdc
source $sdc_dir/boundary.sdc

# functional ports at a fifth of the period
set core_inputs [get_ports {llr_valid llr_data* llr_last dec_ready}]
set core_outputs [get_ports {llr_ready dec_valid dec_data* dec_metric* dec_tag* dec_status*}]
set_input_delay {*}[dict get $outside core_clk] -max 2000 $core_inputs
set_input_delay {*}[dict get $outside core_clk] -min 0 $core_inputs
set_output_delay {*}[dict get $outside core_clk] -max 2000 $core_outputs
set_output_delay {*}[dict get $outside core_clk] -min 0 $core_outputs

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}[dict get $outside fabric_clk] -max 2000 $fabric_inputs
set_input_delay {*}[dict get $outside fabric_clk] -min 0 $fabric_inputs
set_output_delay {*}[dict get $outside fabric_clk] -max 2000 $fabric_outputs
set_output_delay {*}[dict get $outside fabric_clk] -min 0 $fabric_outputs

source $sdc_dir/scan.sdc
constrain_scan_ports 0.2

source $sdc_dir/crossings.sdc
