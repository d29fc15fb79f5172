module weevil_reencode #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic [1:0]   buffer_free,
  input  logic         row_write,
  input  logic         row_buffer,
  input  logic [5:0]   row_index,
  input  logic [63:0]  row_data,
  input  logic         weight_write,
  input  logic         weight_buffer,
  input  logic [5:0]   weight_index,
  input  logic [6:0]   weight_basis,
  input  logic [6:0]   weight_parity,
  input  logic         frame_commit,
  input  logic         frame_buffer,
  input  logic [6:0]   frame_k,
  input  logic [6:0]   frame_m,
  input  logic [63:0]  frame_base,
  input  logic [13:0]  frame_metric0,
  input  logic         frame_rank_deficient,

  output logic         win_valid,
  input  logic         win_ready,
  output logic [13:0]  win_metric,
  output logic         win_shared_valid,
  output logic [5:0]   win_shared,
  output logic         win_a_valid,
  output logic [5:0]   win_a,
  output logic         win_b_valid,
  output logic [5:0]   win_b,
  output logic         win_skipped,

  input  logic         pat_req,
  input  logic         pat_write,
  input  logic [8:0]   pat_address,
  input  logic [255:0] pat_wdata,
  output logic         pat_ack,
  output logic [255:0] pat_rdata,

  output logic [4:0]   skip_count
);

  localparam int WORDS = (LANES > 16) ? 3 : 2;
  localparam int GROUPS = (LANES + 7) / 8;

  // rows, the base vector and the parity weights are zero from m up, so m needs no mask
  logic unused_m;
  assign unused_m = ^frame_m;

  logic phase;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // frame setup from the engine
  logic        row_write_q;
  logic        row_buffer_q;
  logic [5:0]  row_index_q;
  logic [63:0] row_data_q;
  logic        weight_write_q;
  logic        weight_buffer_q;
  logic [5:0]  weight_index_q;
  logic [6:0]  weight_basis_q;
  logic [6:0]  weight_parity_q;
  logic        commit_q;
  logic        commit_buffer_q;
  logic [6:0]  commit_k_q;
  logic [63:0] commit_base_q;
  logic [13:0] commit_metric0_q;
  logic        commit_rank_deficient_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write_q <= 1'b0;
      weight_write_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      row_write_q <= row_write;
      weight_write_q <= weight_write;
      commit_q <= frame_commit;
    end
  end

  always_ff @(posedge clk) begin
    row_buffer_q <= row_buffer;
    row_index_q <= row_index;
    row_data_q <= row_data;
    weight_buffer_q <= weight_buffer;
    weight_index_q <= weight_index;
    weight_basis_q <= weight_basis;
    weight_parity_q <= weight_parity;
    commit_buffer_q <= frame_buffer;
    commit_k_q <= frame_k;
    commit_base_q <= frame_base;
    commit_metric0_q <= frame_metric0;
    commit_rank_deficient_q <= frame_rank_deficient;
  end

  // a frame is read only after its last row write has passed the write tree
  logic [2:0] commit_delay;
  logic [2:0] commit_delay_buffer;

  always_ff @(posedge clk) begin
    if (rst)
      commit_delay <= '0;
    else
      commit_delay <= {commit_delay[1:0], commit_q};
    commit_delay_buffer <= {commit_delay_buffer[1:0], commit_buffer_q};
  end

  // parity weights, both buffers, the low half to the lanes in odd cycles
  logic [6:0]   parity_weight [2][64];
  logic [223:0] parity_root [2];

  for (genvar b = 0; b < 2; b++) begin : g_parity
    for (genvar t = 0; t < 64; t++) begin : g_weight
      logic       parity_clk;
      logic [6:0] parity_q;

      weevil_clock_gate u_parity_gate (
        .clk         (clk),
        .enable      (weight_write_q && weight_buffer_q == 1'(b) && weight_index_q == 6'(t)),
        .test_enable (scan_en),
        .gated_clk   (parity_clk)
      );

      always_ff @(posedge parity_clk) begin
        parity_q <= weight_parity_q;
      end

      assign parity_weight[b][t] = parity_q;
    end
  end

  logic [1:0] slot_free;
  logic       weight_enable;
  logic       weight_clk;

  assign weight_enable = slot_free != 2'b11;

  weevil_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_enable),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < 32; t++)
        parity_root[b][t*7 +: 7] <= phase ? parity_weight[b][t] : parity_weight[b][t+32];
    end
  end

  // dealing, selection and the pattern table
  logic [1:0]             start;
  logic [1:0]             start_gen;
  logic [LANES-1:0]       deal_eval;
  logic [LANES-1:0]       deal_buffer;
  logic [LANES-1:0]       deal_gen;
  logic [LANES-1:0]       deal_a_valid;
  logic [LANES*6-1:0]     deal_a;
  logic [LANES-1:0]       deal_b_valid;
  logic [LANES*6-1:0]     deal_b;
  logic [LANES*8-1:0]     deal_pair;
  logic [LANES*2-1:0]     deal_slot;
  logic [WORDS*64-1:0]    deal_shared_row;
  logic [WORDS*7-1:0]     deal_weight;
  logic [WORDS-1:0]       deal_shared_valid;
  logic [WORDS*6-1:0]     deal_shared;
  logic [1:0]             round_end;
  logic [1:0]             round_skipped;

  weevil_pattern_reader #(
    .LANES (LANES),
    .WORDS (WORDS)
  ) u_reader (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .pat_req               (pat_req),
    .pat_write             (pat_write),
    .pat_address           (pat_address),
    .pat_wdata             (pat_wdata),
    .pat_ack               (pat_ack),
    .pat_rdata             (pat_rdata),
    .row_write             (row_write_q),
    .row_buffer            (row_buffer_q),
    .row_index             (row_index_q),
    .row_data              (row_data_q),
    .weight_write          (weight_write_q),
    .weight_buffer         (weight_buffer_q),
    .weight_index          (weight_index_q),
    .weight_basis          (weight_basis_q),
    .commit                (commit_q),
    .commit_buffer         (commit_buffer_q),
    .commit_k              (commit_k_q),
    .commit_base           (commit_base_q),
    .commit_rank_deficient (commit_rank_deficient_q),
    .commit_ready          (commit_delay[2]),
    .commit_ready_buffer   (commit_delay_buffer[2]),
    .slot_free             (slot_free),
    .start                 (start),
    .start_gen             (start_gen),
    .lane_eval             (deal_eval),
    .lane_buffer           (deal_buffer),
    .lane_gen              (deal_gen),
    .lane_a_valid          (deal_a_valid),
    .lane_a                (deal_a),
    .lane_b_valid          (deal_b_valid),
    .lane_b                (deal_b),
    .lane_pair             (deal_pair),
    .lane_slot             (deal_slot),
    .slot_shared_row       (deal_shared_row),
    .slot_weight           (deal_weight),
    .slot_shared_valid     (deal_shared_valid),
    .slot_shared           (deal_shared),
    .round_end             (round_end),
    .round_skipped         (round_skipped),
    .skip_count            (skip_count)
  );

  // word fields to the group registers once a round
  logic slot_clk;

  weevil_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (phase && weight_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // group registers, one set for every eight lanes
  logic                group_row_write [GROUPS];
  logic                group_row_buffer [GROUPS];
  logic [5:0]          group_row_index [GROUPS];
  logic [63:0]         group_row_data [GROUPS];
  logic [WORDS*64-1:0] group_shared_row [GROUPS];
  logic [WORDS*7-1:0]  group_weight [GROUPS];
  logic [WORDS-1:0]    group_shared_valid [GROUPS];
  logic [WORDS*6-1:0]  group_shared [GROUPS];
  logic [223:0]        group_parity [GROUPS][2];
  logic [1:0]          group_best_valid [GROUPS];
  logic [1:0]          group_best_gen [GROUPS];
  logic [27:0]         group_best_metric [GROUPS];

  logic [1:0]  best_valid;
  logic [1:0]  best_gen;
  logic [27:0] best_metric;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst)
        group_row_write[g] <= 1'b0;
      else
        group_row_write[g] <= row_write_q;
      group_row_buffer[g] <= row_buffer_q;
      group_row_index[g] <= row_index_q;
      group_row_data[g] <= row_data_q;
      group_best_valid[g] <= best_valid;
      group_best_gen[g] <= best_gen;
      group_best_metric[g] <= best_metric;
    end
  end

  always_ff @(posedge weight_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_parity[g][0] <= parity_root[0];
      group_parity[g][1] <= parity_root[1];
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_shared_row[g] <= deal_shared_row;
      group_weight[g] <= deal_weight;
      group_shared_valid[g] <= deal_shared_valid;
      group_shared[g] <= deal_shared;
    end
  end

  // lanes
  logic [LANES-1:0]    result_live;
  logic [LANES-1:0]    result_buffer;
  logic [LANES*14-1:0] result_metric;
  logic [LANES*21-1:0] result_set;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    weevil_lane #(
      .WORDS (WORDS)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .row_write         (group_row_write[l/8]),
      .row_buffer        (group_row_buffer[l/8]),
      .row_index         (group_row_index[l/8]),
      .row_data          (group_row_data[l/8]),
      .entry_eval        (deal_eval[l]),
      .entry_buffer      (deal_buffer[l]),
      .entry_gen         (deal_gen[l]),
      .entry_a_valid     (deal_a_valid[l]),
      .entry_a           (deal_a[l*6 +: 6]),
      .entry_b_valid     (deal_b_valid[l]),
      .entry_b           (deal_b[l*6 +: 6]),
      .entry_pair        (deal_pair[l*8 +: 8]),
      .entry_slot        (deal_slot[l*2 +: 2]),
      .slot_shared_row   (group_shared_row[l/8]),
      .slot_weight       (group_weight[l/8]),
      .slot_shared_valid (group_shared_valid[l/8]),
      .slot_shared       (group_shared[l/8]),
      .parity_weight0    (group_parity[l/8][0]),
      .parity_weight1    (group_parity[l/8][1]),
      .best_valid        (group_best_valid[l/8]),
      .best_gen          (group_best_gen[l/8]),
      .best_metric       (group_best_metric[l/8]),
      .result_live       (result_live[l]),
      .result_buffer     (result_buffer[l]),
      .result_metric     (result_metric[l*14 +: 14]),
      .result_set        (result_set[l*21 +: 21])
    );
  end

  // round tokens meet the lane results of their round
  localparam int TOKEN_DELAY = 9;

  logic [1:0] token_end [TOKEN_DELAY];
  logic [1:0] token_skipped [TOKEN_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < TOKEN_DELAY; i++) begin
        token_end[i] <= '0;
        token_skipped[i] <= '0;
      end
    end else begin
      token_end[0] <= round_end;
      token_skipped[0] <= round_skipped;
      for (int i = 1; i < TOKEN_DELAY; i++) begin
        token_end[i] <= token_end[i-1];
        token_skipped[i] <= token_skipped[i-1];
      end
    end
  end

  logic [1:0] release_buffer;

  weevil_selector #(
    .LANES (LANES)
  ) u_selector (
    .clk              (clk),
    .rst              (rst),
    .commit           (commit_q),
    .commit_buffer    (commit_buffer_q),
    .commit_metric0   (commit_metric0_q),
    .start            (start),
    .start_gen        (start_gen),
    .slot_free        (slot_free),
    .result_live      (result_live),
    .result_buffer    (result_buffer),
    .result_metric    (result_metric),
    .result_set       (result_set),
    .result_end       (token_end[TOKEN_DELAY-1]),
    .result_skipped   (token_skipped[TOKEN_DELAY-1]),
    .best_valid       (best_valid),
    .best_gen         (best_gen),
    .best_metric      (best_metric),
    .release_buffer   (release_buffer),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_metric       (win_metric),
    .win_shared_valid (win_shared_valid),
    .win_shared       (win_shared),
    .win_a_valid      (win_a_valid),
    .win_a            (win_a),
    .win_b_valid      (win_b_valid),
    .win_b            (win_b),
    .win_skipped      (win_skipped)
  );

  // a buffer is free again once its frame has ended in the selector
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst)
        buffer_free[b] <= 1'b1;
      else if (frame_commit && frame_buffer == 1'(b))
        buffer_free[b] <= 1'b0;
      else if (release_buffer[b])
        buffer_free[b] <= 1'b1;
    end
  end

endmodule
