--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -62,17 +62,41 @@
     .scan_out      (scan_out)
   );
 
-  // Handshake, response and interrupt outputs must be known in every cycle. The data outputs are
-  // qualified by dec_valid or by a read's data phase, so they are only counted.
+  // Handshake, response and interrupt outputs must be known in every cycle. The core reset clears
+  // the decision outputs and no frame is sent, so they must read 0 from the end of the reset on.
+  // The read data is qualified by a read's data phase, so it is only counted.
   localparam int CONTROLS = 5;
   localparam string NAMES [CONTROLS] = '{"llr_ready", "dec_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
   localparam logic [CONTROLS-1:0] IN_RESET = 5'b00100;
   wire [CONTROLS-1:0] controls = {llr_ready, dec_valid, ahb_hreadyout, ahb_hresp, irq};
 
+  localparam int DECISIONS = 4;
+  localparam string DECISION_NAMES [DECISIONS] = '{"dec_data", "dec_metric", "dec_tag", "dec_status"};
+
+  function automatic logic [63:0] decision(input int index);
+    case (index)
+      0:       return dec_data;
+      1:       return {48'd0, dec_metric};
+      2:       return {56'd0, dec_tag};
+      default: return {60'd0, dec_status};
+    endcase
+  endfunction
+
+  function automatic string decision_text(input int index);
+    case (index)
+      0:       return $sformatf("%h", dec_data);
+      1:       return $sformatf("%h", dec_metric);
+      2:       return $sformatf("%h", dec_tag);
+      default: return $sformatf("%h", dec_status);
+    endcase
+  endfunction
+
   bit      watching;
   int      samples;
   int      unknown [CONTROLS];
   realtime first_unknown [CONTROLS];
+  int      not_zero [DECISIONS];
+  realtime first_not_zero [DECISIONS];
 
   // outputs change only at clock edges, so a sample just after each edge covers all time
   task automatic sample();
@@ -86,6 +110,12 @@
           first_unknown[i] = $realtime;
       end
     end
+    for (int i = 0; i < DECISIONS; i++) begin
+      if (decision(i) !== 64'd0) begin
+        if (not_zero[i]++ == 0)
+          first_not_zero[i] = $realtime;
+      end
+    end
   endtask
 
   always @(core_clk) sample();
@@ -134,6 +164,12 @@
             failed++;
           end
         end
+        for (int i = 0; i < DECISIONS; i++) begin
+          if (decision(i) !== 64'd0) begin
+            $display("%13s  FAIL, %s at the end of reset, expected 0", DECISION_NAMES[i], decision_text(i));
+            failed++;
+          end
+        end
         #1ps;
         fabric_rst_n = 1'b1;
       end
@@ -154,16 +190,24 @@
         failed++;
       end
     end
-    $display("not checked, unknown bits at the end: %s", $sformatf(
-             "dec_data %0d, dec_metric %0d, dec_tag %0d, dec_status %0d, ahb_hrdata %0d, scan_out %0d",
-             unknown_bits(dec_data, 64), unknown_bits(dec_metric, 16), unknown_bits(dec_tag, 8),
-             unknown_bits(dec_status, 4), unknown_bits(ahb_hrdata, 32), unknown_bits(scan_out, 32)));
+    for (int i = 0; i < DECISIONS; i++) begin
+      if (not_zero[i] == 0) begin
+        $display("%13s  0 throughout", DECISION_NAMES[i]);
+      end else begin
+        $display("%13s  FAIL, not 0 in %0d samples, first at %.3f ns, %0d unknown bits at the end", DECISION_NAMES[i],
+                 not_zero[i], first_not_zero[i], unknown_bits(decision(i), 64));
+        failed++;
+      end
+    end
+    $display("not checked, unknown bits at the end: ahb_hrdata %0d, scan_out %0d", unknown_bits(ahb_hrdata, 32),
+             unknown_bits(scan_out, 32));
     if (samples == 0)
       $error("RESET X FAIL: no samples were taken");
     else if (failed != 0)
       $error("RESET X FAIL: %0d findings", failed);
     else
-      $display("RESET X PASS: %0d control outputs known after reset", CONTROLS);
+      $display("RESET X PASS: %0d control outputs known and %0d decision outputs 0 after reset", CONTROLS,
+               DECISIONS);
     $finish;
   end
 
--- a/tb/weevil_tb.sv
+++ b/tb/weevil_tb.sv
@@ -303,6 +303,63 @@
     end
   end
 
+  // decision clear
+  // From the third core edge after core_rst_n falls until dec_valid rises after the release, the
+  // decision outputs must read 0. Edges 1 and 2 can still show the old beat, or one loaded at them,
+  // while the reset passes the two timed stages. The outputs are read at falling edges, so the
+  // count names the rising edge that set them.
+  localparam int CLEAR_EDGE = 3;
+
+  bit          clear_checks = 1'b0;
+  bit          clear_open = 1'b0;
+  bit          clear_failed = 1'b0;
+  int          clear_edges = 0;
+  int          clear_resets = 0;
+  int          clear_first = 0;
+  longint      clear_zero_edges = 0;
+  logic [91:0] clear_seen [1:CLEAR_EDGE];
+
+  always @(negedge core_rst_n) begin
+    clear_open = 1'b1;
+    clear_failed = 1'b0;
+    clear_edges = 0;
+    clear_resets++;
+  end
+
+  always @(posedge core_clk)
+    if (clear_open)
+      clear_edges++;
+
+  always @(negedge core_clk) begin : decision_clear
+    logic [91:0] beat;
+    beat = {dec_status, dec_tag, dec_metric, dec_data};
+    if (clear_open && clear_edges >= 1 && clear_edges <= CLEAR_EDGE)
+      clear_seen[clear_edges] = beat;
+    if (clear_checks && clear_open) begin
+      if (core_rst_n === 1'b1 && dec_valid === 1'b1) begin
+        clear_open = 1'b0;
+        clear_first++;
+        if (expect_queue.size() == 0)
+          fail($sformatf("first decision after core reset %h with none expected", beat));
+        else if (beat !== expect_queue[0])
+          fail($sformatf({"%s: first decision after core reset status %h tag %h metric %h data %h, ",
+                          "expected status %h tag %h metric %h data %h"},
+                         expect_name[0], beat[91:88], beat[87:80], beat[79:64], beat[63:0],
+                         expect_queue[0][91:88], expect_queue[0][87:80], expect_queue[0][79:64],
+                         expect_queue[0][63:0]));
+      end else if (clear_edges >= CLEAR_EDGE) begin
+        if (beat === '0) begin
+          clear_zero_edges++;
+        end else if (!clear_failed) begin
+          clear_failed = 1'b1;
+          fail($sformatf({"dec_status %h dec_tag %h dec_metric %h dec_data %h after core edge %0d from core_rst_n ",
+                          "falling, expected 0 until the first decision"},
+                         beat[91:88], beat[87:80], beat[79:64], beat[63:0], clear_edges));
+        end
+      end
+    end
+  end
+
   // AHB master
   typedef struct {
     logic [1:0]  trans;
@@ -2650,27 +2707,403 @@
     run_case("feedback after phase steps");
   endtask
 
+  // decision clear in core reset
+
+  logic [7:0] tag_next = 8'h5A;
+
+  function automatic logic [7:0] next_tag();
+    tag_next = tag_next + 8'h4F;
+    if (tag_next == 8'h00)
+      tag_next = 8'hA5;
+    return tag_next;
+  endfunction
+
+  // a case frame under another tag, so that dec_tag is never 0
+  task automatic send_tagged(input int frame, input logic [7:0] tag);
+    logic [64:0] beats[$];
+    logic [91:0] expected;
+    for (int i = 0; i < frame_length[frame]; i++)
+      beats.push_back(case_beat[frame_first[frame] + i]);
+    beats[0][7:0] = tag;
+    expected = case_expect[frame];
+    expected[87:80] = tag;
+    push_frame(beats, expected, $sformatf("case %s frame %0d as tag %h", case_name, frame, tag));
+  endtask
+
+  // a decoded frame of the case whose data and metric are both nonzero
+  function automatic int full_frame();
+    for (int f = 0; f < case_frames; f++)
+      if (decoded(f) && case_expect[f][79:64] != 0 && case_expect[f][63:0] != 0)
+        return f;
+    return -1;
+  endfunction
+
+  function automatic int enabled_code();
+    for (int c = 0; c < 8; c++)
+      if (code_cfg[c][0])
+        return c;
+    return -1;
+  endfunction
+
+  function automatic logic [91:0] decision_now();
+    return {dec_status, dec_tag, dec_metric, dec_data};
+  endfunction
+
+  // returns the core cycle of the edge at which dec_valid rises, or -1
+  task automatic wait_valid(input string what, output longint rise);
+    rise = -1;
+    for (int i = 0; i < 20000; i++) begin
+      @(posedge core_clk);
+      #(DRIVE_DELAY);
+      if (dec_valid === 1'b1) begin
+        rise = core_cycle;
+        return;
+      end
+    end
+    fail($sformatf("%s: no decision after 20000 core cycles", what));
+  endtask
+
+  function automatic string beat_name(input logic [91:0] beat, input logic [91:0] previous);
+    if ($isunknown(beat))
+      return "unknown";
+    if (beat === previous)
+      return "kept";
+    if (beat === '0)
+      return "0";
+    return "other";
+  endfunction
+
+  // the decision in flight: 0 decoded, 1 framing, 2 disabled code, 3 rank deficient
+  task automatic send_kind(input int kind, input int full, input int rank);
+    case (kind)
+      0: send_tagged(full, next_tag());
+      1: send_header_only(next_tag(), enabled_code());
+      2: send_header_only(next_tag(), free_code());
+      default: send_tagged(rank, next_tag());
+    endcase
+  endtask
+
+  // a first decision after the release, sent once the 20 core edges in which dec_valid must stay
+  // low have passed
+  task automatic decision_after_release(input string what, input bit decode, input int full);
+    int first_before;
+    first_before = clear_first;
+    repeat (20) @(posedge core_clk);
+    ready_mode = READY_HIGH;
+    if (decode) begin
+      program_configs();
+      send_tagged(full, next_tag());
+    end else begin
+      send_header_only(next_tag(), random_range(0, 7));
+    end
+    wait_decisions(what);
+    if (clear_first == first_before)
+      fail($sformatf("%s: no first decision seen after the release", what));
+  endtask
+
+  task automatic run_decision_reset();
+    string       kinds[4];
+    string       outcomes;
+    int          full;
+    int          rank;
+    int          errors_before;
+    int          offsets[8];
+    logic [3:0]  states;
+    longint      rise;
+    longint      latency;
+    string       latencies;
+    logic [91:0] previous;
+    load_case("malformed");
+    if (case_frames == 0)
+      return;
+    full = full_frame();
+    rank = find_frame(RANK_DEFICIENT, RANK_DEFICIENT);
+    if (full < 0 || rank < 0 || free_code() < 0) begin
+      fail("case malformed lacks a decoded frame with data and metric, a rank-deficient frame or a free code");
+      return;
+    end
+    program_case();
+    ready_mode = READY_HIGH;
+    gap_percent = 0;
+
+    // idle, the last decision left on the outputs
+    errors_before = errors;
+    send_tagged(full, next_tag());
+    wait_decisions("decision before an idle core reset");
+    repeat (random_range(5, 40)) @(posedge core_clk);
+    previous = decision_now();
+    #(random_range(20, core_period_ps() - 20) * 1ps);
+    core_reset_assert();
+    #(random_range(10000, 15000) * 1ps);
+    release_core_reset();
+    decision_after_release("idle core reset", 1'b0, full);
+    if (errors == errors_before)
+      $display("check idle core reset: edges 1 %s, 2 %s, then 0 until a correct first decision",
+               beat_name(clear_seen[1], previous), beat_name(clear_seen[2], previous));
+
+    // a decision held with dec_ready low, of each kind
+    kinds = '{"decoded", "framing", "disabled code", "rank deficient"};
+    foreach (kinds[kind]) begin
+      errors_before = errors;
+      program_configs();
+      ready_mode = READY_LOW;
+      send_kind(kind, full, rank);
+      wait_valid({kinds[kind], " decision"}, rise);
+      repeat (random_range(1, 20)) @(posedge core_clk);
+      previous = decision_now();
+      #(random_range(20, core_period_ps() - 20) * 1ps);
+      core_reset_assert();
+      #(random_range(10000, 15000) * 1ps);
+      release_core_reset();
+      decision_after_release({kinds[kind], " decision held in core reset"}, kind % 2 == 0, full);
+      if (errors == errors_before)
+        $display("check %s decision held in core reset: edges 1 %s, 2 %s, then 0 until a correct first decision",
+                 kinds[kind], beat_name(clear_seen[1], previous), beat_name(clear_seen[2], previous));
+    end
+
+    // The assertion is swept over the cycles after edge V + offset, where dec_valid rises at edge
+    // V and dec_ready is high only in the cycle that ends at edge V + 3. An offset before V takes
+    // the decode latency of the last run, which can differ by a cycle, so each assertion is named
+    // by the handshake that it meets.
+    errors_before = errors;
+    offsets = '{0, 1, 2, 3, 4, -1, -2, -3};
+    states = '0;
+    outcomes = "";
+    latency = -1;
+    latencies = "";
+    foreach (offsets[i]) begin
+      longint target_ps;
+      int     decisions_before;
+      string  state;
+      program_configs();
+      ready_mode = READY_LOW;
+      decisions_before = decisions;
+      send_tagged(full, next_tag());
+      if (offsets[i] >= 0) begin
+        wait_valid("decision of the sweep", rise);
+        if (rise < 0)
+          break;
+        latency = rise - last_beat_cycle;
+        latencies = {latencies, $sformatf(" %0d", latency)};
+      end else begin
+        wait_beats_taken("frame of the sweep");
+        #(DRIVE_DELAY);
+        rise = last_beat_cycle + latency;
+      end
+      target_ps = core_rise_ps + (rise + offsets[i] - core_cycle) * core_period_ps()
+                  + random_range(offsets[i] >= 0 ? 70 : 20, core_period_ps() - 20);
+      if (target_ps <= now_ps()) begin
+        fail($sformatf("sweep offset %0d: the assertion time has passed", offsets[i]));
+        break;
+      end
+      fork
+        begin
+          while (core_cycle < rise + 1)
+            @(negedge core_clk);
+          ready_mode = READY_HIGH;
+          while (core_cycle < rise + 2)
+            @(negedge core_clk);
+          ready_mode = READY_LOW;
+        end
+        begin
+          #((target_ps - now_ps()) * 1ps);
+          if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
+            state = "transfer";
+            states[2] = 1'b1;
+          end else if (dec_valid === 1'b1) begin
+            state = "held";
+            states[1] = 1'b1;
+          end else if (decisions > decisions_before) begin
+            state = "after";
+            states[3] = 1'b1;
+          end else begin
+            state = "before";
+            states[0] = 1'b1;
+          end
+          core_reset_assert();
+        end
+      join
+      outcomes = {outcomes, $sformatf(" %0d:%s", offsets[i], state)};
+      #(random_range(10000, 15000) * 1ps);
+      release_core_reset();
+      decision_after_release($sformatf("sweep offset %0d", offsets[i]), i % 2 == 1, full);
+    end
+    if (states != 4'b1111)
+      fail($sformatf("sweep reached states%s, not all of before, held, transfer and after", outcomes));
+    if (errors == errors_before)
+      $display("check core reset swept over a transfer, decode latencies%s, states%s", latencies, outcomes);
+  endtask
+
+  // fabric_rst_n alone, for the given number of fabric edges, must leave dec_valid and the decision
+  // outputs as they were
+  task automatic fabric_reset_keeps(input int edges, input string what);
+    logic [92:0] previous;
+    int          changed;
+    bit          done;
+    changed = 0;
+    done = 1'b0;
+    @(negedge core_clk);
+    previous = {dec_valid, decision_now()};
+    fork
+      begin
+        fabric_reset_pulse(edges);
+        irq_enable = '0;
+        events_seen = '0;
+        repeat (20) @(posedge core_clk);
+        done = 1'b1;
+      end
+      while (!done) begin
+        @(negedge core_clk);
+        if ({dec_valid, decision_now()} !== previous) begin
+          if (changed == 0)
+            fail($sformatf("%s: dec_valid %b and decision %h in fabric reset, before it %b and %h", what, dec_valid,
+                           decision_now(), previous[92], previous[91:0]));
+          changed++;
+        end
+      end
+    join
+  endtask
+
+  task automatic run_decision_reset_min();
+    int          full;
+    int          errors_before;
+    longint      rise;
+    logic [91:0] previous;
+    load_case("malformed");
+    if (case_frames == 0)
+      return;
+    full = full_frame();
+    if (full < 0 || free_code() < 0) begin
+      fail("case malformed lacks a decoded frame with data and metric or a free code");
+      return;
+    end
+    program_case();
+    gap_percent = 0;
+
+    // core_rst_n alone for 10 ns, with a decision held, then idle
+    for (int held_case = 1; held_case >= 0; held_case--) begin
+      string what;
+      what = held_case ? "10 ns core reset with a decision held" : "10 ns core reset, idle";
+      errors_before = errors;
+      program_configs();
+      ready_mode = held_case ? READY_LOW : READY_HIGH;
+      send_tagged(full, next_tag());
+      if (held_case)
+        wait_valid(what, rise);
+      else
+        wait_decisions(what);
+      repeat (random_range(2, 20)) @(posedge core_clk);
+      previous = decision_now();
+      #(random_range(20, core_period_ps() - 20) * 1ps);
+      core_reset_assert();
+      #10ns;
+      release_core_reset();
+      decision_after_release(what, held_case == 0, full);
+      if (errors == errors_before)
+        $display("check %s: edges 1 %s, 2 %s, then 0 until a correct first decision", what,
+                 beat_name(clear_seen[1], previous), beat_name(clear_seen[2], previous));
+    end
+
+    // both resets together, core_rst_n for 10 ns and fabric_rst_n low at four fabric edges
+    for (int held_case = 1; held_case >= 0; held_case--) begin
+      string what;
+      what = held_case ? "10 ns core and fabric reset with a decision held" : "10 ns core and fabric reset, idle";
+      errors_before = errors;
+      program_configs();
+      ready_mode = held_case ? READY_LOW : READY_HIGH;
+      if (held_case)
+        send_header_only(next_tag(), enabled_code());
+      else
+        send_tagged(full, next_tag());
+      if (held_case)
+        wait_valid(what, rise);
+      else
+        wait_decisions(what);
+      previous = decision_now();
+      @(posedge fabric_clk);
+      #(DRIVE_DELAY);
+      fabric_rst_n = 1'b0;
+      #(random_range(1, 500) * 1ps);
+      core_reset_assert();
+      fork
+        begin
+          #10ns;
+          release_core_reset();
+        end
+        begin
+          repeat (4) @(posedge fabric_clk);
+          #(DRIVE_DELAY);
+          fabric_rst_n = 1'b1;
+        end
+      join
+      irq_enable = '0;
+      events_seen = '0;
+      decision_after_release(what, held_case == 1, full);
+      if (errors == errors_before)
+        $display("check %s: edges 1 %s, 2 %s, then 0 until a correct first decision", what,
+                 beat_name(clear_seen[1], previous), beat_name(clear_seen[2], previous));
+    end
+
+    // fabric_rst_n alone, a decision held, then the last one left on the outputs, then in a core reset
+    errors_before = errors;
+    program_configs();
+    ready_mode = READY_LOW;
+    send_tagged(full, next_tag());
+    wait_valid("decision held in fabric reset", rise);
+    fabric_reset_keeps(2, "decision held, fabric_rst_n for 2 cycles");
+    fabric_reset_keeps(random_range(3, 12), "decision held, long fabric reset");
+    ready_mode = READY_HIGH;
+    wait_decisions("decision held in fabric reset");
+    repeat (5) @(posedge core_clk);
+    fabric_reset_keeps(2, "last decision on the outputs, fabric_rst_n for 2 cycles");
+    #(random_range(20, core_period_ps() - 20) * 1ps);
+    core_reset_assert();
+    #10ns;
+    release_core_reset();
+    repeat (20) @(posedge core_clk);
+    fabric_reset_keeps(random_range(2, 6), "decision outputs cleared by core reset");
+    decision_after_release("fabric reset after a core reset", 1'b1, full);
+    if (errors == errors_before)
+      $display("check fabric reset alone: dec_valid and the decision outputs kept, held, idle and cleared");
+  endtask
+
   // main
 
+  function automatic int name_hash(input string name);
+    int hash;
+    hash = seed;
+    for (int i = 0; i < name.len(); i++)
+      hash = hash * 31 + int'(name[i]);
+    return hash;
+  endfunction
+
+  // +test may list several tests, separated by commas
   initial begin
-    int  hash;
-    real watchdog_us;
+    string tests[$];
+    int    start;
+    real   watchdog_us;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 0.952;
-    hash = seed;
-    for (int i = 0; i < test_name.len(); i++)
-      hash = hash * 31 + int'(test_name[i]);
-    void'($urandom(hash));
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (tests[i])
+      if (tests[i] == "decision_reset" || tests[i] == "decision_reset_min")
+        clear_checks = 1'b1;
+    void'($urandom(name_hash(tests[0])));
     fabric_offset_ps = random_range(1, 2499);
     while (fabric_offset_ps % core_period_ps() == core_period_ps() / 2 || fabric_offset_ps % core_period_ps() == 0)
       fabric_offset_ps++;
     $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns from %0d ps", test_name, seed, core_period,
              fabric_period, fabric_offset_ps);
-    watchdog_us = test_name == "workload" ? 250.0 : 200.0;
+    watchdog_us = (test_name == "workload" ? 250.0 : 200.0) * tests.size();
     fork
       begin
         #(watchdog_us * 1us);
@@ -2682,28 +3115,66 @@
       code_cfg[c] = '0;
     clocks_on = 1'b1;
     startup();
-    case (test_name)
-      "workload":     run_workload();
-      "random":       run_random();
-      "review":       run_review();
-      "malformed":    run_malformed();
-      "ahb":          run_ahb();
-      "backpressure": run_backpressure();
-      "core_reset":   run_core_reset();
-      "fabric_reset": run_fabric_reset();
-      "reset_min":    run_reset_min();
-      "reload":       run_reload();
-      "crossing":     run_crossing();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
-    if (expect_queue.size() != 0)
-      fail($sformatf("%0d decisions never came", expect_queue.size()));
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        next_test();
+        void'($urandom(name_hash(tests[i])));
+      end
+      case (tests[i])
+        "workload":           run_workload();
+        "random":             run_random();
+        "review":             run_review();
+        "malformed":          run_malformed();
+        "ahb":                run_ahb();
+        "backpressure":       run_backpressure();
+        "core_reset":         run_core_reset();
+        "fabric_reset":       run_fabric_reset();
+        "reset_min":          run_reset_min();
+        "reload":             run_reload();
+        "crossing":           run_crossing();
+        "decision_reset":     run_decision_reset();
+        "decision_reset_min": run_decision_reset_min();
+        default:              fail($sformatf("unknown test %s", tests[i]));
+      endcase
+      if (expect_queue.size() != 0)
+        fail($sformatf("%s: %0d decisions never came", tests[i], expect_queue.size()));
+    end
+    if (clear_checks) begin
+      if (clear_zero_edges == 0 || clear_first == 0)
+        fail($sformatf("decision clear: %0d core edges at 0 and %0d first decisions over %0d core resets",
+                       clear_zero_edges, clear_first, clear_resets));
+      else
+        $display("check decision clear: 0 at %0d core edges over %0d core resets, %0d first decisions after release",
+                 clear_zero_edges, clear_resets, clear_first);
+    end
     -> bench_end;
     #1ps;
     $display("test %s: %0d decisions, %0d errors", test_name, decisions, errors);
     finish_bench();
   end
 
+  // a later test of a run starts from both resets, with the memories as the last one left them
+  task automatic next_test();
+    ready_mode = READY_HIGH;
+    wait_decisions("end of the test before");
+    gap_percent = 0;
+    ready_percent = 50;
+    ahb_random_sideband = 1'b0;
+    irq_enable = '0;
+    events_seen = '0;
+    decision_cycle = {};
+    @(posedge fabric_clk);
+    #(DRIVE_DELAY);
+    fabric_rst_n = 1'b0;
+    core_reset_assert();
+    repeat (5) @(posedge fabric_clk);
+    #(DRIVE_DELAY);
+    fabric_rst_n = 1'b1;
+    #(random_range(0, 2000) * 1ps);
+    release_core_reset();
+    repeat (4) @(posedge fabric_clk);
+  endtask
+
   task automatic startup();
     core_rst_n = 1'b1;
     fabric_rst_n = 1'b0;
