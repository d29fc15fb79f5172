module weevil_engine_pick (
  input  logic [63:0] candidate,
  output logic [63:0] pick,
  output logic        found
);

  logic [63:0] prefix [7];

  // inclusive prefix or, log depth
  assign prefix[0] = candidate;
  for (genvar level = 0; level < 6; level++) begin : g_level
    assign prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign pick  = candidate & ~(prefix[6] << 1);
  assign found = prefix[6][63];

endmodule
