module weevil_reset (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  output logic core_rst,
  output logic core_block,
  output logic fabric_rst,
  output logic core_rst_fabric,
  output logic fabric_rst_core
);

  logic core_rst_early;
  logic fabric_rst_n_core;

  // core domain
  weevil_reset_sync u_core_block (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_block)
  );

  // two timed stages, so that every core flop and SRAM input enters reset on the same edge
  always_ff @(posedge core_clk) begin
    core_rst_early <= core_block;
    core_rst <= core_rst_early;
  end

  // fabric domain, released in step with fabric_clk
  assign fabric_rst = ~fabric_rst_n;

  // each reset seen by the other domain
  weevil_reset_sync u_core_rst_fabric (
    .clk   (fabric_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst_fabric)
  );

  weevil_sync #(
    .WIDTH (1)
  ) u_fabric_rst_core (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_n_core)
  );

  assign fabric_rst_core = ~fabric_rst_n_core;

endmodule
