module weevil_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;

  always_ff @(posedge clk) begin
    sync_first <= d;
    q <= sync_first;
  end

endmodule
