--- a/rtl/weevil_ahb.sv
+++ b/rtl/weevil_ahb.sv
@@ -76,7 +76,7 @@
   assign mapped = is_memory | is_core_register | is_identity | is_irq_status | is_irq_enable;
   assign bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~mapped | (is_core & core_rst_fabric);
 
-  // register writes to the core land in part 7, which every pattern word write replaces with its own last part
+  // B3: register writes take part 7, which is never staged
   always_comb begin
     if (in_generator) begin
       address_part = {2'b00, ahb_haddr[2]};
@@ -101,6 +101,7 @@
   logic       answer;
   logic       abort;
   logic       stage_now;
+  logic       write_done;
 
   weevil_sync #(
     .WIDTH (1)
@@ -126,6 +127,7 @@
   assign answer = xreq & xack_synced;
   assign abort = (xreq | core_pending) & core_rst_fabric;
   assign stage_now = ~rst & stage_write & (ahb_hreadyout | idle);
+  assign write_done = ~rst & answer & ~abort & ~xack_error & xreq_write;
 
   // data phase
   always_ff @(posedge clk) begin
@@ -177,14 +179,15 @@
     end
   end
 
-  // staging register, one clock gate per part
-  logic [7:0] stage_enable;
+  // B3: staging register of parts 0 to 6, one clock gate per part. A generator word's last part
+  // joins it only when its write completes with OKAY, while the master still holds the data.
+  logic [6:0] stage_enable;
 
-  for (genvar p = 0; p < 8; p++) begin : g_stage
+  for (genvar p = 0; p < 7; p++) begin : g_stage
     logic        stage_clk;
     logic [31:0] staging;
 
-    assign stage_enable[p] = (stage_now | (start_pending & core_write)) & (part == 3'(p));
+    assign stage_enable[p] = (stage_now | write_done) & (part == 3'(p));
 
     weevil_clock_gate u_gate (
       .clk         (clk),
@@ -200,6 +203,23 @@
     assign xreq_wdata[32*p +: 32] = staging;
   end
 
+  // B3: the last part of a write, held for the crossing in part 7's place
+  logic        last_clk;
+  logic [31:0] last_data;
+
+  weevil_clock_gate u_last_gate (
+    .clk         (clk),
+    .enable      (start_pending & core_write),
+    .test_enable (scan_en),
+    .gated_clk   (last_clk)
+  );
+
+  always_ff @(posedge last_clk) begin
+    last_data <= ahb_hwdata;
+  end
+
+  assign xreq_wdata[255:224] = last_data;
+
   // interrupt registers
   logic       write_irq_status;
   logic       write_irq_enable;
--- a/rtl/weevil_reset.sv
+++ b/rtl/weevil_reset.sv
@@ -11,6 +11,7 @@
 );
 
   logic core_rst_early;
+  logic core_rst_fabric_async;
   logic fabric_rst_n_core;
 
   // core domain
@@ -33,7 +34,17 @@
   weevil_reset_sync u_core_rst_fabric (
     .clk   (fabric_clk),
     .rst_n (core_rst_n),
-    .rst   (core_rst_fabric)
+    .rst   (core_rst_fabric_async)
+  );
+
+  // B3: the synchronizer's output rises with core_rst_n at any moment, so the fabric logic takes it
+  // through two more stages and all of its flops see the assertion at the same edge
+  weevil_sync #(
+    .WIDTH (1)
+  ) u_core_rst_fabric_sync (
+    .clk (fabric_clk),
+    .d   (core_rst_fabric_async),
+    .q   (core_rst_fabric)
   );
 
   weevil_sync #(
--- a/rtl/weevil_xcore.sv
+++ b/rtl/weevil_xcore.sv
@@ -83,7 +83,8 @@
 
   assign gen_write = request_write;
   assign gen_address = request_address[10:1];
-  assign gen_wdata = request_data[63:0];
+  // B3: a generator word's last part crosses in part 7's place
+  assign gen_wdata = {request_data[255:224], request_data[31:0]};
   assign pat_write = request_write;
   assign pat_address = request_address[11:3];
   assign pat_wdata = request_data;
