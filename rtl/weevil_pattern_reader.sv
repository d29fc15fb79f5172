module weevil_pattern_reader #(
  parameter int LANES = 16,
  parameter int WORDS = (LANES > 16) ? 3 : 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  pat_req,
  input  logic                  pat_write,
  input  logic [8:0]            pat_address,
  input  logic [255:0]          pat_wdata,
  output logic                  pat_ack,
  output logic [255:0]          pat_rdata,

  input  logic                  row_write,
  input  logic                  row_buffer,
  input  logic [5:0]            row_index,
  input  logic [63:0]           row_data,
  input  logic                  weight_write,
  input  logic                  weight_buffer,
  input  logic [5:0]            weight_index,
  input  logic [6:0]            weight_basis,
  input  logic                  commit,
  input  logic                  commit_buffer,
  input  logic [6:0]            commit_k,
  input  logic [63:0]           commit_base,
  input  logic                  commit_rank_deficient,
  input  logic                  commit_ready,
  input  logic                  commit_ready_buffer,

  input  logic [1:0]            slot_free,
  output logic [1:0]            start,
  output logic [1:0]            start_gen,

  output logic [LANES-1:0]      lane_eval,
  output logic [LANES-1:0]      lane_buffer,
  output logic [LANES-1:0]      lane_gen,
  output logic [LANES-1:0]      lane_a_valid,
  output logic [LANES*6-1:0]    lane_a,
  output logic [LANES-1:0]      lane_b_valid,
  output logic [LANES*6-1:0]    lane_b,
  output logic [LANES*8-1:0]    lane_pair,
  output logic [LANES*2-1:0]    lane_slot,

  output logic [WORDS*64-1:0]   slot_shared_row,
  output logic [WORDS*7-1:0]    slot_weight,
  output logic [WORDS-1:0]      slot_shared_valid,
  output logic [WORDS*6-1:0]    slot_shared,

  output logic [1:0]            round_end,
  output logic [1:0]            round_skipped,
  output logic [4:0]            skip_count
);

  // a word is checked in CHUNKS cycles, GROUP entries a cycle, at least as fast as the lanes take it
  localparam int CHUNKS = (LANES > 16) ? 1 : (LANES > 8) ? 2 : 4;
  localparam int GROUP = 16 / CHUNKS;
  localparam int DEPTH = WORDS + 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 23;

  // every cut and every round is a multiple of STEP entries, so the offset bits below it stay zero
  localparam int STEP = ((LANES % 16) == 0) ? 16 : ((LANES % 8) == 0) ? 8 : ((LANES % 4) == 0) ? 4 : ((LANES % 2) == 0) ? 2 : 1;
  localparam logic [3:0] OFFSET_MASK = 4'(16 - STEP);

  logic phase;

  always_ff @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // frame registers
  logic [6:0]  frame_k [2];
  logic [63:0] frame_base [2];
  logic        frame_null [2];
  logic        committed [2];
  logic [6:0]  basis_weight [2][64];

  for (genvar b = 0; b < 2; b++) begin : g_frame
    logic        frame_clk;
    logic [6:0]  k_q;
    logic [63:0] base_q;
    logic        null_q;

    weevil_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (commit && commit_buffer == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
      k_q <= commit_k;
      base_q <= commit_base;
      null_q <= commit_rank_deficient;
    end

    assign frame_k[b] = k_q;
    assign frame_base[b] = base_q;
    assign frame_null[b] = null_q;

    // one gate per table entry is far smaller than an enable on every bit
    for (genvar j = 0; j < 64; j++) begin : g_basis
      logic       basis_clk;
      logic [6:0] basis_q;

      weevil_clock_gate u_basis_gate (
        .clk         (clk),
        .enable      (weight_write && weight_buffer == 1'(b) && weight_index == 6'(j)),
        .test_enable (scan_en),
        .gated_clk   (basis_clk)
      );

      always_ff @(posedge basis_clk) begin
        basis_q <= weight_basis;
      end

      assign basis_weight[b][j] = basis_q;
    end
  end

  // issue of pattern words
  logic                  reading;
  logic                  read_buffer;
  logic [8:0]            read_word;
  logic                  read_null;
  logic [1:0]            read_gen;
  logic                  list_known;
  logic [8:0]            list_last;
  logic                  waiting;
  logic [1:0]            gap;
  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] count;
  logic                  issue;
  logic                  issue_last;
  logic                  push;

  assign issue = reading && gap == 2'd0 && !waiting
              && (32'(count) + 32'(in_flight) < DEPTH);
  assign issue_last = read_null || read_word == 9'd511
                   || (list_known && read_word == list_last);

  // pattern table access from the host, in cycles without a word read
  logic pattern_busy;
  logic serve;

  assign serve = pat_req && !pattern_busy && !issue;

  logic [7:0]   ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata [8];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (rst)
        ram_enable[m] <= 1'b0;
      else if (issue)
        ram_enable[m] <= !read_null && read_word[8:6] == 3'(m);
      else
        ram_enable[m] <= serve && pat_address[8:6] == 3'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ram_write <= 1'b0;
      ram_address <= read_word[5:0];
    end else begin
      ram_write <= serve && pat_write;
      ram_address <= pat_address[5:0];
    end
  end

  // the host holds the write data from request to acknowledge, so no enable is needed
  always_ff @(posedge clk) begin
    ram_wdata <= pat_wdata;
  end

  for (genvar m = 0; m < 8; m++) begin : g_pattern_ram
    weevil_ram_pattern u_ram (
      .clk        (clk),
      .enable     (ram_enable[m]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_wdata),
      .read_data  (ram_rdata[m])
    );
  end

  // word and host returns, two cycles after the access
  logic       first_valid;
  logic       first_host;
  logic       first_host_read;
  logic [2:0] first_macro;
  logic       first_buffer;
  logic       first_gen;
  logic       first_null;
  logic       first_waiting;
  logic [8:0] first_word;
  logic       second_valid;
  logic       second_host;
  logic       second_host_read;
  logic [2:0] second_macro;
  logic       second_buffer;
  logic       second_gen;
  logic       second_null;
  logic       second_waiting;
  logic [8:0] second_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_host <= 1'b0;
      second_valid <= 1'b0;
      second_host <= 1'b0;
    end else begin
      first_valid <= issue;
      first_host <= serve;
      second_valid <= first_valid;
      second_host <= first_host;
    end
  end

  always_ff @(posedge clk) begin
    first_host_read <= !pat_write;
    first_macro <= issue ? read_word[8:6] : pat_address[8:6];
    first_buffer <= read_buffer;
    first_gen <= read_gen[read_buffer];
    first_null <= read_null;
    first_waiting <= !issue_last && !list_known;
    first_word <= read_word;
    second_host_read <= first_host_read;
    second_macro <= first_macro;
    second_buffer <= first_buffer;
    second_gen <= first_gen;
    second_null <= first_null;
    second_waiting <= first_waiting;
    second_word <= first_word;
  end

  logic [255:0] selected;

  always_comb begin
    selected = ram_rdata[0];
    for (int m = 1; m < 8; m++) begin
      if (second_macro == 3'(m))
        selected = ram_rdata[m];
    end
  end

  // host read data and acknowledge
  logic host_clk;

  weevil_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (second_host && second_host_read),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    pat_rdata <= selected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_busy <= 1'b0;
      pat_ack <= 1'b0;
    end else begin
      pat_ack <= second_host;
      if (serve)
        pattern_busy <= 1'b1;
      else if (pat_ack)
        pattern_busy <= 1'b0;
    end
  end

  // word stage
  logic word_clk;
  logic load_clk;

  weevil_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_flight != '0 || count != '0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  weevil_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  logic [6:0]            word_header;
  logic [239:0]          word_entries;
  logic                  word_valid;
  logic                  word_buffer;
  logic                  word_gen;
  logic                  word_first;
  logic                  word_last;
  logic [INDEX_BITS-1:0] word_slot;
  logic [INDEX_BITS-1:0] fill;
  logic [1:0]            chunk;
  logic [239:0]          entry_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (second_valid) begin
      word_valid <= 1'b1;
    end else if (32'(chunk) == CHUNKS - 1) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    if (second_valid) begin
      chunk <= 2'd0;
    end else begin
      chunk <= chunk + 2'd1;
    end
  end

  // a rank-deficient frame reads no word, so only the valid bits of the stale output are cleared
  always_comb begin
    entry_mask = '1;
    for (int e = 0; e < 16; e++)
      entry_mask[e*15 + 14] = !second_null;
  end

  always_ff @(posedge load_clk) begin
    word_header <= {selected[6] && !second_null, selected[5:0]};
    word_entries <= selected[255:16] & entry_mask;
    word_buffer <= second_buffer;
    word_gen <= second_gen;
    word_first <= second_word == 9'd0;
    word_last <= second_null || selected[7] || second_word == 9'd511;
    word_slot <= fill;
  end

  // queue slots are handed out in read order
  always_ff @(posedge clk) begin
    if (rst)
      fill <= '0;
    else if (second_valid)
      fill <= (32'(fill) == DEPTH - 1) ? '0 : fill + 1'b1;
  end

  // the list length is learnt on the first frame after a table write
  always_ff @(posedge clk) begin
    if (rst) begin
      list_known <= 1'b0;
    end else if (serve && pat_write) begin
      list_known <= 1'b0;
    end else if (issue && !read_null && read_word == 9'd511) begin
      list_known <= 1'b1;
    end else if (second_valid && second_waiting && selected[7]) begin
      list_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !list_known)
      list_last <= read_word;
  end

  // shared row of the word, xor the base vector
  logic                  shared_read;
  logic [6:0]            shared_address;
  logic [63:0]           shared_data;
  logic                  shared_hit;
  logic                  shared_buffer;
  logic                  shared_write;
  logic [6:0]            shared_write_address;
  logic [63:0]           shared_write_data;
  logic [63:0]           shared_word;
  logic                  shared_issued;
  logic                  shared_returned;
  logic [INDEX_BITS-1:0] issued_slot;
  logic [INDEX_BITS-1:0] returned_slot;

  always_ff @(posedge clk) begin
    if (rst)
      shared_read <= 1'b0;
    else
      shared_read <= second_valid && !second_null && selected[6];
  end

  always_ff @(posedge clk) begin
    shared_address <= {second_buffer, selected[5:0]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      shared_write <= 1'b0;
    else
      shared_write <= row_write;
  end

  always_ff @(posedge clk) begin
    shared_write_address <= {row_buffer, row_index};
    shared_write_data <= row_data;
  end

  weevil_rf_lane u_shared_rf (
    .clk           (clk),
    .read_enable   (shared_read),
    .read_address  (shared_address),
    .read_data     (shared_data),
    .write_enable  (shared_write),
    .write_address (shared_write_address),
    .write_data    (shared_write_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      shared_issued <= 1'b0;
      shared_returned <= 1'b0;
    end else begin
      shared_issued <= second_valid;
      shared_returned <= shared_issued;
    end
  end

  always_ff @(posedge clk) begin
    shared_hit <= shared_read;
    shared_buffer <= shared_address[6];
    issued_slot <= fill;
    returned_slot <= issued_slot;
  end

  assign shared_word = (shared_data & {64{shared_hit}}) ^ frame_base[shared_buffer];

  // skip rules and bounds, GROUP entries a cycle
  logic [6:0]  k;
  logic        shared_valid;
  logic [5:0]  shared_position;
  logic [6:0]  table_row [64];
  logic [6:0]  shared_weight;

  assign k = frame_k[word_buffer];
  assign shared_valid = word_header[6];
  assign shared_position = word_header[5:0];
  assign shared_weight = shared_valid ? table_row[shared_position] : 7'd0;

  always_comb begin
    for (int j = 0; j < 64; j++)
      table_row[j] = basis_weight[word_buffer][j];
  end

  logic [GROUP-1:0]      check_skip;
  logic [ENTRY_BITS-1:0] check_entry [GROUP];

  always_comb begin
    for (int g = 0; g < GROUP; g++) begin
      logic [14:0] field;
      logic        valid;
      logic        a_valid;
      logic [5:0]  a;
      logic        b_valid;
      logic [5:0]  b;
      logic        out_of_range;
      logic        repeated;
      logic [7:0]  pair;
      field = word_entries[g*15 +: 15];
      for (int c = 1; c < CHUNKS; c++) begin
        if (32'(chunk) == c)
          field = word_entries[(c*GROUP + g)*15 +: 15];
      end
      valid = field[14];
      b_valid = field[13];
      b = field[12:7];
      a_valid = field[6];
      a = field[5:0];
      out_of_range = (a_valid && {1'b0, a} >= k)
                  || (b_valid && {1'b0, b} >= k)
                  || (shared_valid && {1'b0, shared_position} >= k);
      repeated = (a_valid && b_valid && a == b)
              || (a_valid && shared_valid && a == shared_position)
              || (b_valid && shared_valid && b == shared_position);
      pair = (a_valid ? 8'(table_row[a]) : 8'd0) + (b_valid ? 8'(table_row[b]) : 8'd0);
      check_skip[g] = word_valid && valid && (out_of_range || repeated);
      check_entry[g] = {pair, b, b_valid, a, a_valid, valid && !(out_of_range || repeated)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      skip_count <= 5'd0;
    else
      skip_count <= 5'($countones(check_skip));
  end

  logic checked_ready;

  always_ff @(posedge clk) begin
    if (rst)
      checked_ready <= 1'b0;
    else
      checked_ready <= word_valid && 32'(chunk) == CHUNKS - 1;
  end

  assign push = checked_ready;

  // queue slots, written in place by the checks and by the shared row
  logic [ENTRY_BITS-1:0] queue_entry [DEPTH][16];
  logic [63:0]           queue_shared_row [DEPTH];
  logic [6:0]            queue_weight [DEPTH];
  logic                  queue_shared_valid [DEPTH];
  logic [5:0]            queue_shared [DEPTH];
  logic                  queue_buffer [DEPTH];
  logic                  queue_gen [DEPTH];
  logic                  queue_first [DEPTH];
  logic                  queue_last [DEPTH];
  logic                  queue_skipped [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        chunk_clk [CHUNKS];
    logic        row_clk;
    logic [63:0] row_q;
    logic [6:0]  weight_q;
    logic        shared_valid_q;
    logic [5:0]  shared_q;
    logic        buffer_q;
    logic        gen_q;
    logic        first_q;
    logic        last_q;
    logic        skipped_q;

    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      weevil_clock_gate u_chunk_gate (
        .clk         (clk),
        .enable      (word_valid && 32'(word_slot) == i && 32'(chunk) == c),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk[c])
      );

      for (genvar g = 0; g < GROUP; g++) begin : g_entry
        logic [ENTRY_BITS-1:0] entry_q;

        always_ff @(posedge chunk_clk[c]) begin
          entry_q <= check_entry[g];
        end

        assign queue_entry[i][c*GROUP + g] = entry_q;
      end
    end

    always_ff @(posedge chunk_clk[0]) begin
      weight_q <= shared_weight;
      shared_valid_q <= shared_valid;
      shared_q <= shared_position;
      buffer_q <= word_buffer;
      gen_q <= word_gen;
      first_q <= word_first;
      last_q <= word_last;
    end

    always_ff @(posedge clk) begin
      if (word_valid && 32'(word_slot) == i)
        skipped_q <= (chunk != 2'd0 && skipped_q) || |check_skip;
    end

    weevil_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (shared_returned && 32'(returned_slot) == i),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= shared_word;
    end

    assign queue_shared_row[i] = row_q;
    assign queue_weight[i] = weight_q;
    assign queue_shared_valid[i] = shared_valid_q;
    assign queue_shared[i] = shared_q;
    assign queue_buffer[i] = buffer_q;
    assign queue_gen[i] = gen_q;
    assign queue_first[i] = first_q;
    assign queue_last[i] = last_q;
    assign queue_skipped[i] = skipped_q;
  end

  // issue and frame control
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_buffer <= 1'b0;
      read_word <= '0;
      read_null <= 1'b0;
      read_gen <= '0;
      waiting <= 1'b0;
      gap <= '0;
      committed[0] <= 1'b0;
      committed[1] <= 1'b0;
    end else begin
      if (commit_ready)
        committed[commit_ready_buffer] <= 1'b1;

      if (gap != 2'd0)
        gap <= gap - 2'd1;

      if (!reading && committed[read_buffer]) begin
        reading <= 1'b1;
        read_word <= '0;
        read_null <= frame_null[read_buffer];
        read_gen[read_buffer] <= ~read_gen[read_buffer];
        committed[read_buffer] <= 1'b0;
      end else if (issue) begin
        gap <= 2'(CHUNKS - 1);
        if (issue_last) begin
          reading <= 1'b0;
          read_buffer <= ~read_buffer;
        end else if (list_known) begin
          read_word <= read_word + 9'd1;
        end else begin
          waiting <= 1'b1;
        end
      end else if (second_valid && second_waiting) begin
        waiting <= 1'b0;
        if (selected[7]) begin
          reading <= 1'b0;
          read_buffer <= ~read_buffer;
        end else begin
          read_word <= read_word + 9'd1;
        end
      end
    end
  end

  // window of the oldest WORDS words, read in place
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] window_slot [WORDS];
  logic                  window_first [WORDS];
  logic                  window_last [WORDS];
  logic                  window_buffer [WORDS];
  logic                  window_gen [WORDS];
  logic                  window_skipped [WORDS];

  always_comb begin
    for (int j = 0; j < WORDS; j++) begin
      window_slot[j] = (32'(head) + j >= DEPTH) ? INDEX_BITS'(32'(head) + j - DEPTH) : INDEX_BITS'(32'(head) + j);
      window_first[j] = queue_first[window_slot[j]];
      window_last[j] = queue_last[window_slot[j]];
      window_buffer[j] = queue_buffer[window_slot[j]];
      window_gen[j] = queue_gen[window_slot[j]];
      window_skipped[j] = queue_skipped[window_slot[j]];
    end
  end

  // dealing, one round every two cycles
  logic [3:0] offset;
  logic [5:0] cut;
  logic [5:0] dealt;
  logic       boundary;
  logic       blocked;
  logic       more_coming;
  logic       deal;
  logic [5:0] reach;
  logic [1:0] pops;

  assign more_coming = reading || in_flight != '0 || committed[read_buffer];

  always_comb begin
    cut = 6'(WORDS * 16) - 6'(offset);
    boundary = 1'b0;
    blocked = 1'b0;
    for (int j = WORDS - 1; j >= 0; j--) begin
      logic [5:0] position;
      position = 6'(j * 16) - 6'(offset);
      if (32'(count) <= j) begin
        cut = (j == 0) ? 6'd0 : position;
        boundary = (j > 0) && window_last[j > 0 ? j - 1 : 0];
        blocked = 1'b0;
      end else if (window_first[j] && !slot_free[window_buffer[j]] && (j > 0 || offset == 4'd0)) begin
        cut = (j == 0) ? 6'd0 : position;
        boundary = (j > 0) && window_last[j > 0 ? j - 1 : 0];
        blocked = 1'b1;
      end
    end
  end

  always_comb begin
    if (cut >= 6'(LANES)) begin
      dealt = 6'(LANES);
      deal = 1'b1;
    end else begin
      dealt = cut;
      deal = cut != 6'd0 && boundary && (blocked || !more_coming);
    end
  end

  assign reach = 6'(offset) + dealt;
  assign pops = (phase && deal) ? reach[5:4] : 2'd0;

  logic [ENTRY_BITS-1:0] window [WORDS*16];
  logic [ENTRY_BITS-1:0] shifted [5][WORDS*16];

  always_comb begin
    for (int j = 0; j < WORDS; j++) begin
      for (int e = 0; e < 16; e++)
        window[j*16 + e] = queue_entry[window_slot[j]][e];
    end
    for (int i = 0; i < WORDS * 16; i++)
      shifted[0][i] = window[i];
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < WORDS * 16; i++) begin
        if (offset[3-s] && i + (8 >> s) < WORDS * 16)
          shifted[s+1][i] = shifted[s][i + (8 >> s)];
        else if (offset[3-s])
          shifted[s+1][i] = '0;
        else
          shifted[s+1][i] = shifted[s][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      lane_eval <= '0;
      start <= '0;
      round_end <= '0;
      round_skipped <= '0;
    end else begin
      start <= '0;
      if (phase) begin
        lane_eval <= '0;
        round_end <= '0;
        round_skipped <= '0;
        if (deal) begin
          offset <= reach[3:0] & OFFSET_MASK;
          for (int l = 0; l < LANES; l++) begin
            if (6'(l) < dealt)
              lane_eval[l] <= shifted[4][l][0];
          end
          for (int j = 0; j < WORDS; j++) begin
            logic [5:0] position;
            position = 6'(j * 16) - 6'(offset);
            if (window_first[j] && (j > 0 || offset == 4'd0) && position < dealt && 32'(count) > j)
              start[window_buffer[j]] <= 1'b1;
            if (32'(pops) > j) begin
              if (window_last[j])
                round_end[window_buffer[j]] <= 1'b1;
              if (window_skipped[j])
                round_skipped[window_buffer[j]] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // entry and word fields change only in rounds
  logic deal_clk;

  weevil_clock_gate u_deal_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (deal_clk)
  );

  always_ff @(posedge deal_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0] position;
      logic [1:0] slot;
      position = 6'(offset) + 6'(l);
      slot = 2'(position >> 4);
      lane_a_valid[l] <= shifted[4][l][1];
      lane_a[l*6 +: 6] <= shifted[4][l][7:2];
      lane_b_valid[l] <= shifted[4][l][8];
      lane_b[l*6 +: 6] <= shifted[4][l][14:9];
      lane_pair[l*8 +: 8] <= shifted[4][l][22:15];
      lane_slot[l*2 +: 2] <= slot;
      lane_buffer[l] <= window_buffer[0];
      lane_gen[l] <= window_gen[0];
      for (int j = 1; j < WORDS; j++) begin
        if (slot == 2'(j)) begin
          lane_buffer[l] <= window_buffer[j];
          lane_gen[l] <= window_gen[j];
        end
      end
    end
    for (int j = 0; j < WORDS; j++) begin
      slot_shared_row[j*64 +: 64] <= queue_shared_row[window_slot[j]];
      slot_weight[j*7 +: 7] <= queue_weight[window_slot[j]];
      slot_shared_valid[j] <= queue_shared_valid[window_slot[j]];
      slot_shared[j*6 +: 6] <= queue_shared[window_slot[j]];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (phase && deal) begin
        for (int j = 0; j < WORDS; j++) begin
          logic [5:0] position;
          position = 6'(j * 16) - 6'(offset);
          if (window_first[j] && window_buffer[j] == 1'(b) && (j > 0 || offset == 4'd0) && position < dealt)
            start_gen[b] <= window_gen[j];
        end
      end
    end
  end

  // the window moves on by the words dealt
  always_ff @(posedge clk) begin
    if (rst)
      head <= '0;
    else if (32'(head) + 32'(pops) >= DEPTH)
      head <= INDEX_BITS'(32'(head) + 32'(pops) - DEPTH);
    else
      head <= INDEX_BITS'(32'(head) + 32'(pops));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      in_flight <= '0;
    end else begin
      count <= count - COUNT_BITS'(pops) + COUNT_BITS'(push);
      in_flight <= in_flight + COUNT_BITS'(issue) - COUNT_BITS'(push);
    end
  end

endmodule
