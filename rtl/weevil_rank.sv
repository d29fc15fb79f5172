module weevil_rank #(
  parameter int PRIME = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          frame_full,
  input  logic [1023:0] frame_llr,
  input  logic          frame_n128,
  input  logic [6:0]    frame_k,
  input  logic [2:0]    frame_code,
  output logic          frame_take,

  input  logic          stream_running,
  output logic          stream_valid,
  output logic [6:0]    stream_position,
  output logic [6:0]    stream_rel,
  output logic          stream_hard,
  output logic          stream_first,
  output logic          stream_last,
  output logic [2:0]    stream_code,
  output logic [6:0]    stream_k,
  output logic          stream_n128
);

  typedef enum logic [1:0] {
    IDLE,
    PRESCAN,
    SETTLE,
    EMIT
  } phase_t;

  phase_t       phase;
  logic [6:0]   magnitude [128];
  logic [127:0] hard;
  logic [127:0] match;
  logic         present;
  logic         present_q;

  logic [127:0] presence;
  logic [127:0] presence_above;
  logic [6:0]   presence_level;
  logic         presence_any;
  logic [6:0]   level;
  logic         level_valid;
  logic         level_load;

  logic [127:0] next_match;
  logic [6:0]   next_level;
  logic         next_valid;
  logic         next_load;

  logic [127:0] remaining;
  logic [6:0]   remaining_level;
  logic         remaining_valid;
  logic         remaining_several;
  logic         remaining_refill;
  logic [127:0] rest;

  logic         producing;
  logic [6:0]   emitted;
  logic         allowed;
  logic         fire;
  logic         last;
  logic [6:0]   index;

  logic         buffer_clk;
  logic         presence_clk;
  logic         next_clk;
  logic         remaining_clk;
  logic         emit_clk;

  function automatic logic [127:0] prefix_or(input logic [127:0] value);
    logic [127:0] result;
    result = value;
    for (int step = 0; step < 7; step++) begin
      for (int i = 0; i < 128; i++) begin
        if (((i >> step) & 1) == 1)
          result[i] = result[i] | result[((i >> step) << step) - 1];
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] reverse(input logic [127:0] value);
    logic [127:0] result;
    for (int i = 0; i < 128; i++)
      result[i] = value[127 - i];
    return result;
  endfunction

  // index of the lowest or highest set bit, by a tree of pairs
  function automatic logic [6:0] lowest(input logic [127:0] value);
    logic [127:0] any;
    logic [6:0]   place [128];
    any = value;
    for (int i = 0; i < 128; i++)
      place[i] = 7'd0;
    for (int step = 0; step < 7; step++) begin
      for (int j = 0; j < (64 >> step); j++) begin
        place[j] = any[2*j] ? place[2*j] : (place[2*j + 1] | 7'(1 << step));
        any[j]   = any[2*j] | any[2*j + 1];
      end
    end
    return place[0];
  endfunction

  function automatic logic [6:0] highest(input logic [127:0] value);
    logic [127:0] any;
    logic [6:0]   place [128];
    any = value;
    for (int i = 0; i < 128; i++)
      place[i] = 7'd0;
    for (int step = 0; step < 7; step++) begin
      for (int j = 0; j < (64 >> step); j++) begin
        place[j] = any[2*j + 1] ? (place[2*j + 1] | 7'(1 << step)) : place[2*j];
        any[j]   = any[2*j] | any[2*j + 1];
      end
    end
    return place[0];
  endfunction

  // more than one bit set
  function automatic logic several(input logic [127:0] value);
    logic [127:0] any;
    logic [127:0] many;
    any  = value;
    many = '0;
    for (int step = 0; step < 7; step++) begin
      for (int j = 0; j < (64 >> step); j++) begin
        many[j] = many[2*j] | many[2*j + 1] | (any[2*j] & any[2*j + 1]);
        any[j]  = any[2*j] | any[2*j + 1];
      end
    end
    return many[0];
  endfunction

  // frame buffer
  assign frame_take = (phase == IDLE) & frame_full;

  weevil_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (frame_take),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < 128; i++) begin
      magnitude[i] <= frame_llr[8*i +: 7];
      hard[i]      <= frame_llr[8*i + 7];
    end
    stream_n128 <= frame_n128;
    stream_k    <= frame_k;
    stream_code <= frame_code;
  end

  // positions at one level; an n = 64 frame sits at indices 64 to 127
  always_comb begin
    for (int i = 0; i < 128; i++)
      match[i] = (stream_n128 || i >= 64) && magnitude[i] == level;
  end

  assign present = |match;

  // highest level still to be emitted
  assign presence_above = reverse(prefix_or(reverse(presence)) << 1);
  assign presence_level = highest(presence);
  assign presence_any   = |presence;

  // emission, lowest position first within a level
  assign remaining_several = several(remaining);
  assign rest              = remaining & (prefix_or(remaining) << 1);

  assign producing = (phase == EMIT);

  // before the stream starts only PRIME beats may be in flight
  assign allowed = producing && (emitted < 7'(PRIME) || stream_running);
  assign fire    = allowed & remaining_valid;
  assign last    = (emitted == (stream_n128 ? 7'd127 : 7'd63));

  assign remaining_refill = ~remaining_valid | (fire & ~remaining_several);
  assign next_load        = ~next_valid | remaining_refill;
  assign level_load       = ~level_valid | next_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= IDLE;
      level_valid     <= 1'b0;
      next_valid      <= 1'b0;
      remaining_valid <= 1'b0;
      stream_valid    <= 1'b0;
    end else begin
      stream_valid <= fire;
      case (phase)
        IDLE: begin
          if (frame_full)
            phase <= PRESCAN;
        end
        PRESCAN: begin
          if (level == 7'd127)
            phase <= SETTLE;
        end
        SETTLE: begin
          phase <= EMIT;
        end
        default: begin
          if (fire && last)
            phase <= IDLE;
        end
      endcase
      if (!producing) begin
        level_valid     <= 1'b0;
        next_valid      <= 1'b0;
        remaining_valid <= 1'b0;
      end else begin
        if (level_load)
          level_valid <= presence_any;
        if (next_load)
          next_valid <= level_valid;
        if (remaining_refill)
          remaining_valid <= next_valid;
      end
    end
  end

  // level counts up during the prescan and is picked from presence after it
  always_ff @(posedge clk) begin
    if (phase == IDLE)
      level <= 7'd0;
    else if (phase == PRESCAN)
      level <= level + 7'd1;
    else if (producing && level_load)
      level <= presence_level;
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE)
      emitted <= 7'd0;
    else if (fire)
      emitted <= emitted + 7'd1;
  end

  // The prescan result is registered, so presence takes one shift more than
  // there are levels. The first shift brings in a stale bit, which the last
  // one pushes out.
  always_ff @(posedge clk) begin
    present_q <= present;
  end

  weevil_clock_gate u_presence_gate (
    .clk         (clk),
    .enable      ((phase == PRESCAN) | (phase == SETTLE) | (producing & level_load)),
    .test_enable (scan_en),
    .gated_clk   (presence_clk)
  );

  always_ff @(posedge presence_clk) begin
    if (producing)
      presence <= presence & presence_above;
    else
      presence <= {present_q, presence[127:1]};
  end

  weevil_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (producing & next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_match <= match;
    next_level <= level;
  end

  weevil_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (producing & (fire | ~remaining_valid)),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    if (remaining_valid && remaining_several) begin
      remaining <= rest;
    end else begin
      remaining       <= next_match;
      remaining_level <= next_level;
    end
  end

  weevil_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    index        <= lowest(remaining);
    stream_rel   <= remaining_level;
    stream_first <= (emitted == 7'd0);
    stream_last  <= last;
  end

  assign stream_position = {index[6] & stream_n128, index[5:0]};
  assign stream_hard     = hard[index];

endmodule
