module weevil_selector #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 commit,
  input  logic                 commit_buffer,
  input  logic [13:0]          commit_metric0,

  input  logic [1:0]           start,
  input  logic [1:0]           start_gen,
  output logic [1:0]           slot_free,

  input  logic [LANES-1:0]     result_live,
  input  logic [LANES-1:0]     result_buffer,
  input  logic [LANES*14-1:0]  result_metric,
  input  logic [LANES*21-1:0]  result_set,
  input  logic [1:0]           result_end,
  input  logic [1:0]           result_skipped,

  output logic [1:0]           best_valid,
  output logic [1:0]           best_gen,
  output logic [27:0]          best_metric,
  output logic [1:0]           release_buffer,

  output logic                 win_valid,
  input  logic                 win_ready,
  output logic [13:0]          win_metric,
  output logic                 win_shared_valid,
  output logic [5:0]           win_shared,
  output logic                 win_a_valid,
  output logic [5:0]           win_a,
  output logic                 win_b_valid,
  output logic [5:0]           win_b,
  output logic                 win_skipped
);

  localparam int LEVELS = $clog2(LANES);
  localparam int WIDTH = 1 << LEVELS;

  function automatic bit staged(int level);
    return level >= 2;
  endfunction

  logic phase;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // order-0 metric of each buffer
  logic [13:0] metric0 [2];

  always_ff @(posedge clk) begin
    if (commit)
      metric0[commit_buffer] <= commit_metric0;
  end

  // least metric of one buffer per cycle, ties to the lower lane
  logic        node_valid [LEVELS+1][WIDTH];
  logic [13:0] node_metric [LEVELS+1][WIDTH];
  logic [20:0] node_set [LEVELS+1][WIDTH];
  logic        held_valid [LEVELS+1][WIDTH];
  logic [13:0] held_metric [LEVELS+1][WIDTH];
  logic [20:0] held_set [LEVELS+1][WIDTH];
  logic        tag [LEVELS+1];
  logic        held_tag [LEVELS+1];
  logic [1:0]  token_end [LEVELS+1];
  logic [1:0]  token_skipped [LEVELS+1];
  logic [1:0]  held_end [LEVELS+1];
  logic [1:0]  held_skipped [LEVELS+1];

  always_comb begin
    for (int i = 0; i <= LEVELS; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        node_valid[i][j] = 1'b0;
        node_metric[i][j] = '0;
        node_set[i][j] = '0;
      end
    end

    tag[0] = ~phase;
    token_end[0] = result_end;
    token_skipped[0] = result_skipped;
    for (int j = 0; j < LANES; j++) begin
      node_valid[0][j] = result_live[j] && (result_buffer[j] == ~phase);
      node_metric[0][j] = result_metric[j*14 +: 14];
      node_set[0][j] = result_set[j*21 +: 21];
    end

    for (int i = 1; i <= LEVELS; i++) begin
      if (staged(i - 1) && i > 1) begin
        tag[i] = held_tag[i-1];
        token_end[i] = held_end[i-1];
        token_skipped[i] = held_skipped[i-1];
      end else begin
        tag[i] = tag[i-1];
        token_end[i] = token_end[i-1];
        token_skipped[i] = token_skipped[i-1];
      end
      for (int j = 0; j < (WIDTH >> i); j++) begin
        logic        left_valid;
        logic        right_valid;
        logic [13:0] left_metric;
        logic [13:0] right_metric;
        logic [20:0] left_set;
        logic [20:0] right_set;
        if (staged(i - 1) && i > 1) begin
          left_valid = held_valid[i-1][2*j];
          left_metric = held_metric[i-1][2*j];
          left_set = held_set[i-1][2*j];
          right_valid = held_valid[i-1][2*j+1];
          right_metric = held_metric[i-1][2*j+1];
          right_set = held_set[i-1][2*j+1];
        end else begin
          left_valid = node_valid[i-1][2*j];
          left_metric = node_metric[i-1][2*j];
          left_set = node_set[i-1][2*j];
          right_valid = node_valid[i-1][2*j+1];
          right_metric = node_metric[i-1][2*j+1];
          right_set = node_set[i-1][2*j+1];
        end
        if (left_valid && (!right_valid || left_metric <= right_metric)) begin
          node_valid[i][j] = 1'b1;
          node_metric[i][j] = left_metric;
          node_set[i][j] = left_set;
        end else begin
          node_valid[i][j] = right_valid;
          node_metric[i][j] = right_metric;
          node_set[i][j] = right_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= LEVELS; i++) begin
      if (staged(i)) begin
        held_tag[i] <= tag[i];
        for (int j = 0; j < (WIDTH >> i); j++) begin
          held_metric[i][j] <= node_metric[i][j];
          held_set[i][j] <= node_set[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= LEVELS; i++) begin
      if (staged(i)) begin
        if (rst) begin
          held_end[i] <= '0;
          held_skipped[i] <= '0;
          for (int j = 0; j < (WIDTH >> i); j++)
            held_valid[i][j] <= 1'b0;
        end else begin
          held_end[i] <= token_end[i];
          held_skipped[i] <= token_skipped[i];
          for (int j = 0; j < (WIDTH >> i); j++)
            held_valid[i][j] <= node_valid[i][j];
        end
      end
    end
  end

  logic        out_valid;
  logic        out_tag;
  logic [13:0] out_metric;
  logic [20:0] out_set;
  logic [1:0]  out_end;
  logic [1:0]  out_skipped;

  assign out_valid = held_valid[LEVELS][0];
  assign out_tag = held_tag[LEVELS];
  assign out_metric = held_metric[LEVELS][0];
  assign out_set = held_set[LEVELS][0];
  assign out_end = held_end[LEVELS];
  assign out_skipped = held_skipped[LEVELS];

  // one slot per buffer
  logic        active [2];
  logic        done [2];
  logic        skipped [2];
  logic        gen [2];
  logic [13:0] best [2];
  logic [20:0] best_set [2];
  logic        out_pointer;
  logic        take;

  assign take = done[out_pointer] && (!win_valid || win_ready);

  // the end token rides with the buffer 1 result of its round
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        active[b] <= 1'b0;
        done[b] <= 1'b0;
      end else if (start[b]) begin
        active[b] <= 1'b1;
        done[b] <= 1'b0;
      end else if (take && out_pointer == 1'(b)) begin
        active[b] <= 1'b0;
        done[b] <= 1'b0;
      end else if (out_tag && out_end[b]) begin
        done[b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start[b]) begin
        skipped[b] <= 1'b0;
        gen[b] <= start_gen[b];
        best[b] <= metric0[b];
        best_set[b] <= '0;
      end else begin
        if (out_tag && out_skipped[b])
          skipped[b] <= 1'b1;
        if (out_valid && out_tag == 1'(b) && out_metric < best[b]) begin
          best[b] <= out_metric;
          best_set[b] <= out_set;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        release_buffer[b] <= 1'b0;
      else
        release_buffer[b] <= out_tag && out_end[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++)
      slot_free[b] = ~active[b];
  end

  // metric fed back to the lanes
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        best_valid[b] <= 1'b0;
      else
        best_valid[b] <= active[b];
      best_gen[b] <= gen[b];
      best_metric[b*14 +: 14] <= best[b];
    end
  end

  // winner in frame order
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      out_pointer <= 1'b0;
    end else if (take) begin
      win_valid <= 1'b1;
      out_pointer <= ~out_pointer;
    end else if (win_ready) begin
      win_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      win_metric <= best[out_pointer];
      win_skipped <= skipped[out_pointer];
      {win_shared_valid, win_shared, win_a_valid, win_a, win_b_valid, win_b} <= best_set[out_pointer];
    end
  end

endmodule
