--- a/tb/weevil_tb.sv
+++ b/tb/weevil_tb.sv
@@ -2100,7 +2100,8 @@
         int  edge_number;
         bit  early;
         edge_number = int'((replies[i].taken_ps - replies[0].taken_ps + 1250) / 2500) + 1;
-        early = ops[i].address == STATUS_ADDRESS && edge_number <= 2;
+        // B3: the fabric side takes the core reset through two more stages
+        early = ops[i].address == STATUS_ADDRESS && edge_number <= 4;
         if (replies[i].abandoned || replies[i].error !== early)
           fail($sformatf("read of 0x%h at fabric edge %0d after core reset: %s, expected %s", ops[i].address,
                          edge_number, response_name(replies[i]), early ? "ERROR" : "OKAY"));
@@ -3385,6 +3386,177 @@
                lanes);
   endtask
 
+  // B3: staging register and refused last parts
+
+  // parts 0 to 6, each staged with OKAY
+  task automatic stage_pattern(input int word, input logic [255:0] data);
+    for (int part = 0; part < 7; part++)
+      reg_write(pat_address(word) + 16'(4 * part), data[32 * part +: 32]);
+  endtask
+
+  // part 7, then the whole word read back
+  task automatic check_staged_word(input string what, input int word, input logic [255:0] expected,
+                                   input logic [31:0] refused, input logic [31:0] refused_early);
+    logic [255:0] pattern;
+    reg_write(pat_address(word) + 16'd28, expected[255:224]);
+    pat_read(word, pattern);
+    for (int part = 0; part < 8; part++) begin
+      logic [31:0] data;
+      string       source;
+      data = pattern[32 * part +: 32];
+      if (data === expected[32 * part +: 32])
+        continue;
+      if (data === refused)
+        source = ", the data of the last-part write refused with ERROR";
+      else if (data === refused_early)
+        source = ", the data of a write refused in its address phase";
+      else
+        source = "";
+      fail($sformatf("%s: pattern word %0d part %0d reads 0x%h%s, expected 0x%h", what, word, part, data, source,
+                     expected[32 * part +: 32]));
+    end
+  endtask
+
+  task automatic check_generator_kept(input string what, input int word, input logic [63:0] expected);
+    logic [63:0] data;
+    gen_read(word, data);
+    if (data !== expected)
+      fail($sformatf("%s: generator word %0d reads %h after the refused write, expected %h", what, word, data,
+                     expected));
+  endtask
+
+  // the last part of generator word 3 while code 0 is enabled
+  task automatic run_staging_enabled();
+    int           word;
+    int           errors_before;
+    logic [255:0] pattern;
+    logic [63:0]  old_word;
+    logic [63:0]  data;
+    logic [31:0]  refused;
+    logic [31:0]  refused_early;
+    logic [31:0]  accepted;
+    errors_before = errors;
+    word = random_range(0, 511);
+    pattern = random256();
+    old_word = random64();
+    refused = $urandom;
+    refused_early = ~refused;
+    gen_write(3, old_word);
+    stage_pattern(word, pattern);
+    write_cfg(0, 32'h0000_0801);
+    reg_write(gen_address(3) + 16'd4, refused, 1'b1);
+    write_cfg(0, 32'h0000_0800);
+
+    // wrong sizes, refused in the address phase
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        reg_write(pat_address(word) + 16'd4, refused_early, 1'b1, 3'(size));
+        reg_write(gen_address(3) + 16'd4, refused_early, 1'b1, 3'(size));
+      end
+    check_staged_word("enabled code", word, pattern, refused, refused_early);
+    check_generator_kept("enabled code", 3, old_word);
+
+    // an OKAY last part completes the staging register with its data
+    accepted = $urandom;
+    reg_write(gen_address(3) + 16'd4, accepted);
+    gen_read(3, data);
+    if (data !== {accepted, pattern[31:0]})
+      fail($sformatf("generator word 3 reads %h, expected %h", data, {accepted, pattern[31:0]}));
+    pattern[63:32] = accepted;
+    pattern[255:224] = $urandom;
+    check_staged_word("after an OKAY last part", word, pattern, refused, refused_early);
+    if (errors == errors_before)
+      $display("check staging with code 0 enabled: refused last part and wrong sizes kept out, OKAY last part staged");
+  endtask
+
+  // the same with code 0 disabled and busy
+  task automatic run_staging_busy();
+    int           word;
+    int           errors_before;
+    logic [255:0] pattern;
+    logic [63:0]  old_word;
+    logic [31:0]  refused;
+    logic [31:0]  status;
+    longint       rise;
+    errors_before = errors;
+    word = random_range(0, 511);
+    pattern = random256();
+    old_word = random64();
+    refused = $urandom;
+    gen_write(3, old_word);
+    stage_pattern(word, pattern);
+    write_cfg(0, 32'h0000_0801);
+    ready_mode = READY_LOW;
+    send_header_only(next_tag(), 0);
+    wait_valid("decision of code 0", rise);
+    write_cfg(0, 32'h0000_0800);
+    reg_read(STATUS_ADDRESS, status);
+    if (status !== 32'h0000_0101)
+      fail($sformatf("STATUS reads 0x%h with a decision of code 0 held, expected 0x101", status));
+    reg_write(gen_address(3) + 16'd4, refused, 1'b1);
+    ready_mode = READY_HIGH;
+    wait_decisions("decision of code 0");
+    wait_status_idle("code 0 after its decision");
+    check_staged_word("busy code", word, pattern, refused, ~refused);
+    check_generator_kept("busy code", 3, old_word);
+    if (errors == errors_before)
+      $display("check staging with code 0 busy: refused last part kept out");
+  endtask
+
+  // A last part to a disabled code is crossing when core_rst_n falls. The assertion comes within a
+  // core cycle of the edge that raises the request, so that the core logic is reset before it
+  // carries out the write.
+  task automatic run_staging_core_reset();
+    int           word;
+    int           errors_before;
+    logic [255:0] pattern;
+    logic [63:0]  old_word;
+    logic [31:0]  refused;
+    logic [31:0]  refused_early;
+    ahb_op_t      ops[$];
+    ahb_reply_t   replies[$];
+    errors_before = errors;
+    word = random_range(0, 511);
+    pattern = random256();
+    old_word = random64();
+    refused = $urandom;
+    refused_early = ~refused;
+    gen_write(3, old_word);
+    stage_pattern(word, pattern);
+    repeat (10) @(posedge fabric_clk);
+    ops.push_back(op_make(1'b1, gen_address(3) + 16'd4, refused));
+    fork
+      ahb_run(ops, replies);
+      begin
+        for (int i = 0; i < 100; i++) begin
+          @(posedge fabric_clk);
+          if (ahb_htrans === NONSEQ && ahb_haddr === gen_address(3) + 16'd4 && ahb_hready === 1'b1)
+            break;
+        end
+        @(posedge fabric_clk);
+        #(random_range(60, 600) * 1ps);
+        core_reset_assert();
+      end
+    join
+    expect_reply(replies[0], 1'b1, "last part crossing when core_rst_n falls");
+
+    // refused in their address phase during the reset
+    repeat (4) @(posedge fabric_clk);
+    reg_write(gen_address(3) + 16'd4, refused_early, 1'b1);
+    reg_write(cfg_address(0), 32'h0000_0801, 1'b1);
+    if (now_ps() - assert_ps < 10000)
+      #((10000 - (now_ps() - assert_ps)) * 1ps);
+    #(random_range(50, 2400) * 1ps);
+    release_core_reset();
+    repeat (8) @(posedge fabric_clk);
+
+    reg_expect(cfg_address(0), 0, "CODE_CFG 0 after core reset");
+    check_generator_kept("core reset", 3, old_word);
+    check_staged_word("core reset", word, pattern, refused, refused_early);
+    if (errors == errors_before)
+      $display("check staging over a core reset: crossing last part and writes in reset kept out");
+  endtask
+
   // main
 
   function automatic int name_hash(input string name);
@@ -3456,6 +3628,9 @@
         "skips_write":        run_skips_write();
         "skips_saturate":     run_skips_saturate();
         "identity":           run_identity();
+        "staging_enabled":    run_staging_enabled();
+        "staging_busy":       run_staging_busy();
+        "staging_core_reset": run_staging_core_reset();
         default:              fail($sformatf("unknown test %s", tests[i]));
       endcase
       if (expect_queue.size() != 0)
--- a/tb/weevil_split_tb.sv
+++ b/tb/weevil_split_tb.sv
@@ -0,0 +1,497 @@
+`timescale 1ns/1ps
+
+module weevil_split_tb;
+
+  localparam real CORE_PERIOD = 0.952;
+  localparam real FABRIC_PERIOD = 2.5;
+  localparam real DRIVE_DELAY = 0.05;
+  localparam real SPLIT = 0.1;
+  localparam real RESET_LENGTH = 20.0;
+  localparam int  STUCK_CYCLES = 200;
+
+  localparam logic [15:0] STATUS_ADDRESS = 16'h8004;
+  localparam int KEPT_WORD = 40;
+
+  typedef enum int {READ_DATA, READ_ACKNOWLEDGE, READ_ADDRESS, WRITE_ADDRESS, WRITE_REQUEST} phase_t;
+
+  typedef struct {
+    bit          done;
+    bit          error;
+    logic [31:0] rdata;
+    int          waits;
+  } reply_t;
+
+  // ports
+  logic        core_clk = 1'b0;
+  logic        fabric_clk = 1'b0;
+  logic        core_rst_n = 1'b1;
+  logic        shadow_rst_n = 1'b1;
+  logic        fabric_rst_n = 1'b0;
+  logic        ahb_hsel = 1'b0;
+  logic [15:0] ahb_haddr = '0;
+  logic [1:0]  ahb_htrans = 2'b00;
+  logic        ahb_hwrite = 1'b0;
+  logic [2:0]  ahb_hsize = 3'd2;
+  logic [31:0] ahb_hwdata = '0;
+  logic        ahb_hready;
+  logic        ahb_hreadyout;
+  logic        ahb_hresp;
+  logic [31:0] ahb_hrdata;
+
+  // the shadow's bus outputs go nowhere: both take HREADY from the real instance
+  assign ahb_hready = ahb_hreadyout;
+
+  weevil dut (
+    .core_clk      (core_clk),
+    .fabric_clk    (fabric_clk),
+    .core_rst_n    (core_rst_n),
+    .fabric_rst_n  (fabric_rst_n),
+    .llr_valid     (1'b0),
+    .llr_ready     (),
+    .llr_data      (64'd0),
+    .llr_last      (1'b0),
+    .dec_valid     (),
+    .dec_ready     (1'b1),
+    .dec_data      (),
+    .dec_metric    (),
+    .dec_tag       (),
+    .dec_status    (),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
+    .ahb_hwrite    (ahb_hwrite),
+    .ahb_hsize     (ahb_hsize),
+    .ahb_hburst    (3'd0),
+    .ahb_hprot     (4'b0011),
+    .ahb_hmastlock (1'b0),
+    .ahb_hwdata    (ahb_hwdata),
+    .ahb_hready    (ahb_hready),
+    .ahb_hreadyout (ahb_hreadyout),
+    .ahb_hresp     (ahb_hresp),
+    .ahb_hrdata    (ahb_hrdata),
+    .irq           (),
+    .scan_en       (1'b0),
+    .scan_in       (32'd0),
+    .scan_out      ()
+  );
+
+  weevil shadow (
+    .core_clk      (core_clk),
+    .fabric_clk    (fabric_clk),
+    .core_rst_n    (shadow_rst_n),
+    .fabric_rst_n  (fabric_rst_n),
+    .llr_valid     (1'b0),
+    .llr_ready     (),
+    .llr_data      (64'd0),
+    .llr_last      (1'b0),
+    .dec_valid     (),
+    .dec_ready     (1'b1),
+    .dec_data      (),
+    .dec_metric    (),
+    .dec_tag       (),
+    .dec_status    (),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
+    .ahb_hwrite    (ahb_hwrite),
+    .ahb_hsize     (ahb_hsize),
+    .ahb_hburst    (3'd0),
+    .ahb_hprot     (4'b0011),
+    .ahb_hmastlock (1'b0),
+    .ahb_hwdata    (ahb_hwdata),
+    .ahb_hready    (ahb_hready),
+    .ahb_hreadyout (),
+    .ahb_hresp     (),
+    .ahb_hrdata    (),
+    .irq           (),
+    .scan_en       (1'b0),
+    .scan_in       (32'd0),
+    .scan_out      ()
+  );
+
+  // report
+  int errors = 0;
+
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  string case_name = "";
+
+  task automatic fail(input string message);
+    errors++;
+    $display("ERROR at %0d ps: %s", now_ps(), message);
+  endtask
+
+  // clocks
+  int fabric_offset_ps = 0;
+
+  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+
+  initial begin
+    fabric_offset_ps = 1 + int'($urandom % 2499);
+    while (fabric_offset_ps % 476 == 0)
+      fabric_offset_ps++;
+    #(fabric_offset_ps * 1ps);
+    forever begin
+      fabric_clk = 1'b1;
+      #(FABRIC_PERIOD / 2.0);
+      fabric_clk = 1'b0;
+      #(FABRIC_PERIOD / 2.0);
+    end
+  end
+
+  // a reset edge on a core_clk edge would race the reset synchronizer, so it is moved off the edge
+  task automatic off_core_edge();
+    if (now_ps() % 476 == 0)
+      #1ps;
+  endtask
+
+  // bus master
+  task automatic drive_idle();
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+  endtask
+
+  // one transfer, its address phase driven in the current fabric cycle
+  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata, output reply_t reply);
+    bit error_first;
+    reply.done = 1'b0;
+    reply.error = 1'b0;
+    reply.rdata = 'x;
+    reply.waits = 0;
+    #(DRIVE_DELAY);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = write;
+    ahb_haddr = address;
+    ahb_hsize = 3'd2;
+    @(posedge fabric_clk);
+    if (ahb_hready !== 1'b1) begin
+      fail({case_name, $sformatf("address phase of 0x%h with HREADY %b", address, ahb_hready)});
+      #(DRIVE_DELAY);
+      drive_idle();
+      return;
+    end
+    #(DRIVE_DELAY);
+    drive_idle();
+    ahb_hwdata = wdata;
+    error_first = 1'b0;
+    forever begin
+      @(posedge fabric_clk);
+      if (fabric_rst_n !== 1'b1)
+        return;
+      if (ahb_hreadyout === 1'b1) begin
+        reply.done = 1'b1;
+        reply.error = ahb_hresp === 1'b1;
+        reply.rdata = ahb_hrdata;
+        if (reply.error && !error_first)
+          fail({case_name, $sformatf("ERROR response to 0x%h without its first cycle", address)});
+        else if (!reply.error && error_first)
+          fail({case_name, $sformatf("ERROR response to 0x%h changed to OKAY in its second cycle", address)});
+        return;
+      end
+      if (error_first)
+        fail({case_name, $sformatf("ERROR response to 0x%h longer than two cycles", address)});
+      error_first = ahb_hresp === 1'b1;
+      reply.waits++;
+      if (reply.waits > 20 * STUCK_CYCLES) begin
+        fail({case_name, $sformatf("transfer to 0x%h never completes", address)});
+        return;
+      end
+    end
+  endtask
+
+  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] wdata, input string what,
+                     output logic [31:0] rdata);
+    reply_t reply;
+    @(posedge fabric_clk);
+    transfer(write, address, wdata, reply);
+    rdata = reply.rdata;
+    if (!reply.done || reply.error)
+      fail($sformatf("%s: %s, expected OKAY", what, reply.done ? "ERROR" : "abandoned"));
+    else if (!write && $isunknown(rdata))
+      fail($sformatf("%s: read data %h", what, rdata));
+  endtask
+
+  function automatic logic [15:0] gen_address(input int word);
+    return 16'(8 * word);
+  endfunction
+
+  task automatic gen_write(input int word, input logic [63:0] data, input string what);
+    logic [31:0] unused;
+    bus(1'b1, gen_address(word), data[31:0], {what, ", part 0"}, unused);
+    bus(1'b1, gen_address(word) + 16'd4, data[63:32], {what, ", part 1"}, unused);
+  endtask
+
+  task automatic gen_read(input int word, input string what, output logic [63:0] data);
+    bus(1'b0, gen_address(word), 32'd0, {what, ", part 0"}, data[31:0]);
+    bus(1'b0, gen_address(word) + 16'd4, 32'd0, {what, ", part 1"}, data[63:32]);
+  endtask
+
+  // the four flops, in the bit order of a subset
+  function automatic logic [3:0] dut_flops();
+    return {dut.u_ahb.ahb_hresp, dut.u_ahb.ahb_hreadyout, dut.u_ahb.core_pending, dut.u_ahb.xreq};
+  endfunction
+
+  function automatic logic [3:0] shadow_flops();
+    return {shadow.u_ahb.ahb_hresp, shadow.u_ahb.ahb_hreadyout, shadow.u_ahb.core_pending, shadow.u_ahb.xreq};
+  endfunction
+
+  function automatic string subset_name(input logic [3:0] subset);
+    string names[4];
+    string text;
+    names = '{"xreq", "core_pending", "ahb_hreadyout", "ahb_hresp"};
+    text = "";
+    for (int i = 0; i < 4; i++)
+      if (subset[i])
+        text = text == "" ? names[i] : {text, "+", names[i]};
+    return text;
+  endfunction
+
+  function automatic string phase_name(input phase_t phase);
+    case (phase)
+      READ_DATA:        return "data phase of a STATUS read";
+      READ_ACKNOWLEDGE: return "acknowledge of a STATUS read";
+      READ_ADDRESS:     return "address phase of a STATUS read";
+      WRITE_ADDRESS:    return "address phase of a last-part write";
+      default:          return "request of a last-part write";
+    endcase
+  endfunction
+
+  task automatic force_subset(input logic [3:0] subset);
+    if (subset[0])
+      force dut.u_ahb.xreq = shadow.u_ahb.xreq;
+    if (subset[1])
+      force dut.u_ahb.core_pending = shadow.u_ahb.core_pending;
+    if (subset[2])
+      force dut.u_ahb.ahb_hreadyout = shadow.u_ahb.ahb_hreadyout;
+    if (subset[3])
+      force dut.u_ahb.ahb_hresp = shadow.u_ahb.ahb_hresp;
+  endtask
+
+  task automatic release_subset(input logic [3:0] subset);
+    if (subset[0])
+      release dut.u_ahb.xreq;
+    if (subset[1])
+      release dut.u_ahb.core_pending;
+    if (subset[2])
+      release dut.u_ahb.ahb_hreadyout;
+    if (subset[3])
+      release dut.u_ahb.ahb_hresp;
+  endtask
+
+  // an acknowledge that reached the fabric side before the reset allows an OKAY
+  bit watching = 1'b0;
+  bit acked = 1'b0;
+
+  always @(posedge fabric_clk)
+    if (watching && dut.u_ahb.answer === 1'b1)
+      acked = 1'b1;
+
+  // state of the crossing in both instances, which must agree before each case
+  function automatic logic [8:0] crossing_state(input bit of_shadow);
+    if (of_shadow)
+      return {shadow_flops(), shadow.u_ahb.xack_synced, shadow.u_ahb.settle, shadow.u_ahb.stage_write};
+    return {dut_flops(), dut.u_ahb.xack_synced, dut.u_ahb.settle, dut.u_ahb.stage_write};
+  endfunction
+
+  logic [63:0] kept_word = '0;
+  bit          transfer_done = 1'b0;
+
+  // B3: core_rst_n falls just before edge E for dut and just after it for the shadow, so at E the
+  // shadow's flops hold what a path that missed the reset would load. The subset takes them right
+  // after E and is released before the next edge, so that it goes on from there.
+  task automatic split_case(input phase_t phase, input logic [3:0] subset, output string outcome,
+                            output bit changed);
+    reply_t      reply;
+    string       what;
+    logic [31:0] data;
+    logic [63:0] word;
+    what = $sformatf("%s, %s from the shadow", phase_name(phase), subset_name(subset));
+    case_name = "";
+    changed = 1'b0;
+    @(posedge fabric_clk);
+    if (crossing_state(1'b0) !== crossing_state(1'b1))
+      fail($sformatf("%s: instances out of step before the case, %b and %b", what, crossing_state(1'b0),
+                     crossing_state(1'b1)));
+    transfer_done = 1'b0;
+    acked = 1'b0;
+    watching = 1'b1;
+    fork
+      begin
+        case_name = {what, ": "};
+        if (phase == WRITE_ADDRESS || phase == WRITE_REQUEST)
+          transfer(1'b1, gen_address(KEPT_WORD) + 16'd4, ~kept_word[63:32], reply);
+        else
+          transfer(1'b0, STATUS_ADDRESS, 32'd0, reply);
+        transfer_done = reply.done;
+        watching = 1'b0;
+        case_name = "";
+      end
+      begin
+        bit          reached;
+        logic [3:0]  held;
+
+        // E is the edge that takes the address phase, the edge after it, or the edge that takes the
+        // acknowledge
+        if (phase == READ_ACKNOWLEDGE) begin
+          for (int i = 0; i < 50; i++) begin
+            @(posedge fabric_clk);
+            #1ps;
+            if (dut.u_ahb.answer === 1'b1)
+              break;
+          end
+          #(FABRIC_PERIOD - SPLIT - 0.001);
+        end else begin
+          #((phase == READ_DATA || phase == WRITE_REQUEST ? 2.0 : 1.0) * FABRIC_PERIOD - SPLIT);
+        end
+        case (phase)
+          READ_DATA:        reached = dut.u_ahb.xreq === 1'b1 && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
+          READ_ACKNOWLEDGE: reached = dut.u_ahb.answer === 1'b1 && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
+          WRITE_REQUEST:    reached = dut.u_ahb.start_pending === 1'b1;
+          default:          reached = dut.u_ahb.accept === 1'b1 && dut.u_ahb.bad === 1'b0;
+        endcase
+        if (!reached)
+          fail($sformatf("%s: the phase is not reached before edge E", what));
+        off_core_edge();
+        core_rst_n = 1'b0;
+
+        // edge E
+        @(posedge fabric_clk);
+        #1ps;
+        changed = |((dut_flops() ^ shadow_flops()) & subset);
+        force_subset(subset);
+        #(SPLIT - 0.001);
+        off_core_edge();
+        shadow_rst_n = 1'b0;
+        #(FABRIC_PERIOD / 2.0 - SPLIT);
+        held = shadow_flops();
+        release_subset(subset);
+        #1ps;
+        if (((dut_flops() ^ held) & subset) != 0)
+          fail($sformatf("%s: flops %b after the release, the shadow's %b", what, dut_flops(), held));
+
+        #(RESET_LENGTH);
+        off_core_edge();
+        core_rst_n = 1'b1;
+        shadow_rst_n = 1'b1;
+        for (int i = 0; i < STUCK_CYCLES && watching; i++)
+          @(posedge fabric_clk);
+        if (watching) begin
+          fail($sformatf("%s: HREADYOUT held low %0d fabric cycles after core_rst_n rose", what, STUCK_CYCLES));
+          #(DRIVE_DELAY);
+          fabric_rst_n = 1'b0;
+          repeat (2) @(posedge fabric_clk);
+          #(DRIVE_DELAY);
+          fabric_rst_n = 1'b1;
+        end
+      end
+    join
+    watching = 1'b0;
+
+    if (!transfer_done) begin
+      outcome = "stuck";
+    end else if (reply.error) begin
+      outcome = "ERROR";
+    end else begin
+      outcome = "OKAY";
+      if (!acked)
+        fail($sformatf("%s: OKAY with no acknowledge before the reset", what));
+      else if (phase inside {READ_DATA, READ_ACKNOWLEDGE, READ_ADDRESS} && reply.rdata !== 32'd0)
+        fail($sformatf("%s: STATUS reads 0x%h", what, reply.rdata));
+    end
+
+    // the slave works again after the core reset
+    repeat (10) @(posedge fabric_clk);
+    bus(1'b0, STATUS_ADDRESS, 32'd0, {what, ": STATUS after the core reset"}, data);
+    if (data !== 32'd0)
+      fail($sformatf("%s: STATUS reads 0x%h after the core reset", what, data));
+    gen_read(KEPT_WORD, {what, ": read after the core reset"}, word);
+    if (word !== kept_word)
+      fail($sformatf("%s: generator word %0d reads %h after the core reset, expected %h", what, KEPT_WORD, word,
+                     kept_word));
+    kept_word = {$urandom, $urandom};
+    gen_write(KEPT_WORD, kept_word, {what, ": write after the core reset"});
+    gen_read(KEPT_WORD, {what, ": read back after the core reset"}, word);
+    if (word !== kept_word)
+      fail($sformatf("%s: generator word %0d reads %h after a write of %h", what, KEPT_WORD, word, kept_word));
+
+    // both instances from the same fabric state into the next case
+    @(posedge fabric_clk);
+    #(DRIVE_DELAY);
+    fabric_rst_n = 1'b0;
+    repeat (2) @(posedge fabric_clk);
+    #(DRIVE_DELAY);
+    fabric_rst_n = 1'b1;
+    repeat (6) @(posedge fabric_clk);
+  endtask
+
+  initial begin
+    phase_t phases[5];
+    int     cases;
+    int     stuck;
+    fork
+      begin
+        #500us;
+        fail("watchdog: still running after 500 us");
+        $display("BENCH FAIL");
+        $finish;
+      end
+    join_none
+
+    // both resets, then every core reset released together
+    #0.2;
+    core_rst_n = 1'b0;
+    shadow_rst_n = 1'b0;
+    repeat (3) @(posedge core_clk);
+    repeat (5) @(posedge fabric_clk);
+    #(DRIVE_DELAY);
+    fabric_rst_n = 1'b1;
+    #(int'($urandom % 2000) * 1ps);
+    off_core_edge();
+    core_rst_n = 1'b1;
+    shadow_rst_n = 1'b1;
+    repeat (10) @(posedge fabric_clk);
+    $display("split edge: fabric_clk from %0d ps, core_rst_n %0.0f ps before and after edge E", fabric_offset_ps,
+             SPLIT * 1000.0);
+
+    kept_word = {$urandom, $urandom};
+    gen_write(KEPT_WORD, kept_word, "generator word before the cases");
+
+    phases = '{READ_DATA, READ_ACKNOWLEDGE, READ_ADDRESS, WRITE_ADDRESS, WRITE_REQUEST};
+    cases = 0;
+    stuck = 0;
+    foreach (phases[p]) begin
+      string outcomes;
+      int    errors_before;
+      int    changes;
+      errors_before = errors;
+      outcomes = "";
+      changes = 0;
+      for (int subset = 1; subset < 15; subset++) begin
+        string outcome;
+        bit    changed;
+        split_case(phases[p], 4'(subset), outcome, changed);
+        outcomes = {outcomes, $sformatf(" %s:%s", subset_name(4'(subset)), outcome)};
+        if (changed)
+          changes++;
+        if (outcome == "stuck")
+          stuck++;
+        cases++;
+      end
+      $display("%s %s: the force changed a flop in %0d of 14 subsets;%s", errors == errors_before ? "check" : "failed",
+               phase_name(phases[p]), changes, outcomes);
+    end
+    $display("split edge: %0d cases, %0d stuck, %0d errors", cases, stuck, errors);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
