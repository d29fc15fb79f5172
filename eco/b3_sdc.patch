--- a/sdc/crossings.sdc
+++ b/sdc/crossings.sdc
@@ -8,7 +8,7 @@
 set_false_path -hold -from [get_cells {u_ahb.xreq$*}] -to [get_cells u_xcore.u_xreq_sync.sync_first*]
 
 # held request, taken by the capture gate once xreq is synchronized
-set request_held [get_cells {u_ahb.xreq_write* u_ahb.xreq_address* u_ahb.g_stage*.staging*}]
+set request_held [get_cells {u_ahb.xreq_write* u_ahb.xreq_address* u_ahb.g_stage*.staging* u_ahb.last_data*}]
 set request_taken [get_cells u_xcore.request_*]
 set_max_delay -ignore_clock_latency -from $request_held -to $request_taken 952
 set_false_path -hold -from $request_held -to $request_taken
@@ -23,6 +23,11 @@
 set_max_delay -ignore_clock_latency -from $answer_held -to $answer_taken 952
 set_false_path -hold -from $answer_held -to $answer_taken
 
+# an error also keeps a generator word's last part out of the staging register, through the
+# enables of its clock gates, under the same qualifier
+set_max_delay -ignore_clock_latency -from $answer_held -to [get_pins u_ahb.g_stage*.u_gate*/ENA] 952
+set_false_path -hold -from $answer_held -to [get_pins u_ahb.g_stage*.u_gate*/ENA]
+
 # event request, core to fabric
 set_max_delay -ignore_clock_latency -from [get_cells u_xcore.event_req*] -to [get_cells u_ahb.u_event_sync.sync_first*] 952
 set_false_path -hold -from [get_cells u_xcore.event_req*] -to [get_cells u_ahb.u_event_sync.sync_first*]
--- a/sdc/resets.sdc
+++ b/sdc/resets.sdc
@@ -4,8 +4,8 @@
 
 # core_rst_n has no clock and only reaches the asynchronous pins of the two reset synchronizers,
 # which resynchronize its release. their outputs rise with it. the core one gates llr_ready and
-# dec_valid and feeds two timed stages, and the fabric one reaches the crossing flops of u_ahb
-# through logic. the path is bounded to one core cycle and hold is not checked.
+# dec_valid and feeds two timed stages, and the fabric one feeds only the first stage of
+# u_reset.u_core_rst_fabric_sync. the path is bounded to one core cycle and hold is not checked.
 set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 952
 set_false_path -hold -from [get_ports core_rst_n]
 
