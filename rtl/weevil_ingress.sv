module weevil_ingress (
  input  logic          clk,
  input  logic          rst,
  input  logic          core_block,
  input  logic          scan_en,

  input  logic          llr_valid,
  output logic          llr_ready,
  input  logic [63:0]   llr_data,
  input  logic          llr_last,

  input  logic [7:0]    cfg_enable,
  input  logic [7:0]    cfg_n128,
  input  logic [55:0]   cfg_k,

  output logic          frame_full,
  output logic [1023:0] frame_llr,
  output logic          frame_n128,
  output logic [6:0]    frame_k,
  output logic [2:0]    frame_code,
  input  logic          frame_take,

  input  logic          queue_room,
  output logic          push_valid,
  output logic [7:0]    push_tag,
  output logic [2:0]    push_code,
  output logic          push_framing,
  output logic          push_disabled,
  output logic          push_decoded,

  output logic          busy_valid,
  output logic [2:0]    busy_code
);

  logic        ready_q;
  logic        in_frame;
  logic        enabled;
  logic [4:0]  count;
  logic        take;
  logic        header;
  logic        beat;
  logic        count_right;
  logic        frame_good;
  logic        in_frame_next;
  logic        full_next;
  logic        shift;
  logic        buffer_clk;
  logic [63:0] converted;

  assign llr_ready = ready_q & ~core_block;

  assign take   = llr_valid & llr_ready;
  assign header = take & ~in_frame;
  assign beat   = take & in_frame;

  // count holds the beats before this one, saturating at 16
  assign count_right = (count == (frame_n128 ? 5'd15 : 5'd7));
  assign frame_good  = beat & llr_last & enabled & count_right;

  assign in_frame_next = header ? ~llr_last : (in_frame & ~(beat & llr_last));
  assign full_next     = (frame_full & ~frame_take) | frame_good;

  // reliability and hard decision per byte
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] value;
      value = llr_data[8*b +: 8];
      converted[8*b + 7] = value[7];
      if (!value[7])
        converted[8*b +: 7] = value[6:0];
      else if (value[6:0] == 7'd0)
        converted[8*b +: 7] = 7'd127;
      else
        converted[8*b +: 7] = ~value[6:0] + 7'd1;
    end
  end

  // frame buffer
  assign shift = beat & enabled;

  weevil_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // beats enter at the top, so an n = 64 frame ends up in the upper half
  always_ff @(posedge buffer_clk) begin
    frame_llr <= {converted, frame_llr[1023:64]};
  end

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      in_frame   <= 1'b0;
      frame_full <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      ready_q    <= in_frame_next | (~full_next & queue_room);
      in_frame   <= in_frame_next;
      frame_full <= full_next;
      push_valid <= take & llr_last;
    end
  end

  // Header fields are taken in every cycle between frames, not only with
  // the header, to keep llr_valid off the enable of these registers. A full
  // buffer holds them because they also describe the buffered frame.
  always_ff @(posedge clk) begin
    if (!in_frame && !frame_full) begin
      push_tag   <= llr_data[7:0];
      frame_code <= llr_data[10:8];
      enabled    <= cfg_enable[llr_data[10:8]];
      frame_n128 <= cfg_n128[llr_data[10:8]];
      frame_k    <= cfg_k[7*llr_data[10:8] +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!in_frame)
      count <= 5'd0;
    else if (beat && count != 5'd16)
      count <= count + 5'd1;
  end

  // descriptor, held until the next header
  always_ff @(posedge clk) begin
    if (take && llr_last)
      push_decoded <= frame_good;
  end

  assign push_framing  = enabled & ~push_decoded;
  assign push_disabled = ~enabled;
  assign push_code     = frame_code;

  // a frame is busy from its header until the egress holds it
  assign busy_valid = in_frame | push_valid;
  assign busy_code  = frame_code;

endmodule
