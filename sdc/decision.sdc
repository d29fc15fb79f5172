set_input_delay {*}[dict get $outside core_clk] -max 475 [get_ports dec_ready]
set_input_delay {*}[dict get $outside core_clk] -min 0 [get_ports dec_ready]

set decision_outputs [get_ports {dec_valid dec_data* dec_metric* dec_tag* dec_status*}]
set_output_delay {*}[dict get $outside core_clk] -max 475 $decision_outputs
set_output_delay {*}[dict get $outside core_clk] -min 0 $decision_outputs
