module weevil_xcore (
  input  logic         clk,
  input  logic         rst,
  input  logic         fabric_rst_core,
  input  logic         scan_en,

  input  logic         xreq,
  input  logic         xreq_write,
  input  logic [13:0]  xreq_address,
  input  logic [255:0] xreq_wdata,
  output logic         xack,
  output logic         xack_error,
  output logic [31:0]  xack_rdata,

  output logic         event_req,
  output logic [3:0]   event_bits,
  input  logic         event_ack,

  output logic [7:0]   cfg_enable,
  output logic [7:0]   cfg_n128,
  output logic [55:0]  cfg_k,
  input  logic [7:0]   code_busy,
  input  logic         any_busy,

  output logic         gen_req,
  output logic         gen_write,
  output logic [9:0]   gen_address,
  output logic [63:0]  gen_wdata,
  input  logic         gen_ack,
  input  logic [63:0]  gen_rdata,

  output logic         pat_req,
  output logic         pat_write,
  output logic [8:0]   pat_address,
  output logic [255:0] pat_wdata,
  input  logic         pat_ack,
  input  logic [255:0] pat_rdata,

  input  logic         event_done,
  input  logic         event_error,
  input  logic         event_rank,
  input  logic         event_skip,
  input  logic [4:0]   skip_count
);

  // request handshake
  logic xreq_synced;
  logic decode;
  logic execute;
  logic busy;
  logic start;
  logic abandoned;

  weevil_sync #(
    .WIDTH (1)
  ) u_xreq_sync (
    .clk (clk),
    .d   (xreq),
    .q   (xreq_synced)
  );

  assign busy = decode | execute | gen_req | pat_req;
  assign start = xreq_synced & ~fabric_rst_core & ~busy & ~xack;

  // held request, taken once the synchronized request is seen
  logic         capture_clk;
  logic         request_write;
  logic [13:0]  request_address;
  logic [255:0] request_data;

  weevil_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write <= xreq_write;
    request_address <= xreq_address;
    request_data <= xreq_wdata;
  end

  assign gen_write = request_write;
  assign gen_address = request_address[10:1];
  assign gen_wdata = request_data[63:0];
  assign pat_write = request_write;
  assign pat_address = request_address[11:3];
  assign pat_wdata = request_data;

  // decode
  logic       in_generator;
  logic       in_pattern;
  logic       in_registers;
  logic       is_code_cfg;
  logic       is_skips;
  logic [2:0] code;
  logic       generator_locked;
  logic       pattern_locked;

  assign in_generator = request_address[13:11] == 3'b000;
  assign in_pattern = request_address[13:12] == 2'b01;
  assign in_registers = request_address[13];
  assign is_code_cfg = request_address[3];
  assign is_skips = ~request_address[3] & request_address[1];
  assign code = request_address[10:8];
  assign generator_locked = cfg_enable[code] | code_busy[code];
  assign pattern_locked = (|cfg_enable) | any_busy;

  // code settings write rules
  logic       new_enable;
  logic       new_n128;
  logic [6:0] new_k;
  logic [2:0] index;
  logic       shape_invalid;
  logic       shape_change;
  logic       cfg_error;

  assign new_enable = request_data[224];
  assign new_n128 = request_data[225];
  assign new_k = request_data[238:232];
  assign index = request_address[2:0];
  assign shape_invalid = (new_k == 7'd0) | (new_k > 7'd64) | (new_n128 & (new_k != 7'd64));
  assign shape_change = (new_n128 != cfg_n128[index]) | (new_k != cfg_k[7*index +: 7]);
  assign cfg_error = shape_invalid | (shape_change & (cfg_enable[index] | code_busy[index]));

  logic error;
  logic checked_error;
  logic to_memory;
  logic cfg_write;
  logic skips_clear;

  always_comb begin
    if (in_generator) begin
      error = request_write & generator_locked;
    end else if (in_pattern) begin
      error = request_write & pattern_locked;
    end else begin
      error = request_write & is_code_cfg & cfg_error;
    end
  end

  // the rules are checked a cycle ahead of the access, to keep them off the read data path
  always_ff @(posedge clk) begin
    if (decode) begin
      checked_error <= error;
    end
  end

  assign to_memory = ~in_registers & ~checked_error;
  assign cfg_write = execute & in_registers & request_write & is_code_cfg & ~checked_error;
  assign skips_clear = execute & in_registers & request_write & is_skips;

  // read data
  logic [31:0] skips;
  logic [31:0] register_rdata;
  logic [31:0] memory_rdata;

  always_comb begin
    if (is_code_cfg) begin
      register_rdata = {17'd0, cfg_k[7*index +: 7], 6'd0, cfg_n128[index], cfg_enable[index]};
    end else if (is_skips) begin
      register_rdata = skips;
    end else begin
      register_rdata = {23'd0, any_busy, code_busy};
    end
  end

  always_comb begin
    if (gen_req) begin
      memory_rdata = gen_rdata[32*request_address[0] +: 32];
    end else begin
      memory_rdata = pat_rdata[32*request_address[2:0] +: 32];
    end
  end

  // request sequence
  logic finish;
  logic memory_done;

  assign memory_done = (gen_req & gen_ack) | (pat_req & pat_ack);
  assign finish = (execute & ~to_memory) | memory_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode <= 1'b0;
      execute <= 1'b0;
      gen_req <= 1'b0;
      pat_req <= 1'b0;
    end else begin
      decode <= start;
      execute <= decode;
      if (execute & to_memory & in_generator) begin
        gen_req <= 1'b1;
      end else if (gen_ack) begin
        gen_req <= 1'b0;
      end
      if (execute & to_memory & ~in_generator) begin
        pat_req <= 1'b1;
      end else if (pat_ack) begin
        pat_req <= 1'b0;
      end
    end
  end

  // a request under way when the fabric domain is reset is carried out, but not acknowledged
  always_ff @(posedge clk) begin
    if (rst | start) begin
      abandoned <= 1'b0;
    end else if (busy & fabric_rst_core) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xack <= 1'b0;
    end else if (finish & ~abandoned & ~fabric_rst_core) begin
      xack <= 1'b1;
    end else if (~xreq_synced) begin
      xack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute & ~to_memory) begin
      xack_error <= checked_error;
      xack_rdata <= register_rdata;
    end else if (memory_done) begin
      xack_error <= 1'b0;
      xack_rdata <= memory_rdata;
    end
  end

  // code settings
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 8'd0;
      cfg_n128 <= 8'd0;
      cfg_k <= 56'd0;
    end else if (cfg_write) begin
      // decoded per code because a variable part-select write elaborates to a select at a
      // negative offset, which the simulator misreads in the elaborated netlist
      for (int c = 0; c < 8; c++) begin
        if (index == 3'(c)) begin
          cfg_enable[c] <= new_enable;
          cfg_n128[c] <= new_n128;
          cfg_k[7*c +: 7] <= new_k;
        end
      end
    end
  end

  // skipped entries, saturating
  logic [32:0] skips_sum;

  assign skips_sum = {1'b0, skips} + {28'd0, skip_count};

  always_ff @(posedge clk) begin
    if (rst | skips_clear) begin
      skips <= 32'd0;
    end else if (skips_sum[32]) begin
      skips <= 32'hffff_ffff;
    end else begin
      skips <= skips_sum[31:0];
    end
  end

  // decision events, sticky until sent
  logic       event_acked;
  logic [3:0] pending;
  logic [3:0] waiting;
  logic       send;

  weevil_sync #(
    .WIDTH (1)
  ) u_event_ack_sync (
    .clk (clk),
    .d   (event_ack),
    .q   (event_acked)
  );

  assign waiting = pending | {event_skip, event_rank, event_error, event_done};
  assign send = ~event_req & ~event_acked & (|waiting) & ~fabric_rst_core;

  always_ff @(posedge clk) begin
    if (rst | fabric_rst_core | send) begin
      pending <= 4'd0;
    end else begin
      pending <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_req <= 1'b0;
    end else if (send) begin
      event_req <= 1'b1;
    end else if (event_acked) begin
      event_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      event_bits <= waiting;
    end
  end

endmodule
