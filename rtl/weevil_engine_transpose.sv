module weevil_engine_transpose (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push_column,
  input  logic        pad_column,
  input  logic [31:0] column,
  input  logic        set_row,
  input  logic [63:0] row_select,
  input  logic [5:0]  row_number,
  input  logic        row_hard,
  input  logic        shift_rows,
  output logic [63:0] row_data,
  output logic [5:0]  row_index,
  output logic        row_hard_bit,
  output logic [63:0][5:0] index_by_row,
  output logic [63:0] hard_by_row
);

  logic [63:0] bits [32];
  logic [5:0]  index [64];
  logic [63:0] hard;
  logic        bits_clk;
  logic        index_clk;

  // parity bits of 32 pivot rows, the upper rows are loaded again from the banks
  weevil_clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (push_column | pad_column | shift_rows),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  // columns enter at bit 63 and move down, so after 64 shifts column t sits at bit t
  always_ff @(posedge bits_clk) begin
    for (int r = 0; r < 32; r++) begin
      if (shift_rows)
        bits[r] <= (r == 31) ? 64'd0 : bits[r + 1];
      else
        bits[r] <= {push_column & column[r], bits[r][63:1]};
    end
  end

  // mrb index and hard decision by pivot row
  weevil_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (clear | set_row | shift_rows),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    for (int r = 0; r < 64; r++) begin
      if (clear) begin
        index[r] <= '0;
        hard[r]  <= 1'b0;
      end else if (shift_rows) begin
        index[r] <= (r == 63) ? 6'd0 : index[r + 1];
        hard[r]  <= (r == 63) ? 1'b0 : hard[r + 1];
      end else begin
        index[r] <= index[r] | ({6{set_row & row_select[r]}} & row_number);
        hard[r]  <= hard[r] | (set_row & row_select[r] & row_hard);
      end
    end
  end

  assign row_data     = bits[0];
  assign row_index    = index[0];
  assign row_hard_bit = hard[0];
  assign hard_by_row  = hard;

  always_comb begin
    for (int r = 0; r < 64; r++)
      index_by_row[r] = index[r];
  end

endmodule
