module weevil_engine_recover (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              push,
  input  logic [2:0]        push_area,
  input  logic [6:0]        push_k,
  input  logic              push_n128,
  input  logic              push_rank_deficient,
  input  logic [63:0][5:0]  push_index,
  input  logic [63:0]       push_hard,
  input  logic [127:0]      push_pivots,
  output logic [1:0]        context_count,

  input  logic              win_valid,
  output logic              win_ready,
  input  logic [13:0]       win_metric,
  input  logic              win_shared_valid,
  input  logic [5:0]        win_shared,
  input  logic              win_a_valid,
  input  logic [5:0]        win_a,
  input  logic              win_b_valid,
  input  logic [5:0]        win_b,
  input  logic              win_skipped,

  output logic              walk_waiting,
  input  logic              walk_grant,
  input  logic              walk_stall,
  output logic              walk_busy,
  output logic              walk_read,
  output logic [3:0]        walk_bank,
  output logic [5:0]        walk_address,
  input  logic [63:0]       column,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [63:0]       res_data,
  output logic [13:0]       res_metric,
  output logic              res_rank_deficient,
  output logic              res_skipped,
  output logic              result_done
);

  typedef enum logic [2:0] {
    REC_IDLE,
    REC_PREP,
    REC_WAIT,
    REC_WALK,
    REC_DRAIN,
    REC_RESULT
  } rec_state_t;

  // frame contexts, oldest in entry 0
  logic [2:0]       context_area   [3];
  logic [6:0]       context_k      [3];
  logic             context_n128   [3];
  logic             context_rank   [3];
  logic [63:0][5:0] context_index  [3];
  logic [63:0]      context_hard   [3];
  logic [127:0]     context_pivots [3];
  logic [2:0]       context_clk;
  logic             pop;

  for (genvar x = 0; x < 3; x++) begin : g_context
    logic             load_new;
    logic             load_next;
    logic [2:0]       area;
    logic [6:0]       k;
    logic             n128;
    logic             rank;
    logic [63:0][5:0] index;
    logic [63:0]      hard;
    logic [127:0]     pivots;

    assign load_new  = push & (pop ? (context_count == 2'(x + 1)) : (context_count == 2'(x)));
    assign load_next = pop & ~load_new & (x < 2);

    weevil_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_new | load_next),
      .test_enable (scan_en),
      .gated_clk   (context_clk[x])
    );

    if (x < 2) begin : g_shift
      always_ff @(posedge context_clk[x]) begin
        area   <= load_new ? push_area : context_area[x + 1];
        k      <= load_new ? push_k : context_k[x + 1];
        n128   <= load_new ? push_n128 : context_n128[x + 1];
        rank   <= load_new ? push_rank_deficient : context_rank[x + 1];
        index  <= load_new ? push_index : context_index[x + 1];
        hard   <= load_new ? push_hard : context_hard[x + 1];
        pivots <= load_new ? push_pivots : context_pivots[x + 1];
      end
    end else begin : g_top
      always_ff @(posedge context_clk[x]) begin
        area   <= push_area;
        k      <= push_k;
        n128   <= push_n128;
        rank   <= push_rank_deficient;
        index  <= push_index;
        hard   <= push_hard;
        pivots <= push_pivots;
      end
    end

    assign context_area[x]   = area;
    assign context_k[x]      = k;
    assign context_n128[x]   = n128;
    assign context_rank[x]   = rank;
    assign context_index[x]  = index;
    assign context_hard[x]   = hard;
    assign context_pivots[x] = pivots;
  end

  always_ff @(posedge clk) begin
    if (rst)
      context_count <= '0;
    else
      context_count <= context_count + 2'(push) - 2'(pop);
  end

  // recovery sequence
  rec_state_t  state;
  logic [1:0]  step;
  logic [2:0]  member_valid;
  logic [5:0]  member [2];
  logic [6:0]  walk_index;
  logic [63:0] word;
  logic [2:0]  stage_valid;
  logic        accept;
  logic        prep;
  logic        apply;

  assign win_ready = (state == REC_IDLE) & (context_count != 2'd0);
  assign accept    = win_valid & win_ready;
  assign prep      = (state == REC_PREP);
  assign apply     = stage_valid[2];
  assign pop       = (state == REC_RESULT) & res_ready;
  assign result_done = pop;

  // pivot row of an mrb index, the index held in a register for timing
  logic [5:0]  compare_index;
  logic [63:0] match;
  logic [63:0] pivot_rows;

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      pivot_rows[r] = 7'(r) < context_k[0];
      match[r]      = pivot_rows[r] & (context_index[0][r] == compare_index);
    end
  end

  // replay step, one stored pivot column a cycle
  logic        parity;
  logic [63:0] word_next;

  assign parity = ^(word & column & ~match);

  always_comb begin
    word_next = word;
    if (accept)
      word_next = context_rank[0] ? 64'd0 : context_hard[0];
    else if (prep && member_valid[0])
      word_next = word ^ match;
    else if (apply)
      word_next = word ^ (match & {64{parity}});
  end

  logic word_clk;

  weevil_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept | prep | apply),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= word_next;

  // walk over the columns, last first
  logic [6:0] pivot_position;
  logic       walk_hold;

  assign pivot_position = context_n128[0] ? walk_index : {1'b1, walk_index[5:0]};
  assign walk_waiting   = (state == REC_WAIT);
  assign walk_busy      = (state == REC_WALK) | (state == REC_DRAIN);
  assign walk_hold      = walk_stall & context_pivots[0][pivot_position];
  assign walk_read      = (state == REC_WALK) & context_pivots[0][pivot_position] & ~walk_stall;
  assign walk_bank      = walk_index[3:0];
  assign walk_address   = {context_area[0], walk_index[6:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= REC_IDLE;
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], walk_read};
      case (state)
        REC_IDLE: begin
          if (accept)
            state <= context_rank[0] ? REC_RESULT : REC_PREP;
        end
        REC_PREP: begin
          if (step == 2'd2)
            state <= REC_WAIT;
        end
        REC_WAIT: begin
          if (walk_grant)
            state <= REC_WALK;
        end
        REC_WALK: begin
          if ((walk_index == 7'd0) & ~walk_hold)
            state <= REC_DRAIN;
        end
        REC_DRAIN: begin
          if (stage_valid == 3'd0)
            state <= REC_RESULT;
        end
        REC_RESULT: begin
          if (res_ready)
            state <= REC_IDLE;
        end
        default: state <= REC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step          <= 2'd0;
      member_valid  <= {win_b_valid, win_a_valid, win_shared_valid};
      member[0]     <= win_a;
      member[1]     <= win_b;
      compare_index <= win_shared;
      res_metric   <= context_rank[0] ? 14'd0 : win_metric;
      res_skipped  <= ~context_rank[0] & win_skipped;
      res_rank_deficient <= context_rank[0];
    end
    if (prep) begin
      step          <= step + 2'd1;
      member_valid  <= member_valid >> 1;
      compare_index <= member[step[0]];
    end

    if (walk_grant) begin
      walk_index    <= context_n128[0] ? 7'd127 : 7'd63;
      compare_index <= 6'(context_k[0] - 7'd1);
    end else if ((state == REC_WALK) & ~walk_hold) begin
      walk_index <= walk_index - 7'd1;
    end
    if (apply)
      compare_index <= compare_index - 6'd1;
  end

  assign res_valid = (state == REC_RESULT);
  assign res_data  = word;

endmodule
