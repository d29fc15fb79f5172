# every path between core_clk and fabric_clk ends at a synchronizer's first stage or at a register
# that takes held data only after a synchronized handshake. each is bounded to one core_clk period,
# so held data settles well before the two-stage synchronizer passes its qualifier, and hold is not
# checked because the two clocks have no phase relation.

# request, fabric to core
set_max_delay -ignore_clock_latency -from [get_cells {u_ahb.xreq$*}] -to [get_cells u_xcore.u_xreq_sync.sync_first*] 952
set_false_path -hold -from [get_cells {u_ahb.xreq$*}] -to [get_cells u_xcore.u_xreq_sync.sync_first*]

# held request, taken by the capture gate once xreq is synchronized
set request_held [get_cells {u_ahb.xreq_write* u_ahb.xreq_address* u_ahb.g_stage*.staging*}]
set request_taken [get_cells u_xcore.request_*]
set_max_delay -ignore_clock_latency -from $request_held -to $request_taken 952
set_false_path -hold -from $request_held -to $request_taken

# acknowledge, core to fabric
set_max_delay -ignore_clock_latency -from [get_cells {u_xcore.xack$*}] -to [get_cells u_ahb.u_xack_sync.sync_first*] 952
set_false_path -hold -from [get_cells {u_xcore.xack$*}] -to [get_cells u_ahb.u_xack_sync.sync_first*]

# held answer, taken while xreq and the synchronized xack are both high
set answer_held [get_cells {u_xcore.xack_error* u_xcore.xack_rdata*}]
set answer_taken [get_cells {u_ahb.ahb_hreadyout* u_ahb.ahb_hresp* u_ahb.ahb_hrdata*}]
set_max_delay -ignore_clock_latency -from $answer_held -to $answer_taken 952
set_false_path -hold -from $answer_held -to $answer_taken

# event request, core to fabric
set_max_delay -ignore_clock_latency -from [get_cells u_xcore.event_req*] -to [get_cells u_ahb.u_event_sync.sync_first*] 952
set_false_path -hold -from [get_cells u_xcore.event_req*] -to [get_cells u_ahb.u_event_sync.sync_first*]

# held event bits, taken into IRQ_STATUS on a synchronized event request
set events_held [get_cells u_xcore.event_bits*]
set events_taken [get_cells {u_ahb.irq_status* u_ahb.irq$* u_ahb.ahb_hrdata*}]
set_max_delay -ignore_clock_latency -from $events_held -to $events_taken 952
set_false_path -hold -from $events_held -to $events_taken

# event acknowledge, fabric to core
set_max_delay -ignore_clock_latency -from [get_cells u_ahb.event_ack*] -to [get_cells u_xcore.u_event_ack_sync.sync_first*] 952
set_false_path -hold -from [get_cells u_ahb.event_ack*] -to [get_cells u_xcore.u_event_ack_sync.sync_first*]
