set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set_input_delay {*}[dict get $outside fabric_clk] -max 1125 $ahb_inputs
set_input_delay {*}[dict get $outside fabric_clk] -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_output_delay {*}[dict get $outside fabric_clk] -max 1125 $ahb_outputs
set_output_delay {*}[dict get $outside fabric_clk] -min 0 $ahb_outputs
