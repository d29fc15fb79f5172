module weevil_genstore #(
  parameter int BUFFER = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        stream_valid,
  input  logic [6:0]  stream_position,
  input  logic [6:0]  stream_rel,
  input  logic        stream_hard,
  input  logic        stream_first,
  input  logic        stream_last,
  input  logic [2:0]  stream_code,
  input  logic [6:0]  stream_k,
  input  logic        stream_n128,
  output logic        stream_running,

  input  logic        gen_req,
  input  logic        gen_write,
  input  logic [9:0]  gen_address,
  input  logic [63:0] gen_wdata,
  output logic        gen_ack,
  output logic [63:0] gen_rdata,

  input  logic        load_ready,
  output logic        col_valid,
  output logic        col_first,
  output logic        col_last,
  output logic [63:0] col_data,
  output logic [6:0]  col_rel,
  output logic        col_hard,
  output logic [6:0]  col_k,
  output logic        col_n128
);

  // macro inputs
  logic        host_issue;
  logic        host_pending;
  logic [3:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata [4];
  logic        wdata_clk;

  // beat side data, address stage then read stage
  logic        address_valid;
  logic [6:0]  address_rel;
  logic        address_hard;
  logic        address_first;
  logic        address_last;
  logic [1:0]  address_select;
  logic        address_host;
  logic        address_host_read;
  logic        read_valid;
  logic [6:0]  read_rel;
  logic        read_hard;
  logic        read_first;
  logic        read_last;
  logic [1:0]  read_select;
  logic        read_host;
  logic        read_host_read;

  logic [63:0] read_word;
  logic [63:0] column_mask;
  logic [63:0] arrival_data;
  logic        rdata_clk;

  // output register and prime buffer
  logic [63:0] buffer_data [BUFFER];
  logic [6:0]  buffer_rel [BUFFER];
  logic        buffer_hard [BUFFER];
  logic [2:0]  buffer_count;
  logic        buffer_any;
  logic        buffer_shift;
  logic        buffer_clk;
  logic        output_valid;
  logic        output_load;
  logic        output_clk;
  logic        start;
  logic        pop;
  logic        arrival_to_buffer;

  // the stream owns the macros whenever a beat is ready
  assign host_issue = gen_req & ~host_pending & ~gen_ack & ~stream_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable        <= 4'd0;
      ram_write         <= 1'b0;
      address_valid     <= 1'b0;
      address_host      <= 1'b0;
      read_valid        <= 1'b0;
      read_host         <= 1'b0;
      host_pending      <= 1'b0;
      gen_ack           <= 1'b0;
    end else begin
      if (stream_valid)
        ram_enable <= 4'd1 << stream_code[2:1];
      else if (host_issue)
        ram_enable <= 4'd1 << gen_address[9:8];
      else
        ram_enable <= 4'd0;
      ram_write     <= host_issue & gen_write;
      address_valid <= stream_valid;
      address_host  <= host_issue;
      read_valid    <= address_valid;
      read_host     <= address_host;
      gen_ack       <= read_host;
      if (host_issue)
        host_pending <= 1'b1;
      else if (read_host)
        host_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      ram_address    <= {stream_code[0], stream_position};
      address_select <= stream_code[2:1];
    end else if (host_issue) begin
      ram_address    <= gen_address[7:0];
      address_select <= gen_address[9:8];
    end
    address_rel       <= stream_rel;
    address_hard      <= stream_hard;
    address_first     <= stream_first;
    address_last      <= stream_last;
    address_host_read <= ~gen_write;
    read_rel          <= address_rel;
    read_hard         <= address_hard;
    read_first        <= address_first;
    read_last         <= address_last;
    read_select       <= address_select;
    read_host_read    <= address_host_read;
  end

  weevil_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (host_issue & gen_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= gen_wdata;
  end

  // word g = 128c + j sits in macro g / 256 at address g mod 256
  for (genvar m = 0; m < 4; m++) begin : g_gen_ram
    weevil_ram_gen u_ram (
      .clk        (clk),
      .enable     (ram_enable[m]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_wdata),
      .read_data  (ram_rdata[m])
    );
  end

  assign read_word = ram_rdata[read_select];

  // frame settings, taken with the first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      col_k    <= 7'd0;
      col_n128 <= 1'b0;
    end else if (stream_valid && stream_first) begin
      col_k    <= stream_k;
      col_n128 <= stream_n128;
    end
  end

  always_comb begin
    for (int r = 0; r < 64; r++)
      column_mask[r] = (7'(r) < col_k);
  end

  assign arrival_data = read_word & column_mask;

  // host read data
  weevil_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_host & read_host_read),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    gen_rdata <= read_word;
  end

  // Beats 0 to BUFFER are read ahead into the output register and the
  // prime buffer, so the frame can start in the very cycle load_ready is
  // seen. Once it runs, new beats arrive just as the buffer empties.
  assign buffer_any        = (buffer_count != 3'd0);
  assign start             = ~stream_running & output_valid & (buffer_count == 3'(BUFFER)) & load_ready;
  assign pop               = output_valid & (stream_running | start);
  assign output_load       = ~output_valid | pop;
  assign arrival_to_buffer = read_valid & ~(output_load & ~buffer_any);
  assign buffer_shift      = arrival_to_buffer | (output_load & buffer_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid   <= 1'b0;
      buffer_count   <= 3'd0;
      stream_running <= 1'b0;
    end else begin
      if (output_load)
        output_valid <= buffer_any | read_valid;
      buffer_count <= buffer_count + 3'(arrival_to_buffer) - 3'(output_load & buffer_any);
      if (start)
        stream_running <= 1'b1;
      else if (pop && col_last)
        stream_running <= 1'b0;
    end
  end

  weevil_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < BUFFER - 1; i++) begin
      buffer_data[i] <= buffer_data[i + 1];
      buffer_rel[i]  <= buffer_rel[i + 1];
      buffer_hard[i] <= buffer_hard[i + 1];
    end
    buffer_data[BUFFER - 1] <= arrival_data;
    buffer_rel[BUFFER - 1]  <= read_rel;
    buffer_hard[BUFFER - 1] <= read_hard;
  end

  weevil_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // the first and last beats never pass through the buffer
  always_ff @(posedge output_clk) begin
    if (buffer_any) begin
      col_data  <= buffer_data[0];
      col_rel   <= buffer_rel[0];
      col_hard  <= buffer_hard[0];
      col_first <= 1'b0;
      col_last  <= 1'b0;
    end else begin
      col_data  <= arrival_data;
      col_rel   <= read_rel;
      col_hard  <= read_hard;
      col_first <= read_first;
      col_last  <= read_last;
    end
  end

  assign col_valid = pop;

  // a running frame never waits, and the buffer only fills before it starts
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stream_running && !output_valid));
      assert (!(arrival_to_buffer && stream_running));
    end
  end

endmodule
