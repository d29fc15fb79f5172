module weevil_lane #(
  parameter int WORDS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  row_write,
  input  logic                  row_buffer,
  input  logic [5:0]            row_index,
  input  logic [63:0]           row_data,

  input  logic                  entry_eval,
  input  logic                  entry_buffer,
  input  logic                  entry_gen,
  input  logic                  entry_a_valid,
  input  logic [5:0]            entry_a,
  input  logic                  entry_b_valid,
  input  logic [5:0]            entry_b,
  input  logic [7:0]            entry_pair,
  input  logic [1:0]            entry_slot,

  input  logic [WORDS*64-1:0]   slot_shared_row,
  input  logic [WORDS*7-1:0]    slot_weight,
  input  logic [WORDS-1:0]      slot_shared_valid,
  input  logic [WORDS*6-1:0]    slot_shared,

  input  logic [223:0]          parity_weight0,
  input  logic [223:0]          parity_weight1,

  input  logic [1:0]            best_valid,
  input  logic [1:0]            best_gen,
  input  logic [27:0]           best_metric,

  output logic                  result_live,
  output logic                  result_buffer,
  output logic [13:0]           result_metric,
  output logic [20:0]           result_set
);

  logic phase;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // registers that load once a round
  logic round_clk;

  weevil_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // entry of the current round
  logic       entry_q_eval;
  logic       entry_q_buffer;
  logic       entry_q_gen;
  logic       entry_q_a_valid;
  logic [5:0] entry_q_a;
  logic       entry_q_b_valid;
  logic [5:0] entry_q_b;
  logic [7:0] entry_q_pair;
  logic [1:0] entry_q_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_q_eval <= 1'b0;
    end else if (phase) begin
      entry_q_eval <= entry_eval;
    end
  end

  always_ff @(posedge round_clk) begin
    entry_q_buffer <= entry_buffer;
    entry_q_gen <= entry_gen;
    entry_q_a_valid <= entry_a_valid;
    entry_q_a <= entry_a;
    entry_q_b_valid <= entry_b_valid;
    entry_q_b <= entry_b;
    entry_q_pair <= entry_pair;
    entry_q_slot <= entry_slot;
  end

  // row memory, row A in the first cycle of a round and row B in the second
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= row_write;
  end

  always_ff @(posedge clk) begin
    write_address <= {row_buffer, row_index};
    write_data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else if (phase) begin
      read_enable <= entry_eval & entry_a_valid;
    end else begin
      read_enable <= entry_q_eval & entry_q_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase)
      read_address <= {entry_buffer, entry_a};
    else
      read_address <= {entry_q_buffer, entry_q_b};
  end

  weevil_rf_lane u_rf (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // a macro output holds its last word after a disabled read
  logic row_hit;

  always_ff @(posedge clk) begin
    if (rst)
      row_hit <= 1'b0;
    else
      row_hit <= read_enable;
  end

  logic [63:0] row_masked;
  assign row_masked = read_data & {64{row_hit}};

  // word fields of this entry
  logic [63:0] shared_row;
  logic [6:0]  shared_weight;
  logic        shared_valid;
  logic [5:0]  shared_position;

  always_comb begin
    shared_row = slot_shared_row[63:0];
    shared_weight = slot_weight[6:0];
    shared_valid = slot_shared_valid[0];
    shared_position = slot_shared[5:0];
    for (int w = 1; w < WORDS; w++) begin
      if (entry_q_slot == 2'(w)) begin
        shared_row = slot_shared_row[w*64 +: 64];
        shared_weight = slot_weight[w*7 +: 7];
        shared_valid = slot_shared_valid[w];
        shared_position = slot_shared[w*6 +: 6];
      end
    end
  end

  // row A with the shared row and base vector
  logic [63:0] partial;

  always_ff @(posedge round_clk) begin
    partial <= row_masked ^ shared_row;
  end

  // set and bound, one stage per round
  logic        first_eval;
  logic        first_buffer;
  logic        first_gen;
  logic [20:0] first_set;
  logic [8:0]  first_bound;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_eval <= 1'b0;
    end else if (phase) begin
      first_eval <= entry_q_eval;
    end
  end

  always_ff @(posedge round_clk) begin
    first_buffer <= entry_q_buffer;
    first_gen <= entry_q_gen;
    first_set <= {shared_valid, shared_position, entry_q_a_valid, entry_q_a, entry_q_b_valid, entry_q_b};
    first_bound <= 9'(entry_q_pair) + 9'(shared_weight);
  end

  // bound against the best metric of the same frame
  logic [13:0] threshold;
  logic        live;

  always_comb begin
    threshold = 14'h3fff;
    if (best_valid[first_buffer] && best_gen[first_buffer] == first_gen)
      threshold = best_metric[first_buffer*14 +: 14];
  end

  assign live = first_eval & (14'(first_bound) <= threshold);

  // adder stages run only for live entries
  logic second_live;
  logic third_live;
  logic adder_enable;
  logic adder_clk;

  assign adder_enable = live | second_live | third_live;

  logic early_clk;
  logic late_clk;

  weevil_clock_gate u_adder_gate (
    .clk         (clk),
    .enable      (adder_enable),
    .test_enable (scan_en),
    .gated_clk   (adder_clk)
  );

  // the same stages split by the half of the round in which they load
  weevil_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (adder_enable && phase),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  weevil_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (adder_enable && !phase),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  logic        second_buffer;
  logic [20:0] second_set;
  logic [8:0]  second_bound;
  logic [63:0] discrepancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_live <= 1'b0;
    end else if (!phase) begin
      second_live <= live;
    end
  end

  always_ff @(posedge late_clk) begin
    second_buffer <= first_buffer;
    second_set <= first_set;
    second_bound <= first_bound;
    discrepancy <= partial ^ row_masked;
  end

  // parity weights of the entry's frame, low half then high half
  logic [31:0]  half;
  logic [223:0] weight;

  assign half = phase ? discrepancy[31:0] : discrepancy[63:32];
  assign weight = second_buffer ? parity_weight1 : parity_weight0;

  logic [7:0] level1 [16];
  logic [8:0] level2 [8];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level1[i] = 8'(weight[(2*i)*7 +: 7] & {7{half[2*i]}})
                + 8'(weight[(2*i+1)*7 +: 7] & {7{half[2*i+1]}});
    end
    for (int i = 0; i < 8; i++)
      level2[i] = 9'(level1[2*i]) + 9'(level1[2*i+1]);
  end

  logic [8:0] sum1 [8];

  always_ff @(posedge adder_clk) begin
    for (int i = 0; i < 8; i++)
      sum1[i] <= level2[i];
  end

  // one sum of eight terms, so that synthesis can build a carry-save tree
  logic [11:0] sum2;

  always_ff @(posedge adder_clk) begin
    sum2 <= 12'(sum1[0]) + 12'(sum1[1]) + 12'(sum1[2]) + 12'(sum1[3])
          + 12'(sum1[4]) + 12'(sum1[5]) + 12'(sum1[6]) + 12'(sum1[7]);
  end

  logic        third_buffer;
  logic [20:0] third_set;
  logic [8:0]  third_bound;
  logic [12:0] low_sum;

  // the bound is added to the low half, which holds while the high half is summed
  always_ff @(posedge early_clk) begin
    low_sum <= 13'(sum2) + 13'(third_bound);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      third_live <= 1'b0;
    end else if (!phase) begin
      third_live <= second_live;
    end
  end

  always_ff @(posedge late_clk) begin
    third_buffer <= second_buffer;
    third_set <= second_set;
    third_bound <= second_bound;
  end

  // metric of the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      result_live <= 1'b0;
    end else if (!phase) begin
      result_live <= third_live;
    end
  end

  always_ff @(posedge late_clk) begin
    result_buffer <= third_buffer;
    result_set <= third_set;
    result_metric <= 14'(low_sum) + 14'(sum2);
  end

endmodule
