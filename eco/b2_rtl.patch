--- a/rtl/weevil_ahb.sv
+++ b/rtl/weevil_ahb.sv
@@ -37,7 +37,8 @@
   output logic         event_ack
 );
 
-  localparam logic [31:0] IDENTITY = {16'h5745, 8'h00, 8'(LANES)};
+  // B2: bits 15:8 give the metal revision
+  localparam logic [31:0] IDENTITY = {16'h5745, 8'h01, 8'(LANES)};
 
   // address phase, decoded from the pins
   logic       accept;
--- a/rtl/weevil_xcore.sv
+++ b/rtl/weevil_xcore.sv
@@ -149,7 +149,8 @@
 
   assign to_memory = ~in_registers & ~checked_error;
   assign cfg_write = execute & in_registers & request_write & is_code_cfg & ~checked_error;
-  assign skips_clear = execute & in_registers & request_write & is_skips;
+  // B2: a read restarts SKIPS as a write does
+  assign skips_clear = execute & in_registers & is_skips;
 
   // read data
   logic [31:0] skips;
@@ -256,9 +257,12 @@
 
   assign skips_sum = {1'b0, skips} + {28'd0, skip_count};
 
+  // B2: the restart keeps the skips of its own cycle
   always_ff @(posedge clk) begin
-    if (rst | skips_clear) begin
+    if (rst) begin
       skips <= 32'd0;
+    end else if (skips_clear) begin
+      skips <= {27'd0, skip_count};
     end else if (skips_sum[32]) begin
       skips <= 32'hffff_ffff;
     end else begin
