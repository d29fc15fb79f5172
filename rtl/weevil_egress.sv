module weevil_egress #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_block,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [7:0]  push_tag,
  input  logic [2:0]  push_code,
  input  logic        push_framing,
  input  logic        push_disabled,
  input  logic        push_decoded,
  output logic        queue_room,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic [13:0] res_metric,
  input  logic        res_rank_deficient,
  input  logic        res_skipped,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic [15:0] dec_metric,
  output logic [7:0]  dec_tag,
  output logic [3:0]  dec_status,

  output logic        event_done,
  output logic        event_error,
  output logic        event_rank,
  output logic        event_skip,

  output logic [7:0]  busy_code,
  output logic        busy_any
);

  localparam int POINTER = $clog2(DEPTH);

  // descriptor queue
  logic [13:0]        entry [DEPTH];
  logic [13:0]        head;
  logic [7:0]         head_tag;
  logic [2:0]         head_code;
  logic               head_framing;
  logic               head_disabled;
  logic [DEPTH-1:0]   entry_valid;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_up;
  logic [POINTER:0]   count_down;
  logic               popped;

  // engine result
  logic               result_full;
  logic [63:0]        result_data;
  logic [13:0]        result_metric;
  logic               result_rank_deficient;
  logic               result_skipped;
  logic               result_clk;

  // decision register
  logic               dec_valid_q;
  logic [13:0]        dec_metric_q;
  logic [2:0]         dec_code;
  logic               transfer;
  logic               head_ready;
  logic               head_decoded;
  logic               load;
  logic               decision_clk;

  // room for this frame even with two pushes still on their way
  assign queue_room = (count <= (POINTER+1)'(DEPTH - 3));

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [13:0] stored;

    weevil_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid && write_pointer == POINTER'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_decoded, push_disabled, push_framing, push_code, push_tag};
    end

    assign entry[e] = stored;
  end

  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  assign head = entry[read_pointer];
  assign {head_decoded, head_disabled, head_framing, head_code, head_tag} = head;
  assign head_ready   = (count != '0) & (~head_decoded | result_full);

  // dec_ready goes straight into the load enable, so a beat is never taken
  // twice. It arrives late, so it only picks between precomputed states.
  assign dec_valid = dec_valid_q & ~core_block;
  assign transfer  = dec_valid & dec_ready;
  assign load      = (head_ready & ~dec_valid_q) | (head_ready & dec_valid & dec_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      popped        <= 1'b0;
    end else begin
      if (push_valid)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= load ? read_pointer + 1'b1 : read_pointer;
      count        <= load ? (push_valid ? count : count_down) : (push_valid ? count_up : count);
      popped       <= load;
    end
  end

  // An entry is marked free one cycle after it is taken. The decision
  // register carries its code by then, so the busy bits do not change.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push_valid && write_pointer == POINTER'(e))
          entry_valid[e] <= 1'b1;
        else if (popped && read_pointer == POINTER'(e + 1))
          entry_valid[e] <= 1'b0;
      end
    end
  end

  // result register
  assign res_ready = ~result_full;

  always_ff @(posedge clk) begin
    if (rst)
      result_full <= 1'b0;
    else if (res_valid && !result_full)
      result_full <= 1'b1;
    else if (load && head_decoded)
      result_full <= 1'b0;
  end

  weevil_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (res_valid & ~result_full),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data           <= res_data;
    result_metric         <= res_metric;
    result_rank_deficient <= res_rank_deficient;
    result_skipped        <= res_skipped;
  end

  // decision register
  always_ff @(posedge clk) begin
    if (rst)
      dec_valid_q <= 1'b0;
    else if (load)
      dec_valid_q <= 1'b1;
    else if (transfer)
      dec_valid_q <= 1'b0;
  end

  weevil_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    dec_tag           <= head_tag;
    dec_code          <= head_code;
    dec_data          <= head_decoded ? result_data : 64'd0;
    dec_metric_q      <= head_decoded ? result_metric : 14'd0;
    dec_status[0]     <= head_framing;
    dec_status[1]     <= head_disabled;
    dec_status[2]     <= head_decoded & result_rank_deficient;
    dec_status[3]     <= head_decoded & result_skipped;
  end

  // a metric fits in 14 bits
  assign dec_metric = {2'b00, dec_metric_q};

  // events follow the transfer by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      event_done  <= 1'b0;
      event_error <= 1'b0;
      event_rank  <= 1'b0;
      event_skip  <= 1'b0;
    end else begin
      event_done  <= transfer;
      event_error <= transfer & (dec_status[0] | dec_status[1]);
      event_rank  <= transfer & dec_status[2];
      event_skip  <= transfer & dec_status[3];
    end
  end

  // busy codes
  always_comb begin
    busy_code = 8'd0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e])
        busy_code[entry[e][10:8]] = 1'b1;
    end
    if (dec_valid_q)
      busy_code[dec_code] = 1'b1;
  end

  assign busy_any = (count != '0) | dec_valid_q;

endmodule
