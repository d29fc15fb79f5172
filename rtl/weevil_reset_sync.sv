module weevil_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic sync_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b1;
      rst <= 1'b1;
    end else begin
      sync_first <= 1'b0;
      rst <= sync_first;
    end
  end

endmodule
