module weevil_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  output logic        load_ready,
  input  logic        col_valid,
  input  logic        col_first,
  input  logic        col_last,
  input  logic [63:0] col_data,
  input  logic [6:0]  col_rel,
  input  logic        col_hard,
  input  logic [6:0]  col_k,
  input  logic        col_n128,

  input  logic [1:0]  buffer_free,
  output logic        row_write,
  output logic        row_buffer,
  output logic [5:0]  row_index,
  output logic [63:0] row_data,
  output logic        weight_write,
  output logic        weight_buffer,
  output logic [5:0]  weight_index,
  output logic [6:0]  weight_basis,
  output logic [6:0]  weight_parity,
  output logic        frame_commit,
  output logic        frame_buffer,
  output logic [6:0]  frame_k,
  output logic [6:0]  frame_m,
  output logic [63:0] frame_base,
  output logic [13:0] frame_metric0,
  output logic        frame_rank_deficient,

  input  logic        win_valid,
  output logic        win_ready,
  input  logic [13:0] win_metric,
  input  logic        win_shared_valid,
  input  logic [5:0]  win_shared,
  input  logic        win_a_valid,
  input  logic [5:0]  win_a,
  input  logic        win_b_valid,
  input  logic [5:0]  win_b,
  input  logic        win_skipped,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [13:0] res_metric,
  output logic        res_rank_deficient,
  output logic        res_skipped
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_SPEC,
    READ_SWEEP,
    READ_PLAIN
  } read_kind_t;

  typedef enum logic [3:0] {
    EMIT_IDLE,
    EMIT_PAD,
    EMIT_WAIT,
    EMIT_ROWS,
    EMIT_SPLIT,
    EMIT_REFILL,
    EMIT_FILL,
    EMIT_WEIGHTS,
    EMIT_COMMIT
  } emit_state_t;

  logic        elim_active;
  logic        elim_start;
  logic        elim_done;
  logic        walk_waiting;
  logic        walk_grant;
  logic        walk_busy;
  logic        walk_read;
  logic [3:0]  walk_bank;
  logic [5:0]  walk_address;
  logic        result_done;
  logic [1:0]  context_count;
  emit_state_t emit_state;

  // frame load
  logic        loading;
  logic [6:0]  load_index;
  logic [2:0]  load_area;
  logic [2:0]  in_flight;
  logic        pending_valid;
  logic [6:0]  pending_k;
  logic        pending_n128;
  logic [2:0]  pending_area;
  logic        load_start;
  logic        load_beat;
  logic [6:0]  beat_index;
  logic [2:0]  beat_area;
  logic [15:0] load_bank;

  // column stream, registered on entry
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [6:0]  beat_rel;
  logic        beat_hard;
  logic [6:0]  beat_k;
  logic        beat_n128;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= col_valid;
    beat_first <= col_first;
    beat_last  <= col_last;
    beat_data  <= col_data;
    beat_rel   <= col_rel;
    beat_hard  <= col_hard;
    beat_k     <= col_k;
    beat_n128  <= col_n128;
  end

  // ready falls while the first beat waits in its input register
  assign load_ready = ~loading & ~beat_valid & ~pending_valid & ~elim_active & (in_flight < 3'd4);
  assign load_start = beat_valid & beat_first & ~loading;
  assign load_beat  = beat_valid & (loading | load_start);
  assign beat_index = load_start ? 7'd0 : load_index;
  assign beat_area  = load_start ? load_area : pending_area;

  always_comb begin
    load_bank = '0;
    load_bank[beat_index[3:0]] = load_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading       <= 1'b0;
      load_index    <= '0;
      load_area     <= '0;
      pending_valid <= 1'b0;
      in_flight     <= '0;
    end else begin
      if (load_beat)
        load_index <= beat_index + 7'd1;
      if (load_start) begin
        loading      <= 1'b1;
        pending_k    <= beat_k;
        pending_n128 <= beat_n128;
        pending_area <= load_area;
      end
      if (load_beat & beat_last) begin
        loading       <= 1'b0;
        pending_valid <= 1'b1;
        load_area     <= load_area + 3'd1;
      end
      if (elim_start)
        pending_valid <= 1'b0;
      in_flight <= in_flight + 3'(load_start) - 3'(result_done);
    end
  end

  // reliabilities and hard decisions in reliability order
  logic [7:0] order_fifo [128];
  logic [7:0] order_out;
  logic       order_clk;
  logic       order_pop;
  logic       elim_n128;

  weevil_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (load_beat | order_pop),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_fifo[0] <= load_beat ? {beat_hard, beat_rel} : 8'd0;
    for (int x = 1; x < 128; x++)
      order_fifo[x] <= order_fifo[x - 1];
  end

  assign order_out = elim_n128 ? order_fifo[127] : order_fifo[63];

  // column banks
  logic [15:0]       read_enable;
  logic [15:0][5:0]  read_address;
  logic [15:0][63:0] read_data;
  logic [15:0]       write_enable;
  logic [15:0][5:0]  write_address;
  logic [15:0][63:0] write_data;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    weevil_rf_bank u_rf (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b])
    );
  end

  // elimination state
  logic [6:0]  elim_index;
  logic [6:0]  elim_count;
  logic [6:0]  elim_k;
  logic [6:0]  elim_m;
  logic [2:0]  elim_area;
  logic [6:0]  first_parity;
  logic        parity_seen;
  logic        row_valid;
  logic        plain_request;
  logic        sweep_active;
  logic [2:0]  sweep_row;
  logic [2:0]  sweep_low;
  logic [63:0] candidate_q;
  logic [63:0] select_q;
  logic [63:0] used;
  logic [6:0]  pivot_index;
  logic        found_q;
  read_kind_t  read_kind;
  logic [2:0]  read_row;
  read_kind_t  capture_kind;
  logic [2:0]  capture_row;

  logic [2:0]  last_row;
  logic [6:0]  last_index;
  logic        search;
  logic [63:0] candidate;
  logic [63:0] pick;
  logic        any;
  logic        found;
  logic        final_column;
  logic [2:0]  next_row;

  assign last_row     = elim_n128 ? 3'd7 : 3'd3;
  assign last_index   = elim_n128 ? 7'd127 : 7'd63;
  assign search       = elim_active & row_valid;
  assign candidate    = write_data[elim_index[3:0]];
  assign found        = search & any;
  assign final_column = (elim_index == last_index);
  assign next_row     = 3'((elim_index + 7'd1) >> 4);
  assign order_pop    = search;

  // pivot search loop
  weevil_engine_pick u_pick (
    .candidate (candidate & ~used),
    .pick      (pick),
    .found     (any)
  );

  logic pivot_clk;

  weevil_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (search | elim_start),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    candidate_q <= candidate;
    select_q    <= pick;
    pivot_index <= elim_index;
    used        <= elim_start ? 64'd0 : (used | pick);
  end

  // sweep capture, one row of all banks a cycle
  logic        capture_modify;
  logic        capture_plain;
  logic [63:0] sweep_vector;
  logic [15:0] flip;
  logic [15:0][63:0] modified;

  assign capture_modify = elim_active & ((capture_kind == READ_SWEEP) | ((capture_kind == READ_SPEC) & found_q));
  assign capture_plain  = elim_active & (capture_kind == READ_PLAIN);
  assign sweep_vector   = candidate_q & ~select_q;

  for (genvar b = 0; b < 16; b++) begin : g_sweep
    logic after_pivot;
    logic hit;

    assign after_pivot = {capture_row, 4'(b)} > pivot_index;
    assign hit         = |(read_data[b] & select_q);
    assign flip[b]     = capture_modify & after_pivot & hit;
    assign modified[b] = read_data[b] ^ ({64{flip[b]}} & sweep_vector);
  end

  // next state and read issue
  logic       elim_index_load;
  logic       row_valid_next;
  logic       sweep_active_next;
  logic [2:0] sweep_row_next;
  logic [2:0] sweep_low_next;
  logic [6:0] count_next;
  logic       spec_safe;
  read_kind_t issue_kind;
  logic [2:0] issue_row;

  assign spec_safe = ~((read_kind == READ_SWEEP) & (read_row == last_row))
                   & ~(capture_modify & (capture_row == last_row));

  always_comb begin
    elim_done         = 1'b0;
    elim_index_load   = 1'b0;
    row_valid_next    = row_valid;
    sweep_active_next = sweep_active;
    sweep_row_next    = sweep_row;
    sweep_low_next    = sweep_low;
    count_next        = elim_count + 7'(found);
    issue_kind        = READ_NONE;
    issue_row         = last_row;

    if ((capture_modify | capture_plain) & (capture_row == elim_index[6:4]))
      row_valid_next = 1'b1;

    if (search) begin
      if (final_column)
        elim_done = 1'b1;
      else
        elim_index_load = 1'b1;
      if (found | (elim_index[3:0] == 4'hf))
        row_valid_next = 1'b0;
    end

    if (sweep_active) begin
      issue_kind        = READ_SWEEP;
      issue_row         = sweep_row;
      sweep_row_next    = sweep_row - 3'd1;
      sweep_active_next = (sweep_row != sweep_low);
    end else if (found & ~final_column) begin
      // the speculative read of the last row already in flight is the first sweep read
      sweep_low_next = next_row;
      if (read_kind == READ_SPEC) begin
        if (last_row != next_row) begin
          issue_kind        = READ_SWEEP;
          issue_row         = last_row - 3'd1;
          sweep_row_next    = last_row - 3'd2;
          sweep_active_next = (last_row - 3'd1 != next_row);
        end
      end else begin
        issue_kind        = READ_SWEEP;
        issue_row         = last_row;
        sweep_row_next    = last_row - 3'd1;
        sweep_active_next = (last_row != next_row);
      end
    end else if (search & ~final_column & (elim_index[3:0] == 4'hf)) begin
      issue_kind = READ_PLAIN;
      issue_row  = next_row;
    end else if (plain_request) begin
      issue_kind = READ_PLAIN;
      issue_row  = elim_index[6:4];
    end else if (elim_active & row_valid_next & ~elim_done & spec_safe
                 & (count_next < elim_k)
                 & ((elim_index_load ? elim_index + 7'd1 : elim_index) != last_index)) begin
      issue_kind = READ_SPEC;
      issue_row  = last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      elim_active   <= 1'b0;
      row_valid     <= 1'b0;
      plain_request <= 1'b0;
      sweep_active  <= 1'b0;
      read_kind     <= READ_NONE;
      capture_kind  <= READ_NONE;
      found_q       <= 1'b0;
    end else begin
      read_kind    <= issue_kind;
      read_row     <= issue_row;
      capture_kind <= read_kind;
      capture_row  <= read_row;
      found_q      <= found;
      if (elim_start) begin
        elim_active   <= 1'b1;
        elim_index    <= '0;
        elim_count    <= '0;
        elim_k        <= pending_k;
        elim_m        <= {pending_n128, 6'd0} + 7'd64 - pending_k;
        elim_n128     <= pending_n128;
        elim_area     <= pending_area;
        first_parity  <= {pending_n128, 6'h3f};
        parity_seen   <= 1'b0;
        row_valid     <= 1'b0;
        plain_request <= 1'b1;
        sweep_active  <= 1'b0;
      end else if (elim_active) begin
        plain_request <= 1'b0;
        row_valid     <= row_valid_next;
        sweep_active  <= sweep_active_next;
        sweep_row     <= sweep_row_next;
        sweep_low     <= sweep_low_next;
        elim_count    <= count_next;
        if (search & ~found & ~parity_seen) begin
          first_parity <= elim_index;
          parity_seen  <= 1'b1;
        end
        if (elim_index_load)
          elim_index <= elim_index + 7'd1;
        if (elim_done)
          elim_active <= 1'b0;
      end
    end
  end

  // single column reads for recovery and refill, the refill has the port first and the walk waits
  logic        refill_read;
  logic [6:0]  refill_position;
  logic        fetch_read;
  logic [3:0]  fetch_bank;
  logic [5:0]  fetch_address;
  logic [1:0]  fetch_valid;
  logic [3:0]  fetch_stage_bank [2];
  logic [63:0] fetch_column;

  assign fetch_read    = walk_read | refill_read;
  assign fetch_bank    = refill_read ? refill_position[3:0] : walk_bank;
  assign fetch_address = refill_read ? {elim_area, refill_position[6:4]} : walk_address;

  always_ff @(posedge clk) begin
    if (rst)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[0], fetch_read};
    fetch_stage_bank[0] <= fetch_bank;
    fetch_stage_bank[1] <= fetch_stage_bank[0];
    if (fetch_valid[1])
      fetch_column <= read_data[fetch_stage_bank[1]];
  end

  // bank ports
  for (genvar b = 0; b < 16; b++) begin : g_port
    logic        data_clk;
    logic [63:0] data;

    weevil_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (load_bank[b] | capture_modify | capture_plain),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk)
      data <= load_bank[b] ? beat_data : modified[b];

    assign write_data[b] = data;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable[b]  <= 1'b0;
        write_enable[b] <= 1'b0;
      end else begin
        read_enable[b]  <= (issue_kind != READ_NONE) | (fetch_read & (fetch_bank == 4'(b)));
        write_enable[b] <= load_bank[b] | flip[b];
      end
      read_address[b]  <= fetch_read ? fetch_address : {elim_area, issue_row};
      write_address[b] <= load_bank[b] ? {beat_area, beat_index[6:4]} : {elim_area, capture_row};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !((issue_kind != READ_NONE) & fetch_read));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(walk_read & refill_read));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (load_bank & flip) == 16'd0);

  // classification, applied one cycle after the search
  logic       class_valid;
  logic [6:0] class_rel;
  logic       class_hard;
  logic [5:0] class_number;
  logic       parity_push;
  logic       basis_push;

  always_ff @(posedge clk) begin
    if (rst)
      class_valid <= 1'b0;
    else
      class_valid <= search;
    class_rel    <= order_out[6:0];
    class_hard   <= order_out[7];
    class_number <= elim_count[5:0];
  end

  assign parity_push = class_valid & ~found_q;
  assign basis_push  = class_valid & found_q;

  // frame output sequence
  logic       elim_finish;
  logic       context_push;
  logic       rank_deficient;
  logic       emit_buffer;
  logic [6:0] basis_fill;
  logic [6:0] parity_fill;
  logic [6:0] emit_count;
  logic [13:0] metric0;
  logic       basis_pad;
  logic       parity_pad;
  logic       rows_shift;
  logic       weights_shift;
  logic       refill_parity;
  logic [2:0] refill_stage;
  logic [6:0] refill_fill;
  logic       refill_push;
  logic       refill_pad;

  assign basis_pad     = (emit_state == EMIT_PAD) & ~basis_fill[6];
  assign parity_pad    = (emit_state == EMIT_PAD) & ~parity_fill[6];
  assign rows_shift    = (emit_state == EMIT_ROWS);
  assign weights_shift = (emit_state == EMIT_WEIGHTS);
  assign refill_read   = (emit_state == EMIT_REFILL) & refill_parity;
  assign refill_push   = refill_stage[2];
  assign refill_pad    = (emit_state == EMIT_FILL) & (refill_stage == 3'd0) & ~refill_fill[6];

  assign walk_grant = walk_waiting & ~elim_active;
  assign elim_start = pending_valid & ~loading & ~elim_active & ~elim_finish & ~context_push
                    & (emit_state == EMIT_IDLE) & (context_count < 2'd3)
                    & ~walk_waiting & ~walk_busy;

  // transpose buffer
  logic [63:0]      transpose_row;
  logic [5:0]       transpose_index;
  logic             transpose_hard;
  logic [63:0][5:0] index_by_row;
  logic [63:0]      hard_by_row;

  weevil_engine_transpose u_transpose (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (elim_start),
    .push_column  (parity_push | refill_push),
    .pad_column   (parity_pad | refill_pad),
    .column       (refill_push ? fetch_column[63:32] : candidate_q[31:0]),
    .set_row      (basis_push),
    .row_select   (select_q),
    .row_number   (class_number),
    .row_hard     (class_hard),
    .shift_rows   (rows_shift),
    .row_data     (transpose_row),
    .row_index    (transpose_index),
    .row_hard_bit (transpose_hard),
    .index_by_row (index_by_row),
    .hard_by_row  (hard_by_row)
  );

  // weight lists and base vector
  logic [6:0]   basis_weight  [64];
  logic [6:0]   parity_weight [64];
  logic [63:0]  base;
  logic [127:0] pivot_map;
  logic         basis_clk;
  logic         parity_clk;
  logic         base_clk;
  logic         map_clk;

  weevil_clock_gate u_basis_gate (
    .clk         (clk),
    .enable      (basis_push | basis_pad | weights_shift),
    .test_enable (scan_en),
    .gated_clk   (basis_clk)
  );

  always_ff @(posedge basis_clk) begin
    for (int x = 0; x < 63; x++)
      basis_weight[x] <= basis_weight[x + 1];
    basis_weight[63] <= basis_push ? class_rel : 7'd0;
  end

  weevil_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (parity_push | parity_pad | weights_shift),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    for (int x = 0; x < 63; x++)
      parity_weight[x] <= parity_weight[x + 1];
    parity_weight[63] <= parity_push ? class_rel : 7'd0;
  end

  weevil_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (parity_push | parity_pad | rows_shift | weights_shift),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  // hard decisions of parity positions first, then each row adds its own if its basis bit is set
  always_ff @(posedge base_clk) begin
    if (rows_shift)
      base <= base ^ ({64{transpose_hard}} & transpose_row);
    else if (weights_shift)
      base <= {base[0], base[63:1]};
    else
      base <= {parity_push & class_hard, base[63:1]};
  end

  weevil_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (class_valid),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk)
    pivot_map <= {found_q, pivot_map[127:1]};

  assign refill_parity = ~pivot_map[elim_n128 ? refill_position : {1'b1, refill_position[5:0]}];

  always_ff @(posedge clk) begin
    if (rst) begin
      elim_finish  <= 1'b0;
      context_push <= 1'b0;
      emit_state   <= EMIT_IDLE;
      emit_buffer  <= 1'b0;
    end else begin
      elim_finish  <= elim_done;
      context_push <= elim_finish;
      case (emit_state)
        EMIT_IDLE: begin
          if (elim_finish)
            emit_state <= (elim_count != elim_k) ? EMIT_WAIT : EMIT_PAD;
        end
        EMIT_PAD: begin
          if (basis_fill[6] & parity_fill[6])
            emit_state <= EMIT_WAIT;
        end
        EMIT_WAIT: begin
          if (buffer_free[emit_buffer])
            emit_state <= rank_deficient ? EMIT_COMMIT : EMIT_ROWS;
        end
        EMIT_ROWS: begin
          if (emit_count == elim_k - 7'd1)
            emit_state <= EMIT_WEIGHTS;
          else if (emit_count == 7'd31)
            emit_state <= EMIT_SPLIT;
        end
        EMIT_SPLIT: begin
          emit_state <= EMIT_REFILL;
        end
        EMIT_REFILL: begin
          if (refill_position == last_index)
            emit_state <= EMIT_FILL;
        end
        EMIT_FILL: begin
          if (refill_fill[6])
            emit_state <= EMIT_ROWS;
        end
        EMIT_WEIGHTS: begin
          if (emit_count == 7'd63)
            emit_state <= EMIT_COMMIT;
        end
        EMIT_COMMIT: begin
          emit_state  <= EMIT_IDLE;
          emit_buffer <= ~emit_buffer;
        end
        default: emit_state <= EMIT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (elim_start) begin
      basis_fill  <= '0;
      parity_fill <= '0;
    end else begin
      basis_fill  <= basis_fill + 7'(basis_push | basis_pad);
      parity_fill <= parity_fill + 7'(parity_push | parity_pad);
    end

    if (elim_finish) begin
      rank_deficient <= (elim_count != elim_k);
      metric0        <= '0;
    end else if (weights_shift & base[0]) begin
      metric0 <= metric0 + 14'(parity_weight[0]);
    end

    if ((emit_state == EMIT_WAIT) | (rows_shift & (emit_count == elim_k - 7'd1)))
      emit_count <= '0;
    else if (rows_shift | weights_shift)
      emit_count <= emit_count + 7'd1;

    // positions ahead of the first parity column are all pivots
    if (emit_state == EMIT_SPLIT) begin
      refill_position <= first_parity;
      refill_fill     <= '0;
    end else begin
      if (emit_state == EMIT_REFILL)
        refill_position <= refill_position + 7'd1;
      refill_fill <= refill_fill + 7'(refill_push | refill_pad);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      refill_stage <= '0;
    else
      refill_stage <= {refill_stage[1:0], refill_read};
  end

  assign row_write     = rows_shift;
  assign row_buffer    = emit_buffer;
  assign row_index     = transpose_index;
  assign row_data      = transpose_row;
  assign weight_write  = weights_shift;
  assign weight_buffer = emit_buffer;
  assign weight_index  = emit_count[5:0];
  assign weight_basis  = basis_weight[0];
  assign weight_parity = parity_weight[0];

  assign frame_commit         = (emit_state == EMIT_COMMIT);
  assign frame_buffer         = emit_buffer;
  assign frame_k              = elim_k;
  assign frame_m              = elim_m;
  assign frame_base           = base;
  assign frame_metric0        = metric0;
  assign frame_rank_deficient = rank_deficient;

  // message recovery
  weevil_engine_recover u_recover (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .push                (context_push),
    .push_area           (elim_area),
    .push_k              (elim_k),
    .push_n128           (elim_n128),
    .push_rank_deficient (rank_deficient),
    .push_index          (index_by_row),
    .push_hard           (hard_by_row),
    .push_pivots         (pivot_map),
    .context_count       (context_count),
    .win_valid           (win_valid),
    .win_ready           (win_ready),
    .win_metric          (win_metric),
    .win_shared_valid    (win_shared_valid),
    .win_shared          (win_shared),
    .win_a_valid         (win_a_valid),
    .win_a               (win_a),
    .win_b_valid         (win_b_valid),
    .win_b               (win_b),
    .win_skipped         (win_skipped),
    .walk_waiting        (walk_waiting),
    .walk_grant          (walk_grant),
    .walk_stall          (refill_read),
    .walk_busy           (walk_busy),
    .walk_read           (walk_read),
    .walk_bank           (walk_bank),
    .walk_address        (walk_address),
    .column              (fetch_column),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_metric          (res_metric),
    .res_rank_deficient  (res_rank_deficient),
    .res_skipped         (res_skipped),
    .result_done         (result_done)
  );

endmodule
