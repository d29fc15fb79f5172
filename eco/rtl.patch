--- a/rtl/weevil_egress.sv
+++ b/rtl/weevil_egress.sv
@@ -172,22 +172,34 @@
       dec_valid_q <= 1'b0;
   end
 
+  // B1: the core reset opens the gate through its test enable, off the
+  // dec_ready cone of load, so that the decision outputs take the clear at
+  // the edge at which the core logic enters reset.
   weevil_clock_gate u_decision_gate (
     .clk         (clk),
     .enable      (load),
-    .test_enable (scan_en),
+    .test_enable (scan_en | rst),
     .gated_clk   (decision_clk)
   );
 
+  // dec_code reloads during reset too; dec_valid_q is cleared at the same
+  // edge, so the busy bits never read it there.
   always_ff @(posedge decision_clk) begin
-    dec_tag           <= head_tag;
     dec_code          <= head_code;
-    dec_data          <= head_decoded ? result_data : 64'd0;
-    dec_metric_q      <= head_decoded ? result_metric : 14'd0;
-    dec_status[0]     <= head_framing;
-    dec_status[1]     <= head_disabled;
-    dec_status[2]     <= head_decoded & result_rank_deficient;
-    dec_status[3]     <= head_decoded & result_skipped;
+    if (rst) begin
+      dec_tag         <= 8'd0;
+      dec_data        <= 64'd0;
+      dec_metric_q    <= 14'd0;
+      dec_status      <= 4'd0;
+    end else begin
+      dec_tag         <= head_tag;
+      dec_data        <= head_decoded ? result_data : 64'd0;
+      dec_metric_q    <= head_decoded ? result_metric : 14'd0;
+      dec_status[0]   <= head_framing;
+      dec_status[1]   <= head_disabled;
+      dec_status[2]   <= head_decoded & result_rank_deficient;
+      dec_status[3]   <= head_decoded & result_skipped;
+    end
   end
 
   // a metric fits in 14 bits
