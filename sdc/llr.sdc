set llr_inputs [get_ports {llr_valid llr_data* llr_last}]
set_input_delay {*}[dict get $outside core_clk] -max 380 $llr_inputs
set_input_delay {*}[dict get $outside core_clk] -min 0 $llr_inputs
set_output_delay {*}[dict get $outside core_clk] -max 380 [get_ports llr_ready]
set_output_delay {*}[dict get $outside core_clk] -min 0 [get_ports llr_ready]
