# fabric_rst_n is released in step with fabric_clk, like HRESETn
set_input_delay {*}[dict get $outside fabric_clk] -max 1125 [get_ports fabric_rst_n]
set_input_delay {*}[dict get $outside fabric_clk] -min 0 [get_ports fabric_rst_n]

# core_rst_n has no clock and only reaches the asynchronous pins of the two reset synchronizers,
# which resynchronize its release. their outputs rise with it. the core one gates llr_ready and
# dec_valid and feeds two timed stages, and the fabric one reaches the crossing flops of u_ahb
# through logic. the path is bounded to one core cycle and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 952
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is also synchronized into the core domain, where it returns the core side of the
# crossing to idle. its bound counts from the fabric_clk edge, so it holds the port's own 1125 ps
# and one core period inside the block, and hold is not checked because the clocks are unrelated.
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_cells u_reset.u_fabric_rst_core.sync_first*] [expr {1125 + 952}]
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_cells u_reset.u_fabric_rst_core.sync_first*]
