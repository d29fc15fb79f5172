--- a/tb/weevil_monitors.sv
+++ b/tb/weevil_monitors.sv
@@ -1,7 +1,7 @@
 `timescale 1ns/1ps
 
-// bound into the clock gate cell and the SRAM macros by the four-state bench alone, because the
-// sign-off's bench may reach no further than the ports of the design
+// bound into the clock gate cell, the SRAM macros and u_xcore by the four-state bench alone, because
+// the sign-off's bench may reach no further than the ports of the design
 
 // a gated clock rises only at a rising edge of its source port, core_clk or fabric_clk, and falls
 // at the falling edge that ends the same high phase; the source is learnt from an edge that only
@@ -92,6 +92,101 @@
 
 endmodule
 
+// SKIPS in every core cycle: a read or write of it restarts the count at the skips of its own
+// cycle, and otherwise the skips add up to 0xFFFF_FFFF. Inputs are read at falling edges, where
+// they have settled, and the deposits that weevil_tb asks for are made there too.
+module weevil_skips_checker (
+  input logic        clk,
+  input logic        rst,
+  input logic        execute,
+  input logic        in_registers,
+  input logic        is_skips,
+  input logic        request_write,
+  input logic [4:0]  skip_count,
+  input logic [31:0] skips
+);
+
+  typedef enum int {STEP_RESET, STEP_COUNT, STEP_READ, STEP_WRITE} step_t;
+
+  bit          known;
+  logic [31:0] expected;
+  longint      mismatches;
+  step_t       step;
+  logic [31:0] last_count;
+  logic [4:0]  last_skips;
+
+  initial begin
+    known = 1'b0;
+    mismatches = 0;
+    weevil_tb.skips_checkers++;
+  end
+
+  function automatic string step_name();
+    case (step)
+      STEP_RESET: return "after reset";
+      STEP_COUNT: return $sformatf("after 0x%h and %0d skips", last_count, last_skips);
+      STEP_READ:  return $sformatf("after a read of 0x%h in a cycle with %0d skips", last_count, last_skips);
+      default:    return $sformatf("after a write of 0x%h in a cycle with %0d skips", last_count, last_skips);
+    endcase
+  endfunction
+
+  always @(negedge clk) begin : model
+    logic        clear;
+    logic [31:0] count;
+    logic [32:0] sum;
+    if (known && skips !== expected) begin
+      if (mismatches == 0)
+        weevil_tb.fail($sformatf("%m: SKIPS 0x%h %s, expected 0x%h", skips, step_name(), expected));
+      mismatches++;
+    end
+    count = skips;
+    if (weevil_tb.skips_deposit) begin
+      count = weevil_tb.skips_deposit_value;
+      force weevil_xcore.skips = count;
+      release weevil_xcore.skips;
+      weevil_tb.skips_deposit = 1'b0;
+    end
+    clear = execute & in_registers & is_skips;
+    sum = {1'b0, count} + {28'd0, skip_count};
+    last_count = count;
+    last_skips = skip_count;
+    step = STEP_COUNT;
+    if (rst === 1'b1) begin
+      expected = '0;
+      step = STEP_RESET;
+      known = 1'b1;
+    end else if (!known) begin
+      expected = 'x;
+    end else if ($isunknown({clear, sum})) begin
+      weevil_tb.fail($sformatf("%m: restart %b, skip_count %b, count %h", clear, skip_count, count));
+      known = 1'b0;
+    end else if (clear) begin
+      expected = {27'd0, skip_count};
+      step = request_write ? STEP_WRITE : STEP_READ;
+      if (request_write) begin
+        weevil_tb.skips_write_clears++;
+        if (skip_count != 0)
+          weevil_tb.skips_write_kept++;
+      end else begin
+        weevil_tb.skips_read_clears++;
+        if (skip_count != 0)
+          weevil_tb.skips_read_kept++;
+      end
+    end else if (sum[32]) begin
+      expected = '1;
+      weevil_tb.skips_saturated++;
+    end else begin
+      expected = sum[31:0];
+    end
+  end
+
+  // the first mismatch is reported at once and the rest are counted, so that the run goes on
+  always @(weevil_tb.bench_end)
+    if (mismatches > 1)
+      weevil_tb.fail($sformatf("%m: %0d more SKIPS mismatches", mismatches - 1));
+
+endmodule
+
 // counts of the monitors, so that a bind that takes no instance fails the run
 module weevil_monitor_report;
 
@@ -111,6 +206,12 @@
       weevil_tb.fail($sformatf("SRAM monitors: %0d macros bound, %0d edges in core reset seen", srams, quiet_edges));
     else
       $display("check SRAM writes in core reset: none at %0d edges of %0d macros", quiet_edges, srams);
+    if (weevil_tb.skips_checkers == 0)
+      weevil_tb.fail("SKIPS checker: not bound into u_xcore");
+    else
+      $display("check SKIPS in u_xcore: %0d read and %0d write restarts, %0d and %0d of them with skips, %0d saturated",
+               weevil_tb.skips_read_clears, weevil_tb.skips_write_clears, weevil_tb.skips_read_kept,
+               weevil_tb.skips_write_kept, weevil_tb.skips_saturated);
   end
 
 endmodule
@@ -121,3 +222,13 @@
 bind fakeram7_64x256 weevil_sram_monitor u_write_monitor (.clk (clk), .write (ce_in & we_in));
 bind fakeregfile_64x64 weevil_sram_monitor u_write_monitor (.clk (wclk), .write (wen_in));
 bind fakeregfile_128x64 weevil_sram_monitor u_write_monitor (.clk (wclk), .write (wen_in));
+bind weevil_xcore weevil_skips_checker u_skips_checker (
+  .clk           (clk),
+  .rst           (rst),
+  .execute       (execute),
+  .in_registers  (in_registers),
+  .is_skips      (is_skips),
+  .request_write (request_write),
+  .skip_count    (skip_count),
+  .skips         (skips)
+);
--- a/tb/weevil_tb.sv
+++ b/tb/weevil_tb.sv
@@ -1130,6 +1130,7 @@
       fail($sformatf("%s: SKIPS reads %0d, expected %0d", what, skips, skips_expected));
     else
       $display("check %s: SKIPS %0d", what, skips);
+    skips_expected = 0;
   endtask
 
   // busy bits of the frames whose header was taken and whose decision has not left, where a
@@ -1296,7 +1297,7 @@
     real cycles;
     reg_read(ID_ADDRESS, id);
     lanes = int'(id[7:0]);
-    if (id[31:8] !== 24'h574500 || lanes == 0)
+    if (id[31:8] !== 24'h574501 || lanes == 0)
       fail($sformatf("ID reads 0x%h", id));
     load_case("workload");
     if (case_frames == 0)
@@ -1331,11 +1332,11 @@
 
   task automatic random_reads();
     logic [31:0] data;
-    logic [31:0] skips_before;
+    longint      skips_read;
     logic [63:0] word;
     int reads;
     reads = 0;
-    skips_before = 0;
+    skips_read = 0;
     while (!traffic_done) begin
       int c;
       int w;
@@ -1343,7 +1344,7 @@
       case (random_range(0, 7))
         0: begin
           reg_read(ID_ADDRESS, data);
-          if (data[31:8] !== 24'h574500)
+          if (data[31:8] !== 24'h574501)
             fail($sformatf("ID reads 0x%h during traffic", data));
         end
         1: begin
@@ -1353,10 +1354,11 @@
         end
         2: begin
           reg_read(SKIPS_ADDRESS, data);
-          if (data < skips_before || longint'(data) > longint'(case_count[3]))
-            fail($sformatf("SKIPS reads %0d during traffic, %0d before, at most %0d", data, skips_before,
+          skips_read += data;
+          skips_expected -= data;
+          if (skips_read > longint'(case_count[3]))
+            fail($sformatf("SKIPS reads %0d during traffic, %0d read in all, at most %0d", data, skips_read,
                            case_count[3]));
-          skips_before = data;
         end
         3: begin
           c = random_range(0, 7);
@@ -1582,7 +1584,7 @@
     errors_before = errors;
     reg_read(ID_ADDRESS, data);
     lanes = int'(data[7:0]);
-    if (data[31:8] !== 24'h574500 || lanes == 0)
+    if (data[31:8] !== 24'h574501 || lanes == 0)
       fail($sformatf("ID reads 0x%h", data));
     reg_expect(STATUS_ADDRESS, 0, "STATUS at reset");
     reg_expect(SKIPS_ADDRESS, 0, "SKIPS at reset");
@@ -1627,7 +1629,7 @@
     ahb_single(op_make(1'b1, ID_ADDRESS, 32'h0000_0000), reply);
     expect_reply(reply, 1'b0, "write to ID");
     reg_read(ID_ADDRESS, data);
-    if (data[31:8] !== 24'h574500 || int'(data[7:0]) != lanes)
+    if (data[31:8] !== 24'h574501 || int'(data[7:0]) != lanes)
       fail($sformatf("ID reads 0x%h after a write", data));
     ahb_single(op_make(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF), reply);
     expect_reply(reply, 1'b0, "write to STATUS");
@@ -1756,7 +1758,7 @@
     expect_reply(replies[1], 1'b0, "back to back: read IRQ_ENABLE");
     if (replies[1].rdata !== 32'h3)
       fail($sformatf("back to back: IRQ_ENABLE reads 0x%h, expected 0x3", replies[1].rdata));
-    if (replies[2].rdata[31:8] !== 24'h574500)
+    if (replies[2].rdata[31:8] !== 24'h574501)
       fail($sformatf("back to back: ID reads 0x%h", replies[2].rdata));
     expect_reply(replies[3], 1'b1, "back to back: byte write");
     expect_reply(replies[4], 1'b0, "back to back: read STATUS");
@@ -2062,7 +2064,7 @@
       reg_read(pat_address(2) + 16'd28, data, 1'b1);
       reg_write(gen_address(1000) + 16'd4, 32'h1, 1'b1);
       reg_read(ID_ADDRESS, data);
-      if (data[31:8] !== 24'h574500)
+      if (data[31:8] !== 24'h574501)
         fail($sformatf("ID reads 0x%h in core reset", data));
       reg_expect(IRQ_ENABLE_ADDRESS, {28'd0, irq_enable}, "IRQ_ENABLE in core reset");
 
@@ -2628,7 +2630,7 @@
     int          errors_before;
     int          period;
     logic [31:0] data;
-    logic [31:0] skips_before;
+    longint      skips_read;
     logic [63:0] word;
     logic [63:0] written;
     logic [255:0] pattern;
@@ -2652,7 +2654,7 @@
     errors_before = errors;
     period = core_period_ps();
     steps = 24;
-    skips_before = 0;
+    skips_read = 0;
     for (int step = 0; step < steps; step++) begin
       int w;
       int part;
@@ -2672,9 +2674,10 @@
       if (data[31:9] !== 0 || (|data[7:0] && !data[8]))
         fail($sformatf("phase step %0d: STATUS reads 0x%h", step, data));
       reg_read(SKIPS_ADDRESS, data);
-      if (data < skips_before || longint'(data) > 2 * longint'(case_count[3]))
-        fail($sformatf("phase step %0d: SKIPS reads %0d after %0d", step, data, skips_before));
-      skips_before = data;
+      skips_read += data;
+      skips_expected -= data;
+      if (skips_read > 2 * longint'(case_count[3]))
+        fail($sformatf("phase step %0d: SKIPS reads %0d, %0d read in all", step, data, skips_read));
     end
     if (errors == errors_before)
       $display("check crossing during traffic: %0d phase steps of %0d ps", steps, period / steps);
@@ -3067,6 +3070,321 @@
       $display("check fabric reset alone: dec_valid and the decision outputs kept, held, idle and cleared");
   endtask
 
+  // SKIPS reads and writes during traffic
+
+  // Set by the checker that the four-state bench binds into u_xcore. The sign-off's runs reach only
+  // the ports, so there the count after a write and its saturation rest on the equivalence proof,
+  // and the runs print a note.
+  int          skips_checkers = 0;
+  bit          skips_deposit = 1'b0;
+  logic [31:0] skips_deposit_value = '0;
+  longint      skips_read_clears = 0;
+  longint      skips_write_clears = 0;
+  longint      skips_read_kept = 0;
+  longint      skips_write_kept = 0;
+  longint      skips_saturated = 0;
+
+  longint sampled_skips = 0;
+  int     sample_reads = 0;
+  int     sample_nonzero = 0;
+  int     sample_bursts = 0;
+  int     skips_writes = 0;
+
+  task automatic sample_skips();
+    ahb_op_t    ops[$];
+    ahb_reply_t replies[$];
+    while (!traffic_done) begin
+      bit burst;
+      burst = random_range(0, 3) == 0;
+      if (burst)
+        sample_bursts++;
+      ops = {};
+      repeat (burst ? random_range(2, 5) : 1)
+        ops.push_back(op_make(1'b0, SKIPS_ADDRESS, $urandom));
+      ahb_run(ops, replies);
+      foreach (replies[i]) begin
+        if (replies[i].abandoned || replies[i].error || $isunknown(replies[i].rdata)) begin
+          fail($sformatf("SKIPS read during traffic: %s, data %h", response_name(replies[i]), replies[i].rdata));
+          continue;
+        end
+        sampled_skips += replies[i].rdata;
+        sample_reads++;
+        if (replies[i].rdata != 0)
+          sample_nonzero++;
+      end
+      if (sampled_skips > longint'(case_count[3]))
+        fail($sformatf("SKIPS reads add up to %0d during traffic, more than the %0d of the case", sampled_skips,
+                       case_count[3]));
+      repeat (random_range(0, 16)) @(posedge fabric_clk);
+    end
+    reader_done = 1'b1;
+  endtask
+
+  task automatic write_skips();
+    ahb_op_t    ops[$];
+    ahb_reply_t replies[$];
+    while (!traffic_done) begin
+      ops = {};
+      repeat (random_range(1, 4))
+        ops.push_back(op_make(1'b1, SKIPS_ADDRESS, $urandom));
+      ahb_run(ops, replies);
+      foreach (replies[i])
+        if (replies[i].abandoned || replies[i].error)
+          fail($sformatf("SKIPS write during traffic: %s", response_name(replies[i])));
+      skips_writes += ops.size();
+      repeat (random_range(0, 8)) @(posedge fabric_clk);
+    end
+    reader_done = 1'b1;
+  endtask
+
+  function automatic int skipping_frame();
+    for (int f = 0; f < case_frames; f++)
+      if (decoded(f) && decision_skips(case_expect[f], frame_code(f)) > 0)
+        return f;
+    return -1;
+  endfunction
+
+  // A SKIPS read is abandoned by a fabric reset asserted offset fabric edges after the edge that
+  // takes it. Once the read has reached the core, the count restarts and the value is lost.
+  task automatic abandoned_skips_reads();
+    int          frame;
+    int          lost;
+    int          errors_before;
+    string       outcomes;
+    errors_before = errors;
+    frame = skipping_frame();
+    if (frame < 0) begin
+      fail($sformatf("case %s has no decoded frame with skipped entries", case_name));
+      return;
+    end
+    lost = 0;
+    outcomes = "";
+    for (int offset = 0; offset < 6; offset++) begin
+      ahb_op_t     ops[$];
+      ahb_reply_t  replies[$];
+      logic [31:0] after;
+      longint      made;
+      string       outcome;
+      send_frame(frame);
+      wait_decisions("frame before an abandoned SKIPS read");
+      repeat (10) @(posedge core_clk);
+      made = skips_expected;
+      ops.push_back(op_make(1'b0, SKIPS_ADDRESS, $urandom));
+      fork
+        ahb_run(ops, replies);
+        begin
+          for (int i = 0; i < 100; i++) begin
+            @(posedge fabric_clk);
+            if (ahb_htrans === NONSEQ && ahb_haddr === SKIPS_ADDRESS && ahb_hready === 1'b1)
+              break;
+          end
+          repeat (offset) @(posedge fabric_clk);
+          #(DRIVE_DELAY);
+          fabric_rst_n = 1'b0;
+          repeat (2) @(posedge fabric_clk);
+          #(DRIVE_DELAY);
+          fabric_rst_n = 1'b1;
+        end
+      join
+      repeat (6) @(posedge fabric_clk);
+      reg_read(SKIPS_ADDRESS, after);
+      skips_expected = 0;
+      if (!replies[0].abandoned) begin
+        outcome = "read";
+        if (replies[0].error || longint'(replies[0].rdata) != made)
+          fail($sformatf("offset %0d: SKIPS read before the fabric reset %s with %0d, expected OKAY with %0d", offset,
+                         response_name(replies[0]), replies[0].rdata, made));
+        else if (after != 0)
+          fail($sformatf("offset %0d: SKIPS reads %0d after a completed read, expected 0", offset, after));
+      end else if (longint'(after) == made) begin
+        outcome = "kept";
+      end else if (after == 0) begin
+        outcome = "lost";
+        lost++;
+      end else begin
+        outcome = "wrong";
+        fail($sformatf("offset %0d: SKIPS reads %0d after an abandoned read, expected %0d or 0", offset, after, made));
+      end
+      outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome)};
+    end
+    if (lost == 0)
+      fail($sformatf("no abandoned SKIPS read restarted the count, outcomes%s", outcomes));
+    else if (errors == errors_before)
+      $display("check SKIPS reads abandoned by fabric resets at offsets%s", outcomes);
+  endtask
+
+  task automatic run_skips_sample();
+    logic [31:0] last;
+    int          errors_before;
+    load_case("workload");
+    if (case_frames == 0)
+      return;
+    program_case();
+    ready_mode = READY_HIGH;
+    gap_percent = 0;
+
+    // single and back-to-back reads while the workload runs
+    errors_before = errors;
+    traffic_done = 1'b0;
+    reader_done = 1'b0;
+    sampled_skips = 0;
+    sample_reads = 0;
+    sample_nonzero = 0;
+    sample_bursts = 0;
+    fork
+      sample_skips();
+    join_none
+    send_case();
+    wait_decisions("workload sampled by SKIPS reads");
+    traffic_done = 1'b1;
+    wait (reader_done);
+    repeat (10) @(posedge core_clk);
+    reg_read(SKIPS_ADDRESS, last);
+    skips_expected = 0;
+    if (sample_nonzero == 0)
+      fail($sformatf("none of %0d SKIPS reads during the workload counted a skip", sample_reads));
+    else if (sampled_skips + longint'(last) != longint'(case_count[3]))
+      fail($sformatf("SKIPS reads during the workload add up to %0d and the last reads %0d, expected %0d in all",
+                     sampled_skips, last, case_count[3]));
+    else if (errors == errors_before)
+      $display("check SKIPS sampled during the workload: %0d reads (%0d bursts), %0d with skips, %0d + last %0d = %0d",
+               sample_reads, sample_bursts, sample_nonzero, sampled_skips, last, case_count[3]);
+
+    abandoned_skips_reads();
+  endtask
+
+  task automatic run_skips_write();
+    longint kept_before;
+    load_case("positions");
+    if (case_frames == 0)
+      return;
+    program_case();
+    ready_mode = READY_HIGH;
+    gap_percent = 0;
+    kept_before = skips_write_kept;
+    traffic_done = 1'b0;
+    reader_done = 1'b0;
+    skips_writes = 0;
+    fork
+      write_skips();
+    join_none
+    send_case();
+    wait_decisions("positions with SKIPS writes");
+    traffic_done = 1'b1;
+    wait (reader_done);
+    clear_skips();
+    if (skips_checkers == 0)
+      $display("note: no checker in u_xcore, so %0d SKIPS writes during traffic were checked for their response only",
+               skips_writes);
+    else if (skips_write_kept == kept_before)
+      fail($sformatf("none of %0d SKIPS writes during traffic met a skip in its core cycle", skips_writes));
+    else
+      $display("check SKIPS writes during traffic: %0d writes, %0d restarts at that cycle's skips", skips_writes,
+               skips_write_kept - kept_before);
+  endtask
+
+  task automatic deposit_skips(input logic [31:0] value);
+    skips_deposit_value = value;
+    skips_deposit = 1'b1;
+    wait (!skips_deposit);
+  endtask
+
+  // a count deposited just below 0xFFFF_FFFF, then the case, which ends one short of it and then past it
+  task automatic run_skips_saturate();
+    logic [31:0] start[$];
+    logic [31:0] expected[$];
+    logic [31:0] data;
+    longint      saturated_before;
+    int          errors_before;
+    string       outcomes;
+    load_case("positions");
+    if (case_frames == 0)
+      return;
+    program_case();
+    ready_mode = READY_HIGH;
+    gap_percent = 0;
+    errors_before = errors;
+    saturated_before = skips_saturated;
+    outcomes = "";
+    if (skips_checkers == 0) begin
+      $display("note: no checker in u_xcore to deposit a count, so the case runs from 0");
+      start = {32'd0};
+      expected = {case_count[3]};
+    end else begin
+      start = {32'hFFFF_FFFE - case_count[3], 32'hFFFF_FFF0};
+      expected = {32'hFFFF_FFFE, 32'hFFFF_FFFF};
+    end
+    foreach (start[i]) begin
+      if (skips_checkers != 0)
+        deposit_skips(start[i]);
+      send_case();
+      wait_decisions("positions after a deposit");
+      repeat (10) @(posedge core_clk);
+      reg_read(SKIPS_ADDRESS, data);
+      if (data !== expected[i])
+        fail($sformatf("SKIPS reads 0x%h from 0x%h and %0d skips, expected 0x%h", data, start[i], case_count[3],
+                       expected[i]));
+      reg_read(SKIPS_ADDRESS, data);
+      if (data !== 0)
+        fail($sformatf("SKIPS reads 0x%h after a read of 0x%h, expected 0", data, expected[i]));
+      skips_expected = 0;
+    end
+    foreach (start[i])
+      outcomes = {outcomes, $sformatf(" 0x%h to 0x%h,", start[i], expected[i])};
+    if (skips_checkers != 0 && skips_saturated == saturated_before)
+      fail("the count never reached 0xFFFF_FFFF");
+    else if (errors == errors_before)
+      $display("check SKIPS over %0d skips from%s each read then 0", case_count[3], outcomes);
+  endtask
+
+  // ID
+
+  task automatic run_identity();
+    logic [31:0] id;
+    ahb_op_t     ops[$];
+    ahb_reply_t  replies[$];
+    int          errors_before;
+    errors_before = errors;
+    reg_read(ID_ADDRESS, id);
+    lanes = int'(id[7:0]);
+    if (id[31:8] !== 24'h574501 || lanes == 0)
+      fail($sformatf("ID reads 0x%h, expected 0x5745_01LL", id));
+
+    reg_write(ID_ADDRESS, 32'hFFFF_FFFF);
+    reg_expect(ID_ADDRESS, id, "ID after a write of ones");
+    reg_write(ID_ADDRESS, 32'h0000_0000);
+    reg_expect(ID_ADDRESS, id, "ID after a write of zeros");
+
+    ops.push_back(op_make(1'b0, ID_ADDRESS, $urandom));
+    ops.push_back(op_make(1'b0, SKIPS_ADDRESS, $urandom));
+    ops.push_back(op_make(1'b0, ID_ADDRESS, $urandom));
+    ops.push_back(op_make(1'b0, STATUS_ADDRESS, $urandom));
+    ops.push_back(op_make(1'b0, ID_ADDRESS, $urandom));
+    ahb_run(ops, replies);
+    foreach (replies[i])
+      if (replies[i].abandoned || replies[i].error || (ops[i].address == ID_ADDRESS && replies[i].rdata !== id))
+        fail($sformatf("back to back: read of 0x%h %s with 0x%h", ops[i].address, response_name(replies[i]),
+                       replies[i].rdata));
+
+    core_reset_assert();
+    repeat (4) @(posedge fabric_clk);
+    reg_expect(ID_ADDRESS, id, "ID in core reset");
+    #10ns;
+    release_core_reset();
+    repeat (4) @(posedge fabric_clk);
+
+    fabric_reset_pulse(2);
+    ops = {};
+    ops.push_back(op_make(1'b0, ID_ADDRESS, $urandom));
+    ahb_run(ops, replies, 1'b1);
+    if (replies[0].abandoned || replies[0].error || replies[0].rdata !== id)
+      fail($sformatf("ID at the first edge after fabric reset: %s with 0x%h", response_name(replies[0]),
+                     replies[0].rdata));
+    if (errors == errors_before)
+      $display("check ID: 0x%h, revision 1 in bits 15:8 and %0d lanes, read only, kept through both resets", id,
+               lanes);
+  endtask
+
   // main
 
   function automatic int name_hash(input string name);
@@ -3134,6 +3452,10 @@
         "crossing":           run_crossing();
         "decision_reset":     run_decision_reset();
         "decision_reset_min": run_decision_reset_min();
+        "skips_sample":       run_skips_sample();
+        "skips_write":        run_skips_write();
+        "skips_saturate":     run_skips_saturate();
+        "identity":           run_identity();
         default:              fail($sformatf("unknown test %s", tests[i]));
       endcase
       if (expect_queue.size() != 0)
