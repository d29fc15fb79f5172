`timescale 1ns/1ps

module weevil_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_FRAMES = 1024;

  localparam logic [15:0] ID_ADDRESS = 16'h8000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h8004;
  localparam logic [15:0] SKIPS_ADDRESS = 16'h8008;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h8010;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h8014;
  localparam logic [15:0] CODE_CFG_ADDRESS = 16'h8020;
  localparam logic [15:0] PATTERN_ADDRESS = 16'h4000;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [3:0] FRAMING = 4'b0001;
  localparam logic [3:0] DISABLED = 4'b0010;
  localparam logic [3:0] RANK_DEFICIENT = 4'b0100;
  localparam logic [3:0] SKIPPED = 4'b1000;

  // ports
  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [63:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic [15:0] dec_metric;
  logic [7:0]  dec_tag;
  logic [3:0]  dec_status;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  weevil dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_metric    (dec_metric),
    .dec_tag       (dec_tag),
    .dec_status    (dec_status),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  int    seed = 1;
  real   core_period = 0.952;
  real   fabric_period = 2.5;
  int    fabric_offset_ps = 0;
  int    fabric_stretch_ps = 0;
  int    errors = 0;
  bit    finished = 1'b0;
  bit    core_checks = 1'b0;
  bit    fabric_checks = 1'b0;
  int    lanes = 0;

  // report
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0d ps: %s", now_ps(), message);
    if (errors >= 20)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // monitors that the four-state bench binds in report at this event, ahead of the verdict
  event bench_end;

  // the time goes through a real variable because Verilator reads $realtime in a cast expression
  // as whole nanoseconds; the cast rounds to the nearest picosecond
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int core_period_ps();
    return int'(core_period * 1000.0 + 0.5);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // clocks

  bit clocks_on = 1'b0;

  // each edge is stamped before the clock moves, so that a clock gate monitor reads the stamp of
  // the edge that it sees
  longint core_rise_ps = -1;
  longint core_fall_ps = -1;
  longint fabric_rise_ps = -1;
  longint fabric_fall_ps = -1;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_fall_ps = now_ps();
      else
        core_rise_ps = now_ps();
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(fabric_offset_ps * 1ps);
    forever begin
      fabric_rise_ps = now_ps();
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_fall_ps = now_ps();
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
      if (fabric_stretch_ps != 0) begin
        #(fabric_stretch_ps * 1ps);
        fabric_stretch_ps = 0;
      end
    end
  end

  // stretches the cycle after the current fabric_clk edge so that the next rising edge falls
  // phase_ps after a core_clk edge
  task automatic align_fabric(input int phase_ps);
    longint next_rise;
    longint phase_now;
    int     period;
    period = core_period_ps();
    next_rise = now_ps() + longint'(fabric_period * 1000.0 + 0.5);
    phase_now = (next_rise - period / 2) % period;
    fabric_stretch_ps = int'((phase_ps - phase_now + 2 * period) % period);
  endtask

  // core stream
  logic [64:0] beat_queue[$];
  longint      frame_ends[$];
  longint      beats_pushed = 0;
  longint      beats_taken = 0;
  longint      core_cycle = 0;
  longint      last_beat_cycle = 0;
  longint      boundary_beats = 0;
  int          frames_in_flight = 0;
  int          gap_percent = 0;

  // inputs change 50 ps after the clock edge, so that no simulator can order them against the
  // design's own flops
  localparam real DRIVE_DELAY = 0.05;

  always @(posedge core_clk) begin
    logic        valid;
    logic [64:0] beat;
    core_cycle++;
    valid = llr_valid;
    beat = {llr_last, llr_data};
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      void'(beat_queue.pop_front());
      if (beats_taken == boundary_beats)
        frames_in_flight++;
      beats_taken++;
      last_beat_cycle = core_cycle;
      if (frame_ends.size() > 0 && frame_ends[0] == beats_taken) begin
        void'(frame_ends.pop_front());
        boundary_beats = beats_taken;
      end
      valid = 1'b0;
    end
    if (beat_queue.size() == 0) begin
      valid = 1'b0;
    end else if (valid === 1'b1 || random_range(0, 99) >= gap_percent) begin
      valid = 1'b1;
      beat = beat_queue[0];
    end
    #(DRIVE_DELAY);
    llr_valid = valid;
    {llr_last, llr_data} = beat;
  end

  // decision handshake
  typedef enum int {READY_HIGH, READY_RANDOM, READY_TOGGLE, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;

  always @(posedge core_clk) begin
    logic ready;
    case (ready_mode)
      READY_HIGH:   ready = 1'b1;
      READY_RANDOM: ready = random_range(0, 99) < ready_percent;
      READY_TOGGLE: ready = ~dec_ready;
      default:      ready = 1'b0;
    endcase
    #(DRIVE_DELAY);
    dec_ready = ready;
  end

  // decision checker
  logic [91:0] expect_queue[$];
  int          expect_skips[$];
  int          expect_code[$];
  string       expect_name[$];
  longint      decision_cycle[$];
  int          decisions = 0;
  longint      skips_expected = 0;
  logic [3:0]  events_seen = '0;
  bit          held = 1'b0;
  logic [91:0] held_beat = '0;

  always @(posedge core_clk) begin
    logic [91:0] beat;
    beat = {dec_status, dec_tag, dec_metric, dec_data};
    if (core_rst_n !== 1'b1) begin
      if (core_checks && (llr_ready !== 1'b0 || dec_valid !== 1'b0))
        fail($sformatf("llr_ready %b dec_valid %b while core_rst_n is low", llr_ready, dec_valid));
      held = 1'b0;
    end else if (core_checks) begin
      if ($isunknown({llr_ready, dec_valid}))
        fail($sformatf("llr_ready %b dec_valid %b unknown", llr_ready, dec_valid));
      if (held && (dec_valid !== 1'b1 || beat !== held_beat))
        fail($sformatf("held decision changed from %h (valid 1) to %h (valid %b)", held_beat, beat, dec_valid));
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        decisions++;
        decision_cycle.push_back(core_cycle);
        events_seen |= {dec_status[3], dec_status[2], dec_status[1] | dec_status[0], 1'b1};
        if (expect_queue.size() == 0) begin
          fail($sformatf("decision %h with none expected", beat));
        end else begin
          if (beat !== expect_queue[0])
            fail($sformatf("%s: decision status %h tag %h metric %h data %h, expected status %h tag %h metric %h data %h",
                           expect_name[0], beat[91:88], beat[87:80], beat[79:64], beat[63:0],
                           expect_queue[0][91:88], expect_queue[0][87:80], expect_queue[0][79:64],
                           expect_queue[0][63:0]));
          skips_expected += expect_skips[0];
          void'(expect_queue.pop_front());
          void'(expect_skips.pop_front());
          void'(expect_code.pop_front());
          void'(expect_name.pop_front());
        end
        frames_in_flight--;
      end
      held = dec_valid === 1'b1 && dec_ready !== 1'b1;
      held_beat = beat;
    end
  end

  // AHB master
  typedef struct {
    logic [1:0]  trans;
    logic        select;
    logic        write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_op_t;

  typedef struct {
    logic        error;
    logic [31:0] rdata;
    int          waits;
    bit          abandoned;
    longint      taken_ps;
    longint      done_ps;
  } ahb_reply_t;

  logic own_phase = 1'b0;
  logic other_ready = 1'b1;
  bit   ahb_random_sideband = 1'b0;

  assign ahb_hready = own_phase ? ahb_hreadyout : other_ready;

  always @(posedge fabric_clk) begin
    if (fabric_checks && fabric_rst_n === 1'b1 && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail($sformatf("hreadyout %b hresp %b irq %b unknown", ahb_hreadyout, ahb_hresp, irq));
  end

  function automatic ahb_op_t op_make(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                      input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                                      input bit select = 1'b1);
    ahb_op_t op;
    op.trans = trans;
    op.select = select;
    op.write = write;
    op.address = address;
    op.size = size;
    op.wdata = wdata;
    return op;
  endfunction

  task automatic drive_address(input ahb_op_t op);
    ahb_hsel = op.select;
    ahb_htrans = op.trans;
    ahb_hwrite = op.write;
    ahb_haddr = op.address;
    ahb_hsize = op.size;
    if (ahb_random_sideband) begin
      ahb_hburst = 3'($urandom);
      ahb_hprot = 4'($urandom);
      ahb_hmastlock = 1'($urandom);
    end
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'($urandom);
    ahb_hsize = 3'd2;
  endtask

  // one process drives the bus for every caller, because inlining the engine into each call makes
  // the compiled model too large to build
  ahb_op_t    ahb_ops[$];
  ahb_reply_t ahb_replies[$];
  bit         ahb_at_edge = 1'b0;
  bit         ahb_pending = 1'b0;

  initial begin
    forever begin
      wait (ahb_pending);
      ahb_engine();
      ahb_pending = 1'b0;
    end
  end

  // transfers run back to back, each address phase over the data phase before it, and at_edge
  // drives the first address phase in the current fabric cycle
  task automatic ahb_run(input ahb_op_t ops[$], output ahb_reply_t replies[$], input bit at_edge = 1'b0);
    ahb_ops = ops;
    ahb_at_edge = at_edge;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
    replies = ahb_replies;
  endtask

  task automatic ahb_engine();
    int  address_index;
    int  data_index;
    bit  data_own;
    bit  error_first;
    int  waits;
    ahb_reply_t reply;
    ahb_replies = {};
    foreach (ahb_ops[i]) begin
      reply.error = 1'b0;
      reply.rdata = '0;
      reply.waits = 0;
      reply.abandoned = 1'b1;
      reply.taken_ps = 0;
      reply.done_ps = 0;
      ahb_replies.push_back(reply);
    end
    if (ahb_ops.size() == 0)
      return;
    if (!ahb_at_edge)
      @(posedge fabric_clk);
    #(DRIVE_DELAY);
    if (fabric_rst_n !== 1'b1) begin
      return;
    end
    drive_address(ahb_ops[0]);
    address_index = 0;
    data_index = -1;
    data_own = 1'b0;
    error_first = 1'b0;
    waits = 0;
    forever begin
      logic        reset_n;
      logic        ready;
      logic        readyout;
      logic        response;
      logic [31:0] rdata;
      longint      edge_ps;
      @(posedge fabric_clk);
      reset_n = fabric_rst_n;
      ready = ahb_hready;
      readyout = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      edge_ps = now_ps();
      #(DRIVE_DELAY);
      if (reset_n !== 1'b1) begin
        drive_idle();
        own_phase = 1'b0;
          return;
      end
      if (data_index >= 0 && data_own) begin
        if (readyout !== 1'b1) begin
          waits++;
          if (error_first)
            fail($sformatf("ERROR response to 0x%h longer than two cycles", ahb_ops[data_index].address));
          if (response === 1'b1)
            error_first = 1'b1;
          if (waits > 5000) begin
            fail($sformatf("transfer to 0x%h never completes", ahb_ops[data_index].address));
            drive_idle();
            own_phase = 1'b0;
            return;
          end
        end else if (response === 1'b1 && !error_first) begin
          fail($sformatf("ERROR response to 0x%h without its first cycle", ahb_ops[data_index].address));
        end else if (response !== 1'b1 && error_first) begin
          fail($sformatf("ERROR response to 0x%h changed to OKAY in its second cycle", ahb_ops[data_index].address));
        end
      end
      if (ready === 1'b1) begin
        if (data_index >= 0) begin
          ahb_replies[data_index].error = data_own ? response : 1'b0;
          ahb_replies[data_index].rdata = rdata;
          ahb_replies[data_index].waits = waits;
          ahb_replies[data_index].abandoned = 1'b0;
          ahb_replies[data_index].done_ps = edge_ps;
        end
        if (address_index < ahb_ops.size()) begin
          data_index = address_index;
          ahb_replies[data_index].taken_ps = edge_ps;
          data_own = ahb_ops[address_index].select;
          own_phase = ahb_ops[address_index].select;
          ahb_hwdata = ahb_ops[address_index].wdata;
          waits = 0;
          error_first = 1'b0;
          address_index++;
          if (address_index < ahb_ops.size())
            drive_address(ahb_ops[address_index]);
          else
            drive_idle();
        end else begin
          own_phase = 1'b0;
          return;
        end
      end
    end
  endtask

  task automatic ahb_single(input ahb_op_t op, output ahb_reply_t reply, input bit at_edge = 1'b0);
    ahb_op_t    ops[$];
    ahb_reply_t replies[$];
    ops.push_back(op);
    ahb_run(ops, replies, at_edge);
    reply = replies[0];
  endtask

  function automatic string response_name(input ahb_reply_t reply);
    if (reply.abandoned)
      return "abandoned";
    return reply.error ? "ERROR" : "OKAY";
  endfunction

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%h, expected 0x%h", what, data, expected));
  endtask

  function automatic logic [15:0] cfg_address(input int code);
    return CODE_CFG_ADDRESS + 16'(4 * code);
  endfunction

  function automatic logic [15:0] gen_address(input int word);
    return 16'(8 * word);
  endfunction

  function automatic logic [15:0] pat_address(input int word);
    return PATTERN_ADDRESS + 16'(32 * word);
  endfunction

  // register and memory accesses run in one process too, so that each call is only a request
  typedef enum int {REG_WRITE, REG_READ, GEN_WRITE, GEN_READ, PAT_WRITE, PAT_READ} host_command_t;

  host_command_t host_command = REG_WRITE;
  bit            host_pending = 1'b0;
  bit            host_locked = 1'b0;
  logic [15:0]   host_address = '0;
  logic [31:0]   host_data = '0;
  logic [2:0]    host_size = 3'd2;
  bit            host_expect_error = 1'b0;
  int            host_first = 0;
  logic [63:0]   host_gen_words[$];
  logic [255:0]  host_pat_words[$];
  logic [255:0]  host_word = '0;

  initial begin
    forever begin
      wait (host_pending);
      case (host_command)
        REG_WRITE: do_reg_write();
        REG_READ:  do_reg_read();
        GEN_WRITE: do_gen_write();
        GEN_READ:  do_gen_read();
        PAT_WRITE: do_pat_write();
        default:   do_pat_read();
      endcase
      host_pending = 1'b0;
    end
  end

  task automatic host_acquire();
    while (host_locked)
      wait (!host_locked);
    host_locked = 1'b1;
  endtask

  task automatic host_request(input host_command_t command);
    host_command = command;
    host_pending = 1'b1;
    wait (!host_pending);
    host_locked = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                           input logic [2:0] size = 3'd2);
    host_acquire();
    host_address = address;
    host_data = data;
    host_expect_error = expect_error;
    host_size = size;
    host_request(REG_WRITE);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0,
                          input logic [2:0] size = 3'd2);
    host_acquire();
    host_address = address;
    host_expect_error = expect_error;
    host_size = size;
    host_request(REG_READ);
    data = host_data;
  endtask

  task automatic gen_write_block(input int first, input logic [63:0] words[$], input bit expect_error = 1'b0);
    host_acquire();
    host_first = first;
    host_gen_words = words;
    host_expect_error = expect_error;
    host_request(GEN_WRITE);
  endtask

  task automatic gen_write(input int word, input logic [63:0] data, input bit expect_error = 1'b0);
    host_acquire();
    host_first = word;
    host_gen_words = {data};
    host_expect_error = expect_error;
    host_request(GEN_WRITE);
  endtask

  task automatic gen_read(input int word, output logic [63:0] data);
    host_acquire();
    host_first = word;
    host_request(GEN_READ);
    data = host_word[63:0];
  endtask

  task automatic pat_write_block(input int first, input logic [255:0] words[$], input bit expect_error = 1'b0);
    host_acquire();
    host_first = first;
    host_pat_words = words;
    host_expect_error = expect_error;
    host_request(PAT_WRITE);
  endtask

  task automatic pat_read(input int word, output logic [255:0] data);
    host_acquire();
    host_first = word;
    host_request(PAT_READ);
    data = host_word;
  endtask

  task automatic do_reg_write();
    ahb_reply_t reply;
    ahb_single(op_make(1'b1, host_address, host_data, host_size), reply);
    if (reply.abandoned || reply.error !== host_expect_error)
      fail($sformatf("write 0x%h to 0x%h size %0d: %s, expected %s", host_data, host_address, host_size,
                     response_name(reply), host_expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic do_reg_read();
    ahb_reply_t reply;
    ahb_single(op_make(1'b0, host_address, $urandom, host_size), reply);
    host_data = reply.rdata;
    if (reply.abandoned || reply.error !== host_expect_error)
      fail($sformatf("read of 0x%h size %0d: %s, expected %s", host_address, host_size, response_name(reply),
                     host_expect_error ? "ERROR" : "OKAY"));
    else if (!host_expect_error && $isunknown(host_data))
      fail($sformatf("read of 0x%h returns %h", host_address, host_data));
  endtask

  task automatic do_gen_write();
    ahb_op_t    ops[$];
    ahb_reply_t replies[$];
    foreach (host_gen_words[i]) begin
      ops.push_back(op_make(1'b1, gen_address(host_first + i), host_gen_words[i][31:0]));
      ops.push_back(op_make(1'b1, gen_address(host_first + i) + 16'd4, host_gen_words[i][63:32]));
    end
    ahb_run(ops, replies);
    foreach (host_gen_words[i]) begin
      if (replies[2 * i].abandoned || replies[2 * i].error)
        fail($sformatf("generator word %0d part 0: %s", host_first + i, response_name(replies[2 * i])));
      if (replies[2 * i + 1].abandoned || replies[2 * i + 1].error !== host_expect_error)
        fail($sformatf("generator word %0d part 1: %s, expected %s", host_first + i,
                       response_name(replies[2 * i + 1]), host_expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic do_gen_read();
    ahb_op_t    ops[$];
    ahb_reply_t replies[$];
    ops.push_back(op_make(1'b0, gen_address(host_first), $urandom));
    ops.push_back(op_make(1'b0, gen_address(host_first) + 16'd4, $urandom));
    ahb_run(ops, replies);
    for (int part = 0; part < 2; part++)
      if (replies[part].abandoned || replies[part].error)
        fail($sformatf("read of generator word %0d part %0d: %s", host_first, part, response_name(replies[part])));
    host_word = {192'd0, replies[1].rdata, replies[0].rdata};
  endtask

  task automatic do_pat_write();
    ahb_op_t    ops[$];
    ahb_reply_t replies[$];
    foreach (host_pat_words[i])
      for (int part = 0; part < 8; part++)
        ops.push_back(op_make(1'b1, pat_address(host_first + i) + 16'(4 * part), host_pat_words[i][32 * part +: 32]));
    ahb_run(ops, replies);
    foreach (replies[i])
      if (replies[i].abandoned || replies[i].error !== (i % 8 == 7 && host_expect_error))
        fail($sformatf("pattern word %0d part %0d: %s", host_first + i / 8, i % 8, response_name(replies[i])));
  endtask

  task automatic do_pat_read();
    ahb_op_t    ops[$];
    ahb_reply_t replies[$];
    for (int part = 0; part < 8; part++)
      ops.push_back(op_make(1'b0, pat_address(host_first) + 16'(4 * part), $urandom));
    ahb_run(ops, replies);
    for (int part = 0; part < 8; part++) begin
      if (replies[part].abandoned || replies[part].error)
        fail($sformatf("read of pattern word %0d part %0d: %s", host_first, part, response_name(replies[part])));
      host_word[32 * part +: 32] = replies[part].rdata;
    end
  endtask

  // cases
  string        case_name = "";
  logic [63:0]  case_gen [0:1023];
  logic [255:0] case_pat [0:511];
  logic [31:0]  case_cfg [0:7];
  logic [64:0]  case_beat [0:MAX_BEATS-1];
  logic [91:0]  case_expect [0:MAX_FRAMES-1];
  logic [31:0]  case_count [0:3];
  int           case_beats = 0;
  int           case_frames = 0;
  int           case_words = 0;
  int           frame_first [0:MAX_FRAMES-1];
  int           frame_length [0:MAX_FRAMES-1];
  int           list_skips [0:64];
  logic [31:0]  code_cfg [0:7];

  function automatic int code_length(input logic [31:0] cfg);
    return cfg[1] ? 128 : 64;
  endfunction

  function automatic bit cfg_valid(input logic [31:0] cfg);
    int k;
    k = int'(cfg[14:8]);
    return k >= 1 && k <= 64 && code_length(cfg) - k <= 64;
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // skipped entries of the loaded list for every k
  int highest_count [0:64];

  // an entry whose highest position is p is skipped for every k up to p, and one with a repeated
  // position for every k
  task automatic count_list_skips();
    int repeats;
    repeats = 0;
    for (int p = 0; p <= 64; p++)
      highest_count[p] = 0;
    for (int index = 0; index < 16 * case_words; index++) begin
      logic [255:0] word;
      logic [14:0]  entry;
      int           positions[$];
      int           highest;
      bit           repeated;
      word = case_pat[index / 16];
      entry = word[16 + 15 * (index % 16) +: 15];
      if (!entry[14])
        continue;
      positions = {};
      if (word[6])
        positions.push_back(int'(word[5:0]));
      if (entry[6])
        positions.push_back(int'(entry[5:0]));
      if (entry[13])
        positions.push_back(int'(entry[12:7]));
      highest = -1;
      repeated = 1'b0;
      foreach (positions[i]) begin
        if (positions[i] > highest)
          highest = positions[i];
        for (int j = 0; j < i; j++)
          if (positions[j] == positions[i])
            repeated = 1'b1;
      end
      if (repeated)
        repeats++;
      else if (highest >= 0)
        highest_count[highest]++;
    end
    list_skips[64] = repeats;
    for (int k = 63; k >= 0; k--)
      list_skips[k] = list_skips[k + 1] + highest_count[k];
  endtask

  // one process reads the cases, for the same reason as the bus
  string load_name = "";
  bit    load_pending = 1'b0;

  initial begin
    forever begin
      wait (load_pending);
      read_case(load_name);
      load_pending = 1'b0;
    end
  end

  task automatic load_case(input string name);
    load_name = name;
    load_pending = 1'b1;
    wait (!load_pending);
  endtask

  task automatic read_case(input string name);
    string path;
    int    frame;
    path = {"tests/cases/", name, "/"};
    case_name = name;
    case_beats = 0;
    case_frames = 0;
    case_words = 0;
    if (!file_exists({path, "count.hex"})) begin
      fail($sformatf("case %s is missing", name));
      return;
    end
    for (int i = 0; i < 4; i++)
      case_count[i] = '1;
    $readmemh({path, "count.hex"}, case_count);
    if (case_count[3] === '1 || case_count[0] > MAX_BEATS || case_count[1] > MAX_FRAMES ||
        case_count[2] == 0 || case_count[2] > 512) begin
      fail($sformatf("case %s: count.hex is not usable", name));
      return;
    end
    case_beats = int'(case_count[0]);
    case_words = int'(case_count[2]);
    $readmemh({path, "gen.hex"}, case_gen);
    $readmemh({path, "pat.hex"}, case_pat);
    $readmemh({path, "cfg.hex"}, case_cfg);
    $readmemh({path, "frames.hex"}, case_beat, 0, case_beats - 1);
    $readmemh({path, "expect.hex"}, case_expect, 0, int'(case_count[1]) - 1);

    // frames end at llr_last
    frame = 0;
    for (int i = 0; i < case_beats; i++) begin
      if (i == 0 || case_beat[i - 1][64])
        frame_first[frame] = i;
      if (case_beat[i][64]) begin
        frame_length[frame] = i - frame_first[frame] + 1;
        frame++;
      end
    end
    case_frames = frame;
    if (case_frames != int'(case_count[1]) || !case_beat[case_beats - 1][64])
      fail($sformatf("case %s: %0d frames in frames.hex, count.hex says %0d", name, case_frames, case_count[1]));

    // list length against the end-of-list bit
    for (int w = 0; w < 512; w++)
      if (case_pat[w][7] || w == 511) begin
        if (w + 1 != case_words)
          fail($sformatf("case %s: list ends at word %0d, count.hex says %0d words", name, w, case_words));
        break;
      end
    count_list_skips();
    check_case_skips();
  endtask

  function automatic int frame_code(input int frame);
    return int'(case_beat[frame_first[frame]][10:8]);
  endfunction

  // the skip total of count.hex is checked against the list itself, because a decision only shows
  // whether its frame had skips, not how many
  task automatic check_case_skips();
    longint total;
    total = 0;
    for (int f = 0; f < case_frames; f++) begin
      logic [91:0] expected;
      int k;
      expected = case_expect[f];
      k = int'(case_cfg[frame_code(f)][14:8]);
      if (expected[90:88] == 3'b000 && k >= 1 && k <= 64) begin
        total += list_skips[k];
        if (expected[91] != (list_skips[k] > 0))
          fail($sformatf("case %s frame %0d: skipped-entry flag %b, the list has %0d skipped entries for k %0d",
                         case_name, f, expected[91], list_skips[k], k));
      end
    end
    if (total != longint'(case_count[3]))
      fail($sformatf("case %s: skip total %0d in count.hex, %0d from the list", case_name, case_count[3], total));
  endtask

  // from code 7 down, so that a write that reaches another code's words shows in its decisions
  task automatic program_generators();
    for (int c = 7; c >= 0; c--)
      if (case_cfg[c][0] && cfg_valid(case_cfg[c])) begin
        logic [63:0] words[$];
        for (int j = 0; j < code_length(case_cfg[c]); j++)
          words.push_back(case_gen[128 * c + j]);
        gen_write_block(128 * c, words);
      end
  endtask

  task automatic program_patterns();
    logic [255:0] words[$];
    for (int w = 0; w < case_words; w++)
      words.push_back(case_pat[w]);
    for (int first = 0; first < case_words; first += 64) begin
      logic [255:0] block[$];
      block = words[first:(first + 63 < case_words ? first + 63 : case_words - 1)];
      pat_write_block(first, block);
    end
  endtask

  task automatic write_cfg(input int code, input logic [31:0] cfg, input bit expect_error = 1'b0);
    reg_write(cfg_address(code), cfg, expect_error);
    if (!expect_error)
      code_cfg[code] = cfg & 32'h0000_7F03;
  endtask

  task automatic program_configs();
    for (int c = 0; c < 8; c++)
      if (cfg_valid(case_cfg[c]))
        write_cfg(c, case_cfg[c]);
      else if (code_cfg[c][0])
        write_cfg(c, {code_cfg[c][31:1], 1'b0});
  endtask

  task automatic clear_skips();
    reg_write(SKIPS_ADDRESS, $urandom);
    skips_expected = 0;
    reg_expect(SKIPS_ADDRESS, 0, "SKIPS after clear");
  endtask

  // every code must be disabled and idle
  task automatic program_case(input bit patterns = 1'b1);
    program_generators();
    if (patterns)
      program_patterns();
    clear_skips();
    program_configs();
    $display("case %s: %0d frames, %0d pattern words, %0d skipped entries", case_name, case_frames, case_words,
             case_count[3]);
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      reg_read(STATUS_ADDRESS, status);
      if (status == 0)
        return;
      repeat (20) @(posedge fabric_clk);
    end
    fail($sformatf("%s: STATUS stays 0x%h", what, status));
  endtask

  task automatic disable_codes();
    for (int c = 0; c < 8; c++)
      if (code_cfg[c][0])
        write_cfg(c, {code_cfg[c][31:1], 1'b0});
    wait_status_idle("codes disabled");
  endtask

  // frames

  function automatic int decision_skips(input logic [91:0] expected, input int code);
    int k;
    k = int'(code_cfg[code][14:8]);
    if (expected[90:88] != 3'b000 || k < 1 || k > 64)
      return 0;
    return list_skips[k];
  endfunction

  task automatic push_frame(input logic [64:0] beats[$], input logic [91:0] expected, input string name);
    foreach (beats[i])
      beat_queue.push_back(beats[i]);
    beats_pushed += beats.size();
    frame_ends.push_back(beats_pushed);
    expect_queue.push_back(expected);
    expect_skips.push_back(decision_skips(expected, int'(beats[0][10:8])));
    expect_code.push_back(int'(beats[0][10:8]));
    expect_name.push_back(name);
  endtask

  // code relabels the header for a reloaded or disabled code, and replace gives the expected
  // decision in place of the case's own
  task automatic send_frame(input int frame, input int code = -1, input bit replace = 1'b0,
                           input logic [91:0] expected = '0);
    logic [64:0] beats[$];
    for (int i = 0; i < frame_length[frame]; i++)
      beats.push_back(case_beat[frame_first[frame] + i]);
    if (code >= 0)
      beats[0][10:8] = 3'(code);
    if (!replace)
      expected = case_expect[frame];
    push_frame(beats, expected, $sformatf("case %s frame %0d", case_name, frame));
  endtask

  task automatic send_case(input int first = 0, input int last = -1);
    if (last < 0)
      last = case_frames - 1;
    for (int f = first; f <= last; f++)
      send_frame(f);
  endtask

  // a case frame in two parts, so that the stream stops inside it
  task automatic send_frame_head(input int frame, input int count);
    for (int i = 0; i < count; i++)
      beat_queue.push_back(case_beat[frame_first[frame] + i]);
    beats_pushed += count;
    expect_queue.push_back(case_expect[frame]);
    expect_skips.push_back(decision_skips(case_expect[frame], frame_code(frame)));
    expect_code.push_back(frame_code(frame));
    expect_name.push_back($sformatf("case %s frame %0d", case_name, frame));
  endtask

  task automatic send_frame_tail(input int frame, input int count);
    for (int i = count; i < frame_length[frame]; i++)
      beat_queue.push_back(case_beat[frame_first[frame] + i]);
    beats_pushed += frame_length[frame] - count;
    frame_ends.push_back(beats_pushed);
  endtask

  function automatic logic [91:0] undecoded(input logic [3:0] status, input logic [7:0] tag);
    return {status, tag, 16'd0, 64'd0};
  endfunction

  // a header beat with llr_last, so a frame of no LLR beats
  task automatic send_header_only(input logic [7:0] tag, input int code);
    logic [64:0] beats[$];
    logic [63:0] header;
    header = {$urandom, $urandom};
    header[10:0] = {3'(code), tag};
    beats.push_back({1'b1, header});
    push_frame(beats, undecoded(code_cfg[code][0] ? FRAMING : DISABLED, tag),
               $sformatf("header-only frame tag %h code %0d", tag, code));
  endtask

  function automatic logic [91:0] disabled_decision(input int frame);
    return undecoded(DISABLED, case_beat[frame_first[frame]][7:0]);
  endfunction

  task automatic flush_stream();
    beat_queue = {};
    frame_ends = {};
    beats_pushed = beats_taken;
    boundary_beats = beats_taken;
    expect_queue = {};
    expect_skips = {};
    expect_code = {};
    expect_name = {};
    frames_in_flight = 0;
  endtask

  task automatic wait_decisions(input string what, input int limit = 400000);
    int cycles;
    cycles = 0;
    while (beat_queue.size() > 0 || expect_queue.size() > 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d beats and %0d decisions still pending after %0d cycles", what, beat_queue.size(),
                       expect_queue.size(), limit));
        flush_stream();
        return;
      end
    end
  endtask

  task automatic wait_beats_taken(input string what, input int limit = 100000);
    int cycles;
    cycles = 0;
    while (beat_queue.size() > 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d beats not taken after %0d cycles", what, beat_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic check_skips(input string what);
    logic [31:0] skips;
    repeat (10) @(posedge core_clk);
    reg_read(SKIPS_ADDRESS, skips);
    if (longint'(skips) != skips_expected)
      fail($sformatf("%s: SKIPS reads %0d, expected %0d", what, skips, skips_expected));
    else
      $display("check %s: SKIPS %0d", what, skips);
  endtask

  // busy bits of the frames whose header was taken and whose decision has not left, where a
  // frame of a disabled code counts only in bit 8
  function automatic logic [31:0] busy_expected();
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < frames_in_flight && i < expect_code.size(); i++) begin
      status[8] = 1'b1;
      if (!expect_queue[i][89])
        status[expect_code[i]] = 1'b1;
    end
    return status;
  endfunction

  // the stream and the decisions must stand still over the read
  task automatic check_status(input string what);
    logic [31:0] status;
    logic [31:0] expected;
    repeat (10) @(posedge core_clk);
    expected = busy_expected();
    reg_read(STATUS_ADDRESS, status);
    if (busy_expected() !== expected)
      fail($sformatf("%s: frames moved during the STATUS read", what));
    else if (status !== expected)
      fail($sformatf("%s: STATUS reads 0x%h, expected 0x%h", what, status, expected));
  endtask

  // waits for the events of the decisions so far to reach IRQ_STATUS
  task automatic check_irq(input logic [3:0] enable, input string what);
    logic [31:0] status;
    repeat (20) @(posedge fabric_clk);
    reg_read(IRQ_STATUS_ADDRESS, status);
    if (status !== {28'd0, events_seen})
      fail($sformatf("%s: IRQ_STATUS 0x%h, expected 0x%h", what, status, events_seen));
    @(posedge fabric_clk);
    if (irq !== |(events_seen & enable))
      fail($sformatf("%s: irq %b with IRQ_STATUS 0x%h and IRQ_ENABLE 0x%h", what, irq, events_seen, enable));
  endtask

  task automatic clear_irq(input logic [3:0] bits);
    reg_write(IRQ_STATUS_ADDRESS, ($urandom & 32'hFFFF_FFF0) | {28'd0, bits});
    events_seen &= ~bits;
  endtask

  // resets

  task automatic core_reset_pulse(input int length_ps);
    core_rst_n = 1'b0;
    flush_stream();
    skips_expected = 0;
    for (int c = 0; c < 8; c++)
      code_cfg[c] = '0;
    #(length_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  // asserted and released in step with fabric_clk, low at the given number of rising edges
  task automatic fabric_reset_pulse(input int edges);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    repeat (edges) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
  endtask

  // outputs while fabric_rst_n is low, from the second edge on
  bit fabric_reset_seen = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      if (fabric_checks && fabric_reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b irq %b while fabric_rst_n is low", ahb_hreadyout, ahb_hresp, irq));
      fabric_reset_seen = 1'b1;
    end else begin
      fabric_reset_seen = 1'b0;
    end
  end


  // helpers of the runs

  function automatic int free_code();
    for (int c = 7; c >= 0; c--) begin
      bit named;
      named = 1'b0;
      for (int f = 0; f < case_frames; f++)
        if (frame_code(f) == c)
          named = 1'b1;
      if (!case_cfg[c][0] && !named)
        return c;
    end
    return -1;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [255:0] random256();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // first frame of the case whose expected status matches
  function automatic int find_frame(input logic [3:0] mask, input logic [3:0] value, input int code = -1);
    for (int f = 0; f < case_frames; f++)
      if ((case_expect[f][91:88] & mask) == value && (code < 0 || frame_code(f) == code))
        return f;
    return -1;
  endfunction

  function automatic bit decoded(input int frame);
    return case_expect[frame][90:88] == 3'b000;
  endfunction

  task automatic check_memories(input int count, input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      int c;
      int j;
      int w;
      logic [63:0] word;
      logic [255:0] pattern;
      c = random_range(0, 7);
      if (case_cfg[c][0] && cfg_valid(case_cfg[c])) begin
        j = random_range(0, code_length(case_cfg[c]) - 1);
        gen_read(128 * c + j, word);
        if (word !== case_gen[128 * c + j]) begin
          mismatches++;
          fail($sformatf("%s: generator word %0d reads %h, expected %h", what, 128 * c + j, word,
                         case_gen[128 * c + j]));
        end
      end
      w = random_range(0, case_words - 1);
      pat_read(w, pattern);
      if (pattern !== case_pat[w]) begin
        mismatches++;
        fail($sformatf("%s: pattern word %0d reads %h, expected %h", what, w, pattern, case_pat[w]));
      end
    end
    if (mismatches == 0)
      $display("check %s: memory words read back", what);
  endtask

  task automatic run_case(input string what);
    int errors_before;
    errors_before = errors;
    send_case();
    wait_decisions(what);
    check_skips(what);
    if (errors == errors_before)
      $display("check %s: %0d decisions match", what, case_frames);
  endtask

  // workload

  task automatic run_workload();
    logic [31:0] id;
    int  last;
    int  first;
    int  span;
    real cycles;
    reg_read(ID_ADDRESS, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h574500 || lanes == 0)
      fail($sformatf("ID reads 0x%h", id));
    load_case("workload");
    if (case_frames == 0)
      return;
    program_case();
    ready_mode = READY_HIGH;
    gap_percent = 0;
    decision_cycle = {};
    run_case("workload");
    wait_status_idle("workload");

    // whole multiples of LANES frames, ending at the last decision
    last = decision_cycle.size() - 1;
    span = lanes > 0 ? ((last - 4) / lanes) * lanes : 0;
    if (span <= 0) begin
      fail($sformatf("%0d decisions are too few to measure %0d lanes", last + 1, lanes));
      return;
    end
    first = last - span;
    cycles = real'(decision_cycle[last] - decision_cycle[first]) / real'(span);
    $display("check workload: decisions %0d to %0d over %0d core cycles", first, last,
             decision_cycle[last] - decision_cycle[first]);
    $display("FIGURE cycles_per_frame %0.2f", cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // random

  bit   traffic_done = 1'b0;
  bit   reader_done = 1'b0;
  logic [3:0] irq_enable = '0;

  task automatic random_reads();
    logic [31:0] data;
    logic [31:0] skips_before;
    logic [63:0] word;
    int reads;
    reads = 0;
    skips_before = 0;
    while (!traffic_done) begin
      int c;
      int w;
      int part;
      case (random_range(0, 7))
        0: begin
          reg_read(ID_ADDRESS, data);
          if (data[31:8] !== 24'h574500)
            fail($sformatf("ID reads 0x%h during traffic", data));
        end
        1: begin
          reg_read(STATUS_ADDRESS, data);
          if (data[31:9] !== 0 || (|data[7:0] && !data[8]))
            fail($sformatf("STATUS reads 0x%h during traffic", data));
        end
        2: begin
          reg_read(SKIPS_ADDRESS, data);
          if (data < skips_before || longint'(data) > longint'(case_count[3]))
            fail($sformatf("SKIPS reads %0d during traffic, %0d before, at most %0d", data, skips_before,
                           case_count[3]));
          skips_before = data;
        end
        3: begin
          c = random_range(0, 7);
          reg_read(cfg_address(c), data);
          if (data !== code_cfg[c])
            fail($sformatf("CODE_CFG %0d reads 0x%h, expected 0x%h", c, data, code_cfg[c]));
        end
        4: begin
          reg_read(IRQ_ENABLE_ADDRESS, data);
          if (data !== {28'd0, irq_enable})
            fail($sformatf("IRQ_ENABLE reads 0x%h, expected 0x%h", data, irq_enable));
          reg_read(IRQ_STATUS_ADDRESS, data);
          if (data[31:4] !== 0 || (data[3:0] & ~events_seen) != 0)
            fail($sformatf("IRQ_STATUS reads 0x%h with events 0x%h", data, events_seen));
        end
        5: begin
          c = random_range(0, 7);
          if (case_cfg[c][0] && cfg_valid(case_cfg[c])) begin
            w = 128 * c + random_range(0, code_length(case_cfg[c]) - 1);
            gen_read(w, word);
            if (word !== case_gen[w])
              fail($sformatf("generator word %0d reads %h during traffic, expected %h", w, word, case_gen[w]));
          end
        end
        default: begin
          w = random_range(0, case_words - 1);
          part = random_range(0, 7);
          reg_read(pat_address(w) + 16'(4 * part), data);
          if (data !== case_pat[w][32 * part +: 32])
            fail($sformatf("pattern word %0d part %0d reads %h during traffic, expected %h", w, part, data,
                           case_pat[w][32 * part +: 32]));
        end
      endcase
      reads++;
      repeat (random_range(0, 12)) @(posedge fabric_clk);
    end
    $display("check reads during traffic: %0d reads", reads);
    reader_done = 1'b1;
  endtask

  task automatic traffic_with_reads(input string what);
    traffic_done = 1'b0;
    reader_done = 1'b0;
    fork
      random_reads();
    join_none
    send_case();
    wait_decisions(what);
    traffic_done = 1'b1;
    wait (reader_done);
    check_skips(what);
  endtask

  task automatic run_random();
    load_case(seed % 2 == 0 ? "random2" : "random1");
    if (case_frames == 0)
      return;
    ahb_random_sideband = 1'b1;
    program_case();
    irq_enable = 4'($urandom);
    reg_write(IRQ_ENABLE_ADDRESS, {28'($urandom), irq_enable});
    clear_irq(4'hF);
    gap_percent = random_range(10, 50);
    ready_mode = READY_RANDOM;
    ready_percent = random_range(30, 90);
    $display("random: llr gaps %0d%%, dec_ready high %0d%%, IRQ_ENABLE 0x%h", gap_percent, ready_percent,
             irq_enable);
    traffic_with_reads(case_name);
    check_irq(irq_enable, "random");
    wait_status_idle("random");
  endtask

  // review

  task automatic run_review();
    string names[5];
    names = '{"dependent", "feedback", "positions", "order0", "order0_plain"};
    foreach (names[i]) begin
      disable_codes();
      load_case(names[i]);
      if (case_frames == 0)
        continue;
      program_case();
      gap_percent = i == 1 ? 0 : 10;
      ready_mode = READY_HIGH;
      run_case(names[i]);
    end
  endtask

  // malformed

  task automatic run_malformed();
    int errors_before;
    int enabled;
    int disabled;
    int rank;
    int skipped;
    load_case("malformed");
    if (case_frames == 0)
      return;
    program_case();
    irq_enable = 4'hF;
    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_000F, "IRQ_ENABLE");
    clear_irq(4'hF);
    check_irq(irq_enable, "no events");
    ready_mode = READY_HIGH;
    gap_percent = 0;
    run_case("malformed");
    check_irq(irq_enable, "malformed case");

    // write one to clear, one bit at a time
    reg_write(IRQ_STATUS_ADDRESS, 32'hFFFF_FFF0);
    check_irq(irq_enable, "IRQ_STATUS after a write of zeros");
    for (int b = 0; b < 4; b++) begin
      clear_irq(4'(1 << b));
      check_irq(irq_enable, $sformatf("IRQ_STATUS after clearing bit %0d", b));
    end

    enabled = -1;
    disabled = -1;
    for (int c = 0; c < 8; c++)
      if (code_cfg[c][0])
        enabled = c;
      else
        disabled = c;
    rank = find_frame(RANK_DEFICIENT, RANK_DEFICIENT);
    skipped = find_frame(4'b1111, SKIPPED);
    if (enabled < 0 || disabled < 0 || rank < 0 || skipped < 0) begin
      fail($sformatf("case malformed lacks an enabled code, a disabled code, a rank-deficient or a skipped frame"));
      return;
    end

    // events one core cycle apart
    ready_mode = READY_LOW;
    send_frame(rank);
    send_header_only(8'hA1, enabled);
    send_header_only(8'hA2, disabled);
    wait_beats_taken("rank-deficient frame and two header beats");
    repeat (3000) @(posedge core_clk);
    ready_mode = READY_HIGH;
    wait_decisions("rank-deficient frame and two header beats");
    if (events_seen !== 4'b0111)
      fail($sformatf("bench: events 0x%h after a rank-deficient and two malformed frames", events_seen));
    check_irq(irq_enable, "back-to-back events, rank deficient then framing");
    clear_irq(4'hF);

    send_header_only(8'hB1, disabled);
    send_header_only(8'hB2, enabled);
    wait_decisions("two header beats");
    check_irq(irq_enable, "back-to-back header beats");
    clear_irq(4'hF);

    ready_mode = READY_LOW;
    send_frame(skipped);
    send_header_only(8'hC1, enabled);
    wait_beats_taken("skipped-entry frame and a header beat");
    repeat (3000) @(posedge core_clk);
    ready_mode = READY_HIGH;
    wait_decisions("skipped-entry frame and a header beat");
    check_irq(irq_enable, "back-to-back events, skipped entries then framing");
    clear_irq(4'hF);

    // enable mask
    irq_enable = 4'b0100;
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_0004);
    send_header_only(8'hD1, enabled);
    wait_decisions("header beat with a masked event");
    check_irq(irq_enable, "masked events");
    irq_enable = 4'b0010;
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_0002);
    check_irq(irq_enable, "enabled framing event");

    // fabric reset with events pending clears the interrupt registers and leaves the core's
    errors_before = errors;
    fabric_reset_pulse(2);
    events_seen = '0;
    irq_enable = '0;
    if (irq !== 1'b0)
      fail("irq high after fabric reset");
    reg_expect(IRQ_STATUS_ADDRESS, 0, "IRQ_STATUS after fabric reset");
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after fabric reset");
    for (int c = 0; c < 8; c++)
      reg_expect(cfg_address(c), code_cfg[c], $sformatf("CODE_CFG %0d after fabric reset", c));
    check_skips("malformed after fabric reset");

    irq_enable = 4'b0011;
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_0003);
    send_header_only(8'hE1, disabled);
    wait_decisions("header beat after fabric reset");
    check_irq(irq_enable, "event after fabric reset");
    if (errors == errors_before)
      $display("check fabric reset with events pending: IRQ_STATUS and IRQ_ENABLE cleared, CODE_CFG and SKIPS kept");
    clear_irq(4'hF);
    check_irq(irq_enable, "cleared events");
    check_skips("malformed with extra frames");
  endtask

  // AHB protocol

  task automatic expect_reply(input ahb_reply_t reply, input bit error, input string what);
    if (reply.abandoned || reply.error !== error)
      fail($sformatf("%s: %s, expected %s", what, response_name(reply), error ? "ERROR" : "OKAY"));
  endtask

  task automatic run_ahb();
    logic [31:0]  data;
    logic [63:0]  word;
    logic [63:0]  gen_words [0:15];
    logic [255:0] pattern;
    logic [255:0] pat_words [0:3];
    logic [31:0]  staging [0:7];
    ahb_op_t      ops[$];
    ahb_reply_t   replies[$];
    ahb_reply_t   reply;
    logic [15:0]  unmapped[$];
    int           errors_before;
    int           code;
    int           read_waits;
    int           write_waits;

    // reset values
    errors_before = errors;
    reg_read(ID_ADDRESS, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h574500 || lanes == 0)
      fail($sformatf("ID reads 0x%h", data));
    reg_expect(STATUS_ADDRESS, 0, "STATUS at reset");
    reg_expect(SKIPS_ADDRESS, 0, "SKIPS at reset");
    reg_expect(IRQ_STATUS_ADDRESS, 0, "IRQ_STATUS at reset");
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE at reset");
    for (int c = 0; c < 8; c++)
      reg_expect(cfg_address(c), 0, $sformatf("CODE_CFG %0d at reset", c));
    if (irq !== 1'b0)
      fail("irq high after reset");
    if (errors == errors_before)
      $display("check reset values: ID 0x%h, other registers 0", data);

    // register fields
    errors_before = errors;
    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_000F, "IRQ_ENABLE written with ones");
    reg_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFF0);
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_0000, "IRQ_ENABLE written with reserved ones");
    reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_0005);
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_0005, "IRQ_ENABLE");
    code = 3;
    write_cfg(code, 32'hFFFF_C0FE);
    reg_expect(cfg_address(code), 32'h0000_4002, "CODE_CFG written with reserved ones");
    write_cfg(code, 32'h0000_0002, 1'b1);
    write_cfg(code, 32'h0000_4102, 1'b1);
    write_cfg(code, 32'h0000_3F02, 1'b1);
    write_cfg(code, 32'h0000_7F00, 1'b1);
    write_cfg(code, 32'h0000_4100, 1'b1);
    reg_expect(cfg_address(code), 32'h0000_4002, "CODE_CFG after invalid writes");
    write_cfg(code, 32'h0000_4000);
    write_cfg(code, 32'h0000_0100);
    write_cfg(code, 32'h0000_4002);
    write_cfg(code, 32'h0000_4003);
    write_cfg(code, 32'h0000_2003, 1'b1);
    write_cfg(code, 32'h0000_4001, 1'b1);
    write_cfg(code, 32'h0000_4002);
    reg_expect(cfg_address(code), 32'h0000_4002, "CODE_CFG after enable changes");
    reg_write(SKIPS_ADDRESS, 32'h1234_5678);
    reg_expect(SKIPS_ADDRESS, 0, "SKIPS after a write");

    // read-only registers
    ahb_single(op_make(1'b1, ID_ADDRESS, 32'h0000_0000), reply);
    expect_reply(reply, 1'b0, "write to ID");
    reg_read(ID_ADDRESS, data);
    if (data[31:8] !== 24'h574500 || int'(data[7:0]) != lanes)
      fail($sformatf("ID reads 0x%h after a write", data));
    ahb_single(op_make(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF), reply);
    expect_reply(reply, 1'b0, "write to STATUS");
    reg_expect(STATUS_ADDRESS, 0, "STATUS after a write");
    if (errors == errors_before)
      $display("check register fields: IRQ_ENABLE, CODE_CFG limits and enable rule, SKIPS clear, read-only registers");

    // IDLE, BUSY and unselected transfers
    errors_before = errors;
    ops = {};
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000A, 3'd2, IDLE));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000A, 3'd2, BUSY));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000A, 3'd0, IDLE));
    ops.push_back(op_make(1'b1, 16'h0001, 32'h0000_000A, 3'd3, BUSY));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000A, 3'd2, NONSEQ, 1'b0));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000A, 3'd2, SEQ, 1'b0));
    ahb_run(ops, replies);
    foreach (replies[i])
      if (ops[i].select && (replies[i].abandoned || replies[i].error || replies[i].waits != 0))
        fail($sformatf("IDLE or BUSY transfer %0d: %s after %0d wait states", i, response_name(replies[i]),
                       replies[i].waits));
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_0005, "IRQ_ENABLE after IDLE, BUSY and unselected writes");
    if (errors == errors_before)
      $display("check IDLE and BUSY: zero-wait OKAY, nothing written");

    // wrong sizes, unaligned and unmapped addresses
    errors_before = errors;
    gen_write(128 * code, 64'h0123_4567_89AB_CDEF);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_write(IRQ_ENABLE_ADDRESS, 32'h0000_000A, 1'b1, 3'(size));
      reg_read(ID_ADDRESS, data, 1'b1, 3'(size));
      reg_read(pat_address(3) + 16'd4, data, 1'b1, 3'(size));
      reg_write(gen_address(128 * code), 32'hDEAD_0000 + size, 1'b1, 3'(size));
      reg_write(gen_address(128 * code) + 16'd4, 32'hBEEF_0000 + size, 1'b1, 3'(size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(IRQ_ENABLE_ADDRESS + 16'(offset), 32'h0000_000A, 1'b1);
      reg_read(STATUS_ADDRESS + 16'(offset), data, 1'b1);
      reg_write(gen_address(128 * code) + 16'(offset), 32'hDEAD_1111, 1'b1);
      reg_write(gen_address(128 * code) + 16'(4 + offset), 32'hBEEF_1111, 1'b1);
      reg_read(pat_address(7) + 16'(offset), data, 1'b1);
    end
    unmapped = '{16'h2000, 16'h2FFC, 16'h3FFC, 16'h800C, 16'h8018, 16'h801C, 16'h8040, 16'h8044, 16'h80FC, 16'h8100,
                 16'h9000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      reg_read(unmapped[i], data, 1'b1);
    end
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_0005, "IRQ_ENABLE after ERROR writes");
    gen_read(128 * code, word);
    if (word !== 64'h0123_4567_89AB_CDEF)
      fail($sformatf("generator word %0d reads %h after ERROR writes", 128 * code, word));
    if (errors == errors_before)
      $display("check ERROR responses: sizes, unaligned and unmapped addresses, nothing written");

    // HREADY low from another slave: the address phases seen meanwhile must not be taken
    errors_before = errors;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    other_ready = 1'b0;
    drive_address(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0, 3'd0));
    ahb_hwdata = 32'h0000_000A;
    repeat (4) begin
      @(posedge fabric_clk);
      if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
        fail($sformatf("hresp %b hreadyout %b for a transfer offered with HREADY low", ahb_hresp, ahb_hreadyout));
    end
    #(DRIVE_DELAY);
    drive_address(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0));
    repeat (4) begin
      @(posedge fabric_clk);
      if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
        fail($sformatf("hresp %b hreadyout %b for a transfer offered with HREADY low", ahb_hresp, ahb_hreadyout));
    end
    #(DRIVE_DELAY);
    drive_address(op_make(1'b0, STATUS_ADDRESS, 32'h0));
    repeat (3) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    drive_idle();
    other_ready = 1'b1;
    repeat (4) begin
      @(posedge fabric_clk);
      if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
        fail($sformatf("hresp %b hreadyout %b after transfers offered with HREADY low", ahb_hresp, ahb_hreadyout));
    end
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_0005, "IRQ_ENABLE after writes offered with HREADY low");

    // a transfer held over HREADY low is taken once when it rises
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    other_ready = 1'b0;
    drive_address(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0));
    repeat (3) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    other_ready = 1'b1;
    ops = {};
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0006));
    ahb_run(ops, replies, 1'b1);
    expect_reply(replies[0], 1'b0, "write held over HREADY low");
    reg_expect(IRQ_ENABLE_ADDRESS, 32'h0000_0006, "IRQ_ENABLE written after HREADY low");
    if (errors == errors_before)
      $display("check HREADY low from another slave: no transfer taken");

    // back to back, with wait states while crossing
    errors_before = errors;
    ops = {};
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0003));
    ops.push_back(op_make(1'b0, IRQ_ENABLE_ADDRESS, $urandom));
    ops.push_back(op_make(1'b0, ID_ADDRESS, $urandom));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000F, 3'd0));
    ops.push_back(op_make(1'b0, STATUS_ADDRESS, $urandom));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_000C));
    ops.push_back(op_make(1'b0, IRQ_ENABLE_ADDRESS, $urandom));
    ops.push_back(op_make(1'b0, 16'h8018, $urandom));
    ops.push_back(op_make(1'b0, cfg_address(code), $urandom));
    ops.push_back(op_make(1'b1, gen_address(128 * code + 1), 32'h1111_2222));
    ops.push_back(op_make(1'b1, gen_address(128 * code + 1) + 16'd4, 32'h3333_4444));
    ops.push_back(op_make(1'b0, gen_address(128 * code + 1), $urandom));
    ops.push_back(op_make(1'b0, gen_address(128 * code + 1) + 16'd4, $urandom));
    ops.push_back(op_make(1'b0, SKIPS_ADDRESS, $urandom));
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0005));
    ahb_run(ops, replies);
    expect_reply(replies[0], 1'b0, "back to back: write IRQ_ENABLE");
    expect_reply(replies[1], 1'b0, "back to back: read IRQ_ENABLE");
    if (replies[1].rdata !== 32'h3)
      fail($sformatf("back to back: IRQ_ENABLE reads 0x%h, expected 0x3", replies[1].rdata));
    if (replies[2].rdata[31:8] !== 24'h574500)
      fail($sformatf("back to back: ID reads 0x%h", replies[2].rdata));
    expect_reply(replies[3], 1'b1, "back to back: byte write");
    expect_reply(replies[4], 1'b0, "back to back: read STATUS");
    if (replies[4].rdata !== 0)
      fail($sformatf("back to back: STATUS reads 0x%h", replies[4].rdata));
    expect_reply(replies[5], 1'b0, "back to back: write IRQ_ENABLE");
    if (replies[6].rdata !== 32'hC)
      fail($sformatf("back to back: IRQ_ENABLE reads 0x%h, expected 0xC", replies[6].rdata));
    expect_reply(replies[7], 1'b1, "back to back: unmapped read");
    if (replies[8].rdata !== 32'h4002)
      fail($sformatf("back to back: CODE_CFG reads 0x%h", replies[8].rdata));
    expect_reply(replies[9], 1'b0, "back to back: generator part 0");
    expect_reply(replies[10], 1'b0, "back to back: generator part 1");
    if ({replies[12].rdata, replies[11].rdata} !== 64'h3333_4444_1111_2222)
      fail($sformatf("back to back: generator word reads %h", {replies[12].rdata, replies[11].rdata}));
    if (replies[10].waits == 0 || replies[11].waits == 0 || replies[4].waits == 0)
      fail("back to back: a crossing access without wait states");
    for (int i = 0; i < 15; i++)
      if (i != 3 && i != 7 && replies[i].error)
        fail($sformatf("back to back: transfer %0d to 0x%h gets ERROR", i, ops[i].address));
    read_waits = replies[11].waits;
    write_waits = replies[10].waits;
    if (errors == errors_before)
      $display("check back-to-back transfers: memory read %0d and last-part write %0d wait states", read_waits,
               write_waits);

    // memory write rules
    errors_before = errors;
    write_cfg(code, 32'h0000_4003);
    gen_write(128 * code + 2, 64'hAAAA_5555_AAAA_5555, 1'b1);
    gen_write(128 * code + 2, 64'h0, 1'b1);
    pattern = random256();
    pat_words[0] = pattern;
    pat_write_block(9, {pattern}, 1'b1);
    write_cfg(code, 32'h0000_4002);
    gen_write(128 * code + 2, 64'h5555_AAAA_5555_AAAA);
    gen_read(128 * code + 2, word);
    if (word !== 64'h5555_AAAA_5555_AAAA)
      fail($sformatf("generator word reads %h after the disabled write", word));
    write_cfg(5, 32'h0000_2001);
    gen_write(128 * code + 3, 64'h1, 1'b0);
    pat_write_block(9, {pattern}, 1'b1);
    write_cfg(5, 32'h0000_2000);
    pat_write_block(9, {pattern});
    pat_read(9, pattern);
    if (pattern !== pat_words[0])
      fail($sformatf("pattern word 9 reads %h, expected %h", pattern, pat_words[0]));
    if (errors == errors_before)
      $display("check memory write rules: ERROR while enabled, OKAY while disabled");

    // staging register, one for both memories
    errors_before = errors;
    for (int part = 0; part < 8; part++)
      staging[part] = $urandom;
    reg_write(gen_address(20), staging[0]);
    reg_write(gen_address(20) + 16'd4, staging[1]);
    reg_write(gen_address(21) + 16'd4, 32'hCAFE_F00D);
    reg_write(gen_address(22), 32'h0BAD_0BAD, 1'b1, 3'd1);
    reg_write(gen_address(22) + 16'd4, 32'h0000_0022);
    gen_read(20, word);
    if (word !== {staging[1], staging[0]})
      fail($sformatf("generator word 20 reads %h, expected %h", word, {staging[1], staging[0]}));
    gen_read(21, word);
    if (word !== {32'hCAFE_F00D, staging[0]})
      fail($sformatf("generator word 21 reads %h, expected %h", word, {32'hCAFE_F00D, staging[0]}));
    gen_read(22, word);
    if (word !== {32'h0000_0022, staging[0]})
      fail($sformatf("generator word 22 reads %h after an ERROR part, expected %h", word, {32'h0000_0022, staging[0]}));
    for (int part = 0; part < 8; part++)
      reg_write(pat_address(12) + 16'(4 * part), staging[part]);
    reg_write(pat_address(13) + 16'd28, 32'h7777_7777);
    reg_write(gen_address(23) + 16'd4, 32'h2323_2323);
    reg_write(pat_address(14), 32'h4444_4444);
    pat_read(12, pattern);
    if (pattern !== {staging[7], staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]})
      fail($sformatf("pattern word 12 reads %h", pattern));
    pat_read(13, pattern);
    if (pattern !== {32'h7777_7777, staging[6], staging[5], staging[4], staging[3], staging[2], staging[1], staging[0]})
      fail($sformatf("pattern word 13 reads %h, expected the staged parts 0 to 6", pattern));
    gen_read(23, word);
    if (word !== {32'h2323_2323, staging[0]})
      fail($sformatf("generator word 23 reads %h, expected part 0 staged by the pattern write", word));
    pat_read(12, pattern);
    if (pattern[31:0] !== staging[0])
      fail($sformatf("pattern word 12 part 0 reads %h, the staging register and not the memory", pattern[31:0]));
    if (errors == errors_before)
      $display("check staging register: shared, kept across writes, reads from the memory");

    // read-back of both memories, both ends of each
    errors_before = errors;
    for (int i = 0; i < 16; i++)
      gen_words[i] = random64();
    for (int i = 0; i < 4; i++)
      pat_words[i] = random256();
    for (int i = 0; i < 16; i++)
      gen_write(i < 8 ? i : 1016 + i - 8, gen_words[i]);
    pat_write_block(0, {pat_words[0]});
    pat_write_block(1, {pat_words[1]});
    pat_write_block(510, {pat_words[2]});
    pat_write_block(511, {pat_words[3]});
    for (int i = 0; i < 16; i++) begin
      gen_read(i < 8 ? i : 1016 + i - 8, word);
      if (word !== gen_words[i])
        fail($sformatf("generator word %0d reads %h, expected %h", i < 8 ? i : 1016 + i - 8, word, gen_words[i]));
    end
    for (int i = 0; i < 4; i++) begin
      pat_read(i < 2 ? i : 508 + i, pattern);
      if (pattern !== pat_words[i])
        fail($sformatf("pattern word %0d reads %h, expected %h", i < 2 ? i : 508 + i, pattern, pat_words[i]));
    end
    if (errors == errors_before)
      $display("check memory read-back: generator words 0 to 7 and 1016 to 1023, pattern words 0, 1, 510, 511");
  endtask

  // back-pressure

  task automatic run_backpressure();
    int  errors_before;
    int  sent;
    longint stall_start;
    load_case("random2");
    if (case_frames == 0)
      return;
    program_case();
    gap_percent = 0;

    ready_mode = READY_TOGGLE;
    run_case("dec_ready toggling");

    ready_mode = READY_RANDOM;
    ready_percent = 25;
    gap_percent = 20;
    run_case("dec_ready random");

    // held low until the stream stops
    errors_before = errors;
    ready_mode = READY_LOW;
    gap_percent = 0;
    sent = 0;
    last_beat_cycle = core_cycle;
    while (sent < 4 * case_frames) begin
      send_case();
      sent += case_frames;
      while (beat_queue.size() > 0 && core_cycle - last_beat_cycle < 4000)
        @(posedge core_clk);
      if (beat_queue.size() > 0)
        break;
    end
    if (beat_queue.size() == 0) begin
      fail($sformatf("llr_ready never stops with dec_ready low over %0d frames", sent));
    end else begin
      if (beats_taken != boundary_beats)
        fail($sformatf("stream stopped %0d beats into a frame", beats_taken - boundary_beats));
      if (dec_valid !== 1'b1)
        fail("stream stopped with no decision held");
      $display("check stream stop: stopped at a frame boundary with %0d frames taken", sent - frame_ends.size());
      stall_start = core_cycle;
      while (core_cycle - stall_start < 10000) begin
        @(posedge core_clk);
        if (beats_taken != boundary_beats)
          fail("stream moved into a frame while stopped");
      end
    end
    ready_mode = READY_HIGH;
    wait_decisions("after dec_ready held low");
    check_skips("after dec_ready held low");
    if (errors == errors_before)
      $display("check dec_ready held low: %0d decisions, in order, held stable", sent);

    // every code, odd dimensions, junk rows and rank-deficient frames among decoded ones
    disable_codes();
    load_case("mixed");
    if (case_frames == 0)
      return;
    program_case();
    gap_percent = 0;
    run_busy_bits();

    // the whole case behind a held decision, released once the stream stops
    errors_before = errors;
    ready_mode = READY_LOW;
    last_beat_cycle = core_cycle;
    send_case();
    while (beat_queue.size() > 0 && core_cycle - last_beat_cycle < 4000)
      @(posedge core_clk);
    check_status("mixed case behind a held decision");
    sent = frames_in_flight;
    ready_mode = READY_HIGH;
    wait_decisions("mixed case behind a held decision");
    check_skips("mixed case behind a held decision");
    if (errors == errors_before)
      $display("check mixed case behind a held decision: %0d frames taken before the release", sent);
  endtask

  // STATUS busy bits of each code with a frame stopped after its header, then with its decision
  // held and the header of a frame of the next code taken
  task automatic run_busy_bits();
    int order[8];
    int errors_before;
    errors_before = errors;
    order = '{2, 3, 6, 7, 0, 1, 4, 5};
    ready_mode = READY_LOW;
    foreach (order[i]) begin
      int first;
      int second;
      int cycles;
      string what;
      first = find_frame(4'b0000, 4'b0000, order[i]);
      second = find_frame(4'b0000, 4'b0000, order[(i + 1) % 8]);
      if (first < 0 || second < 0) begin
        fail($sformatf("case %s lacks frames of codes %0d and %0d", case_name, order[i], order[(i + 1) % 8]));
        break;
      end
      what = $sformatf("code %0d", order[i]);
      send_frame_head(first, 2);
      wait_beats_taken(what);
      check_status({what, " stopped inside a frame"});
      send_frame_tail(first, 2);
      wait_beats_taken(what);
      cycles = 0;
      while (dec_valid !== 1'b1 && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (dec_valid !== 1'b1)
        fail($sformatf("%s: no decision after %0d cycles", what, cycles));
      check_status({what, " decision held"});
      send_frame_head(second, 1);
      wait_beats_taken(what);
      check_status($sformatf("%s decision held, header of code %0d taken", what, order[(i + 1) % 8]));
      send_frame_tail(second, 1);
      ready_mode = READY_HIGH;
      wait_decisions(what);
      ready_mode = READY_LOW;
      check_status({what, " after its decisions"});
    end
    ready_mode = READY_HIGH;
    if (errors == errors_before)
      $display("check STATUS busy bits of codes 0 to 7: inside a frame, with a decision held and behind it");
  endtask

  // core reset

  // llr_ready rises at the fifth core edge after release, so it is sampled just after each edge,
  // and no decision is left over
  localparam int READY_EDGE = 5;

  task automatic check_after_core_release();
    fork
      begin
        int rise;
        rise = 0;
        for (int i = 1; i <= 20; i++) begin
          @(posedge core_clk);
          #(DRIVE_DELAY);
          if (rise == 0 && llr_ready === 1'b1)
            rise = i;
          if (dec_valid !== 1'b0)
            fail($sformatf("dec_valid high after core edge %0d after core_rst_n release", i));
        end
        if (rise == READY_EDGE)
          $display("check core reset release: llr_ready rises at core edge %0d", rise);
        else if (rise == 0)
          fail("llr_ready still low 20 core edges after core_rst_n release");
        else
          fail($sformatf("llr_ready rises at core edge %0d after core_rst_n release, expected edge %0d", rise,
                         READY_EDGE));
      end
    join_none
  endtask

  // a release on a core_clk edge would race the reset synchronizer, so it is moved off the edge
  task automatic release_core_reset();
    if (now_ps() % (core_period_ps() / 2) == 0)
      #1ps;
    core_rst_n = 1'b1;
    check_after_core_release();
  endtask

  // asserted at a random point of a core cycle and released after length_ps at the earliest, with
  // probe reads of STATUS from the first (1) or second (2) fabric edge after the release
  task automatic core_reset_checked(input int length_ps, input bit accesses, input int probe = 0);
    longint start;
    logic [31:0] data;
    logic [31:0] staged;
    logic [31:0] upper;
    logic [63:0] word;
    int spare;
    #(random_range(20, core_period_ps() - 20) * 1ps);
    start = now_ps();
    core_rst_n = 1'b0;
    flush_stream();
    skips_expected = 0;
    for (int c = 0; c < 8; c++)
      code_cfg[c] = '0;
    spare = free_code() < 0 ? -1 : 128 * free_code() + 127;
    staged = $urandom;
    if (accesses) begin
      repeat (4) @(posedge fabric_clk);
      reg_read(STATUS_ADDRESS, data, 1'b1);
      reg_write(cfg_address(0), 32'h0000_2001, 1'b1);
      reg_read(gen_address(5), data, 1'b1);
      reg_read(pat_address(2) + 16'd28, data, 1'b1);
      reg_write(gen_address(1000) + 16'd4, 32'h1, 1'b1);
      reg_read(ID_ADDRESS, data);
      if (data[31:8] !== 24'h574500)
        fail($sformatf("ID reads 0x%h in core reset", data));
      reg_expect(IRQ_ENABLE_ADDRESS, {28'd0, irq_enable}, "IRQ_ENABLE in core reset");

      // parts other than the last only reach the staging register
      if (spare < 0)
        fail($sformatf("case %s has no free code for a staged write", case_name));
      else
        reg_write(gen_address(spare), staged);
      reg_write(pat_address(2) + 16'd12, $urandom);
    end
    if (now_ps() - start < length_ps)
      #((length_ps - (now_ps() - start)) * 1ps);

    // released inside a fabric cycle whose closing edge takes the first probe read
    @(posedge fabric_clk);
    if (probe != 0) begin
      ahb_op_t    ops[$];
      ahb_reply_t replies[$];
      string      outcomes;
      if (probe == 2)
        ops.push_back(op_make(1'b0, ID_ADDRESS, 32'h0));
      for (int i = 0; i < 3; i++)
        ops.push_back(op_make(1'b0, STATUS_ADDRESS, 32'h0));
      fork
        ahb_run(ops, replies, 1'b1);
        begin
          #(random_range(50, 2400) * 1ps);
          release_core_reset();
        end
      join
      outcomes = "";
      foreach (replies[i]) begin
        int  edge_number;
        bit  early;
        edge_number = int'((replies[i].taken_ps - replies[0].taken_ps + 1250) / 2500) + 1;
        early = ops[i].address == STATUS_ADDRESS && edge_number <= 2;
        if (replies[i].abandoned || replies[i].error !== early)
          fail($sformatf("read of 0x%h at fabric edge %0d after core reset: %s, expected %s", ops[i].address,
                         edge_number, response_name(replies[i]), early ? "ERROR" : "OKAY"));
        outcomes = {outcomes, $sformatf(" %0d:%s", edge_number, response_name(replies[i]))};
      end
      $display("check core reset release: reads at fabric edges after release:%s", outcomes);
    end else begin
      #(random_range(50, 2400) * 1ps);
      release_core_reset();
    end
    repeat (4) @(posedge fabric_clk);

    // the last part completes the word with the part staged in reset
    if (accesses && spare >= 0) begin
      upper = $urandom;
      reg_write(gen_address(spare) + 16'd4, upper);
      gen_read(spare, word);
      if (word !== {upper, staged})
        fail($sformatf("generator word %0d reads %h, expected %h with part 0 staged in core reset", spare, word,
                       {upper, staged}));
    end
  endtask

  task automatic check_core_cleared();
    int errors_before;
    errors_before = errors;
    for (int c = 0; c < 8; c++)
      reg_expect(cfg_address(c), 0, $sformatf("CODE_CFG %0d after core reset", c));
    reg_expect(SKIPS_ADDRESS, 0, "SKIPS after core reset");
    reg_expect(STATUS_ADDRESS, 0, "STATUS after core reset");
    reg_expect(IRQ_ENABLE_ADDRESS, {28'd0, irq_enable}, "IRQ_ENABLE after core reset");
    if (errors == errors_before)
      $display("check core reset: CODE_CFG, SKIPS and STATUS cleared, IRQ_ENABLE kept");
  endtask

  task automatic run_core_reset();
    int errors_before;
    load_case("positions");
    if (case_frames == 0)
      return;
    program_case();
    irq_enable = 4'b0101;
    reg_write(IRQ_ENABLE_ADDRESS, 32'h5);
    ready_mode = READY_HIGH;
    gap_percent = 0;

    // mid-frame
    errors_before = errors;
    send_case();
    repeat (random_range(100, 400)) @(posedge core_clk);
    for (int i = 0; i < 5000; i++) begin
      if (llr_valid === 1'b1 && beats_taken != boundary_beats && beat_queue.size() > 1)
        break;
      @(posedge core_clk);
    end
    core_reset_checked(random_range(10000, 30000), 1'b1, 1);
    check_core_cleared();
    check_memories(4, "memories after core reset");
    program_configs();
    if (errors == errors_before)
      $display("check core reset in mid-frame");

    // mid-decision, a decision held
    errors_before = errors;
    ready_mode = READY_LOW;
    send_case();
    while (dec_valid !== 1'b1)
      @(posedge core_clk);
    repeat (random_range(5, 50)) @(posedge core_clk);
    core_reset_checked(random_range(10000, 15000), 1'b0, 2);
    check_core_cleared();
    program_configs();
    ready_mode = READY_HIGH;
    if (errors == errors_before)
      $display("check core reset with a decision held");

    // mid-decode, frames taken and no decision yet
    errors_before = errors;
    send_frame(0);
    send_frame(1);
    send_frame(2);
    wait_beats_taken("frames before core reset");
    repeat (random_range(1, 30)) @(posedge core_clk);
    core_reset_checked(10000, 1'b0);
    program_configs();
    if (errors == errors_before)
      $display("check core reset in mid-decode");

    // traffic after the resets
    run_case("positions after core resets");
    check_memories(4, "memories after traffic");
  endtask

  // fabric reset

  task automatic run_fabric_reset();
    int  code;
    int  word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word_read;
    logic [63:0] next_word;
    logic [31:0] data;
    ahb_op_t     ops[$];
    ahb_reply_t  replies[$];
    ahb_reply_t  reply;
    int  errors_before;
    int  decisions_before;
    longint beats_before;

    load_case("random1");
    if (case_frames == 0)
      return;
    code = free_code();
    if (code < 0) begin
      fail("case random1 has no free code");
      return;
    end
    program_case();
    old_word = random64();
    gen_write(128 * code, old_word);
    gen_write(128 * code + 1, random64());
    irq_enable = 4'hF;
    reg_write(IRQ_ENABLE_ADDRESS, 32'hF);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    gap_percent = 10;
    send_case();
    send_case();

    // in a last-part write
    errors_before = errors;
    new_word = random64();
    next_word = random64();
    ops = {};
    ops.push_back(op_make(1'b1, gen_address(128 * code), new_word[31:0]));
    ops.push_back(op_make(1'b1, gen_address(128 * code) + 16'd4, new_word[63:32]));
    fork
      ahb_run(ops, replies);
      begin
        repeat (random_range(3, 5)) @(posedge fabric_clk);
        #(DRIVE_DELAY);
        fabric_rst_n = 1'b0;
        repeat (random_range(2, 4)) @(posedge fabric_clk);
        #(DRIVE_DELAY);
        fabric_rst_n = 1'b1;
      end
    join
    if (!replies[1].abandoned)
      $display("note: last-part write completed %s before fabric reset", response_name(replies[1]));
    irq_enable = '0;

    // a write at the first fabric edge after release
    ops = {};
    ops.push_back(op_make(1'b1, gen_address(128 * code + 1), next_word[31:0]));
    ops.push_back(op_make(1'b1, gen_address(128 * code + 1) + 16'd4, next_word[63:32]));
    ahb_run(ops, replies, 1'b1);
    expect_reply(replies[0], 1'b0, "generator part 0 at the first edge after fabric reset");
    expect_reply(replies[1], 1'b0, "generator part 1 after fabric reset");
    gen_read(128 * code + 1, word_read);
    if (word_read !== next_word)
      fail($sformatf("generator word written after fabric reset reads %h, expected %h", word_read, next_word));
    gen_read(128 * code, word_read);
    if (word_read !== old_word && word_read !== new_word)
      fail($sformatf("abandoned generator write left %h, neither %h nor %h", word_read, old_word, new_word));
    reg_expect(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after fabric reset");
    reg_read(IRQ_STATUS_ADDRESS, data);
    if ((data[3:0] & ~events_seen) != 0 || data[31:4] != 0)
      fail($sformatf("IRQ_STATUS 0x%h after fabric reset, events 0x%h", data, events_seen));
    if (errors == errors_before)
      $display("check fabric reset in a generator write: word %s, write at the first edge taken",
               word_read === new_word ? "written" : "not written");

    // in a pattern read, then a register write at the first edge after release
    errors_before = errors;
    ops = {};
    for (int part = 0; part < 8; part++)
      ops.push_back(op_make(1'b0, pat_address(1) + 16'(4 * part), 32'h0));
    fork
      ahb_run(ops, replies);
      fabric_reset_pulse(2);
    join
    ops = {};
    ops.push_back(op_make(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0009));
    ops.push_back(op_make(1'b0, IRQ_ENABLE_ADDRESS, 32'h0));
    ahb_run(ops, replies, 1'b1);
    expect_reply(replies[0], 1'b0, "IRQ_ENABLE write at the first edge after fabric reset");
    if (replies[1].rdata !== 32'h9)
      fail($sformatf("IRQ_ENABLE reads 0x%h after the write at the first edge", replies[1].rdata));
    irq_enable = 4'h9;
    if (errors == errors_before)
      $display("check fabric reset in a pattern read: register write at the first edge taken");

    // in a STATUS read, then a long reset while decoding goes on
    errors_before = errors;
    ops = {};
    ops.push_back(op_make(1'b0, STATUS_ADDRESS, 32'h0));
    fork
      ahb_run(ops, replies);
      fabric_reset_pulse(random_range(2, 3));
    join
    decisions_before = decisions;
    beats_before = beats_taken;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    for (int i = 0; i < 4000; i++) begin
      @(posedge fabric_clk);
      if (decisions > decisions_before && beats_taken > beats_before && i >= 100)
        break;
    end
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    if (decisions == decisions_before || beats_taken == beats_before)
      fail($sformatf("%0d decisions and %0d beats in 4000 fabric cycles of fabric reset", decisions - decisions_before,
                     beats_taken - beats_before));
    else
      $display("check fabric reset: %0d decisions and %0d beats while fabric_rst_n was low",
               decisions - decisions_before, beats_taken - beats_before);
    irq_enable = '0;

    wait_decisions("traffic over fabric resets");
    check_skips("traffic over fabric resets");
    check_memories(6, "memories after fabric resets");

    // events after the resets
    irq_enable = 4'hF;
    reg_write(IRQ_ENABLE_ADDRESS, 32'hF);
    clear_irq(4'hF);
    ready_mode = READY_HIGH;
    send_case(0, 3);
    wait_decisions("frames after fabric resets");
    check_irq(irq_enable, "events after fabric resets");
  endtask

  // minimum resets

  longint assert_ps = 0;

  // an assertion on a core_clk edge would race the reset synchronizer and the SRAM monitors'
  // edge count, so it is moved off the edge
  task automatic core_reset_assert();
    if (now_ps() % (core_period_ps() / 2) == 0)
      #1ps;
    core_rst_n = 1'b0;
    assert_ps = now_ps();
    flush_stream();
    skips_expected = 0;
    for (int c = 0; c < 8; c++)
      code_cfg[c] = '0;
  endtask

  // a generator word write with a reset asserted offset fabric edges after the edge that takes
  // its last part, returning the word as read back
  task automatic reset_in_write(input int kind, input int offset, input int word, input logic [63:0] old_word,
                                input logic [63:0] new_word, output logic [63:0] result, output string outcome);
    ahb_op_t    ops[$];
    ahb_reply_t replies[$];
    ops.push_back(op_make(1'b1, gen_address(word), new_word[31:0]));
    ops.push_back(op_make(1'b1, gen_address(word) + 16'd4, new_word[63:32]));
    assert_ps = 0;
    fork
      ahb_run(ops, replies);
      begin
        for (int i = 0; i < 100; i++) begin
          @(posedge fabric_clk);
          if (ahb_htrans === NONSEQ && ahb_haddr === gen_address(word) + 16'd4 && ahb_hready === 1'b1)
            break;
        end
        repeat (offset) @(posedge fabric_clk);
        case (kind)
          0: begin
            #(random_range(20, 2480) * 1ps);
            core_reset_assert();
            #10ns;
            release_core_reset();
          end
          1: begin
            #(DRIVE_DELAY);
            fabric_rst_n = 1'b0;
            repeat (2) @(posedge fabric_clk);
            #(DRIVE_DELAY);
            fabric_rst_n = 1'b1;
          end
          default: begin
            #(DRIVE_DELAY);
            fabric_rst_n = 1'b0;
            #(random_range(1, 500) * 1ps);
            core_reset_assert();
            fork
              begin
                #10ns;
                release_core_reset();
              end
              begin
                repeat (4) @(posedge fabric_clk);
                #(DRIVE_DELAY);
                fabric_rst_n = 1'b1;
              end
            join
          end
        endcase
      end
    join
    repeat (6) @(posedge fabric_clk);
    gen_read(word, result);
    if (replies[1].abandoned)
      outcome = "abandoned";
    else
      outcome = response_name(replies[1]);
    if (result !== old_word && result !== new_word)
      fail($sformatf("reset kind %0d offset %0d: generator word %0d reads %h, neither %h nor %h", kind, offset, word,
                     result, old_word, new_word));
    else if (!replies[1].abandoned && !replies[1].error && result !== new_word)
      fail($sformatf("reset kind %0d offset %0d: OKAY write of word %0d not made", kind, offset, word));
    else if (!replies[1].abandoned && replies[1].error && result === new_word && assert_ps == 0)
      fail($sformatf("reset kind %0d offset %0d: ERROR write of word %0d made", kind, offset, word));
    if (kind != 1 && !replies[1].abandoned && !replies[1].error && assert_ps != 0 && replies[1].done_ps > assert_ps)
      outcome = "OKAY after core reset";
  endtask

  task automatic run_reset_min();
    string       names[3];
    int          code;
    int          length;
    int          count;
    logic [63:0] known [0:15];
    logic [63:0] result;
    logic [63:0] new_word;
    logic [63:0] words[$];
    string       outcome;
    string       outcomes;
    ahb_op_t     ops[$];
    ahb_reply_t  replies[$];
    names = '{"core_rst_n 10 ns", "fabric_rst_n 2 cycles", "both 10 ns"};
    load_case("order0_plain");
    if (case_frames == 0)
      return;
    code = free_code();
    if (code < 0) begin
      fail("case order0_plain has no free code");
      return;
    end
    program_case();
    for (int j = 0; j < 16; j++) begin
      known[j] = random64();
      words.push_back(known[j]);
    end
    gen_write_block(128 * code, words);

    // cycles of one last-part write
    ops.push_back(op_make(1'b1, gen_address(128 * code), known[0][31:0]));
    ops.push_back(op_make(1'b1, gen_address(128 * code) + 16'd4, known[0][63:32]));
    ahb_run(ops, replies);
    length = replies[1].waits + 1;

    count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      int errors_before;
      errors_before = errors;
      outcomes = "";
      for (int offset = 0; offset <= length + 1; offset++) begin
        int j;
        j = count % 16;
        new_word = random64();
        reset_in_write(kind, offset, 128 * code + j, known[j], new_word, result, outcome);
        known[j] = result;
        if (result === new_word)
          outcome = {outcome, "/written"};
        outcomes = {outcomes, $sformatf(" %0d:%s", offset, outcome)};
        count++;
      end
      if (errors == errors_before)
        $display("check %s in each cycle of a %0d-cycle write:%s", names[kind], length, outcomes);
    end

    // the design works afterwards
    irq_enable = '0;
    program_configs();
    clear_skips();
    gap_percent = 0;
    ready_mode = READY_HIGH;
    run_case("order0_plain after minimum resets");
    for (int j = 0; j < 16; j++) begin
      gen_read(128 * code + j, result);
      if (result !== known[j])
        fail($sformatf("generator word %0d reads %h, expected %h", 128 * code + j, result, known[j]));
    end
    check_memories(4, "memories after minimum resets");
  endtask

  // reload

  function automatic int count_decoded(input int code);
    int count;
    count = 0;
    for (int f = 0; f < case_frames; f++)
      if (frame_code(f) == code && decoded(f))
        count++;
    return count;
  endfunction

  function automatic int nth_decoded(input int code, input int n);
    for (int f = 0; f < case_frames; f++)
      if (frame_code(f) == code && decoded(f)) begin
        if (n == 0)
          return f;
        n--;
      end
    return -1;
  endfunction

  task automatic run_reload();
    int          old_code;
    int          new_code;
    int          other;
    int          errors_before;
    logic [31:0] status;
    logic [31:0] wrong_cfg;
    logic [63:0] word;
    logic [63:0] words[$];
    logic [255:0] patterns[$];

    load_case("random1");
    if (case_frames == 0)
      return;
    program_case();
    old_code = -1;
    new_code = -1;
    for (int c = 0; c < 8; c++)
      if (case_cfg[c][0] && count_decoded(c) >= 2) begin
        if (old_code < 0)
          old_code = c;
        else if (new_code < 0 && case_cfg[c][14:0] != case_cfg[old_code][14:0])
          new_code = c;
      end
    if (old_code < 0 || new_code < 0) begin
      fail("case random1 lacks two codes of different settings with two decoded frames each");
      return;
    end
    other = -1;
    for (int c = 0; c < 8; c++)
      if (c != old_code && c != new_code && case_cfg[c][0] && count_decoded(c) >= 1)
        other = c;
    $display("reload: code %0d (0x%h) reloaded with the generator of code %0d (0x%h)", old_code,
             case_cfg[old_code], new_code, case_cfg[new_code]);

    // frames of the old generator wait behind dec_ready
    errors_before = errors;
    ready_mode = READY_LOW;
    gap_percent = 0;
    send_frame(nth_decoded(old_code, 0));
    send_frame(nth_decoded(old_code, 1));
    wait_beats_taken("frames of the code to reload");
    gen_write(128 * old_code, random64(), 1'b1);
    write_cfg(old_code, {code_cfg[old_code][31:1], 1'b0});
    reg_read(STATUS_ADDRESS, status);
    if (!status[old_code] || !status[8])
      fail($sformatf("STATUS reads 0x%h with frames of code %0d waiting", status, old_code));
    gen_write(128 * old_code + 1, random64(), 1'b1);
    wrong_cfg = case_cfg[new_code] & 32'hFFFF_FFFE;
    reg_write(cfg_address(old_code), wrong_cfg, 1'b1);
    reg_write(cfg_address(old_code), case_cfg[old_code] & 32'hFFFF_FFFE);
    patterns.push_back(case_pat[0]);
    pat_write_block(0, patterns, 1'b1);
    for (int j = 0; j < 2; j++) begin
      gen_read(128 * old_code + j, word);
      if (word !== case_gen[128 * old_code + j])
        fail($sformatf("generator word %0d reads %h after ERROR writes, expected %h", 128 * old_code + j, word,
                       case_gen[128 * old_code + j]));
    end
    send_frame(nth_decoded(old_code, 0), old_code, 1'b1, disabled_decision(nth_decoded(old_code, 0)));
    repeat (200) @(posedge core_clk);
    ready_mode = READY_HIGH;
    wait_decisions("frames decoded with the old generator");
    wait_status_idle("reloaded code");
    if (errors == errors_before)
      $display("check reload: frames taken before the disable decode with the old generator, writes get ERROR while busy");

    // new generator and settings
    errors_before = errors;
    for (int j = 0; j < code_length(case_cfg[new_code]); j++) begin
      words.push_back(case_gen[128 * new_code + j]);
      case_gen[128 * old_code + j] = case_gen[128 * new_code + j];
    end
    gen_write_block(128 * old_code, words);
    case_cfg[old_code] = case_cfg[new_code];
    write_cfg(old_code, case_cfg[new_code]);
    send_frame(nth_decoded(new_code, 0), old_code);
    send_frame(nth_decoded(new_code, 1), old_code);
    send_frame(nth_decoded(new_code, 0));
    wait_decisions("frames decoded with the new generator");
    check_skips("reload");
    if (errors == errors_before)
      $display("check reload: frames decode with the new generator of code %0d", old_code);

    // pattern table waits for every frame to leave
    errors_before = errors;
    ready_mode = READY_LOW;
    send_frame(nth_decoded(other >= 0 ? other : new_code, 0));
    wait_beats_taken("frame before the pattern reload");
    for (int c = 0; c < 8; c++)
      if (code_cfg[c][0])
        write_cfg(c, {code_cfg[c][31:1], 1'b0});
    reg_read(STATUS_ADDRESS, status);
    if (!status[8])
      fail($sformatf("STATUS reads 0x%h with a frame waiting", status));
    pat_write_block(0, patterns, 1'b1);
    ready_mode = READY_HIGH;
    wait_decisions("frame before the pattern reload");
    wait_status_idle("pattern reload");
    pat_write_block(0, patterns);
    program_configs();
    send_frame(nth_decoded(new_code, 1), old_code);
    send_frame(nth_decoded(new_code, 0));
    wait_decisions("frames after the pattern reload");
    check_skips("pattern reload");
    if (errors == errors_before)
      $display("check pattern reload: ERROR while a frame is busy, OKAY once idle");
  endtask

  // crossing

  task automatic run_crossing();
    int          code;
    int          steps;
    int          errors_before;
    int          period;
    logic [31:0] data;
    logic [31:0] skips_before;
    logic [63:0] word;
    logic [63:0] written;
    logic [255:0] pattern;
    logic [255:0] patterns[$];
    load_case("feedback");
    if (case_frames == 0)
      return;
    code = free_code();
    if (code < 0) begin
      fail("case feedback has no free code");
      return;
    end
    program_case();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 10;
    send_case();
    send_case();

    // memory and register access during traffic, fabric_clk stepped across one core period
    errors_before = errors;
    period = core_period_ps();
    steps = 24;
    skips_before = 0;
    for (int step = 0; step < steps; step++) begin
      int w;
      int part;
      @(posedge fabric_clk);
      align_fabric(step * period / steps);
      written = random64();
      gen_write(128 * code + step, written);
      gen_read(128 * code + step, word);
      if (word !== written)
        fail($sformatf("phase step %0d: generator word reads %h, expected %h", step, word, written));
      w = random_range(0, case_words - 1);
      part = random_range(0, 7);
      reg_read(pat_address(w) + 16'(4 * part), data);
      if (data !== case_pat[w][32 * part +: 32])
        fail($sformatf("phase step %0d: pattern word %0d part %0d reads %h", step, w, part, data));
      reg_read(STATUS_ADDRESS, data);
      if (data[31:9] !== 0 || (|data[7:0] && !data[8]))
        fail($sformatf("phase step %0d: STATUS reads 0x%h", step, data));
      reg_read(SKIPS_ADDRESS, data);
      if (data < skips_before || longint'(data) > 2 * longint'(case_count[3]))
        fail($sformatf("phase step %0d: SKIPS reads %0d after %0d", step, data, skips_before));
      skips_before = data;
    end
    if (errors == errors_before)
      $display("check crossing during traffic: %0d phase steps of %0d ps", steps, period / steps);
    wait_decisions("traffic during phase steps");
    check_skips("traffic during phase steps");

    // pattern and settings writes in every phase, codes disabled
    errors_before = errors;
    disable_codes();
    for (int step = 0; step < steps; step++) begin
      logic [31:0] cfg;
      @(posedge fabric_clk);
      align_fabric(step * period / steps);
      pattern = random256();
      patterns = {};
      patterns.push_back(pattern);
      pat_write_block(500 + step % 12, patterns);
      pat_read(500 + step % 12, patterns[0]);
      if (patterns[0] !== pattern)
        fail($sformatf("phase step %0d: pattern word reads %h, expected %h", step, patterns[0], pattern));
      cfg = {17'd0, 7'(random_range(1, 64)), 8'd0};
      write_cfg(code, cfg);
      reg_expect(cfg_address(code), cfg, $sformatf("phase step %0d: CODE_CFG", step));
    end
    if (errors == errors_before)
      $display("check crossing with codes disabled: pattern and CODE_CFG writes in %0d phase steps", steps);
    program_configs();
    ready_mode = READY_HIGH;
    gap_percent = 0;
    run_case("feedback after phase steps");
  endtask

  // main

  initial begin
    int  hash;
    real watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.952;
    hash = seed;
    for (int i = 0; i < test_name.len(); i++)
      hash = hash * 31 + int'(test_name[i]);
    void'($urandom(hash));
    fabric_offset_ps = random_range(1, 2499);
    while (fabric_offset_ps % core_period_ps() == core_period_ps() / 2 || fabric_offset_ps % core_period_ps() == 0)
      fabric_offset_ps++;
    $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns from %0d ps", test_name, seed, core_period,
             fabric_period, fabric_offset_ps);
    watchdog_us = test_name == "workload" ? 250.0 : 200.0;
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    for (int c = 0; c < 8; c++)
      code_cfg[c] = '0;
    clocks_on = 1'b1;
    startup();
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "review":       run_review();
      "malformed":    run_malformed();
      "ahb":          run_ahb();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_min":    run_reset_min();
      "reload":       run_reload();
      "crossing":     run_crossing();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (expect_queue.size() != 0)
      fail($sformatf("%0d decisions never came", expect_queue.size()));
    -> bench_end;
    #1ps;
    $display("test %s: %0d decisions, %0d errors", test_name, decisions, errors);
    finish_bench();
  end

  task automatic startup();
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b0;
    #0.2;
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_checks = 1'b1;
    repeat (5) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    #(random_range(0, 2000) * 1ps);
    release_core_reset();
    repeat (4) @(posedge fabric_clk);
    fabric_checks = 1'b1;
    for (int c = 0; c < 8; c++)
      code_cfg[c] = '0;
  endtask
endmodule
