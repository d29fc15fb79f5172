`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int EXTRA_CYCLES = 256;
  localparam realtime CORE_PERIOD = 10.0;
  // a different period from core_clk, so that a chain that mixes the clocks loses step
  localparam realtime FABRIC_PERIOD = 12.0;
  // clock gates latch scan_en while their clock is low, so the clocks start a little later
  localparam realtime CLOCK_START = 5.0;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;
  wire         llr_ready;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire  [15:0] dec_metric;
  wire  [7:0]  dec_tag;
  wire  [3:0]  dec_status;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  weevil dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .llr_valid     (1'b0),
    .llr_ready     (llr_ready),
    .llr_data      (64'd0),
    .llr_last      (1'b0),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b0),
    .dec_data      (dec_data),
    .dec_metric    (dec_metric),
    .dec_tag       (dec_tag),
    .dec_status    (dec_status),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chains as traced in the netlist
  string chain_clock [CHAINS];
  int    chain_flops [CHAINS];
  bit    chain_inverts [CHAINS];
  bit    chain_known [CHAINS];
  int    longest;

  bit    stream [CHAINS][$];
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  string first_mismatch [CHAINS];

  task automatic read_chains(input string path);
    int     file;
    int     fields;
    integer index;
    integer flops;
    integer inversions;
    string  clock;
    string  line;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain table %s", path);
    void'($fgets(line, file));
    if (line != "chain clock flops inversions\n")
      $fatal(1, "%s: unexpected header %s", path, line);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line == "" || line == "\n")
        continue;
      fields = $sscanf(line, "%d %s %d %d", index, clock, flops, inversions);
      if (fields != 4 || $isunknown({index, flops, inversions}) || index < 0 || index >= CHAINS || flops <= 0)
        $fatal(1, "%s: unparsed line %s", path, line);
      if (chain_known[index])
        $fatal(1, "%s: chain %0d is listed twice", path, index);
      if (clock != "core_clk" && clock != "fabric_clk")
        $fatal(1, "%s: chain %0d is on %s, which the testbench does not drive", path, index, clock);
      chain_known[index] = 1'b1;
      chain_clock[index] = clock;
      chain_flops[index] = flops;
      chain_inverts[index] = inversions[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (!chain_known[i])
        $fatal(1, "%s: chain %0d is missing", path, i);
  endtask

  // At each falling edge the chain output is checked and the next input bit is driven. After
  // the rising edge of cycle k the output holds the bit driven in cycle k - flops.
  task automatic shift(input string clock, input int cycles);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (chain_clock[i] != clock)
          continue;
        if (cycle < chain_flops[i]) begin
          if (!$isunknown(scan_out[i]) && mismatches[i]++ == 0)
            first_mismatch[i] = $sformatf("cycle %0d: scan_out is %b before the stream can reach it", cycle,
                                          scan_out[i]);
        end else begin
          logic expected;
          expected = stream[i][cycle - chain_flops[i]] ^ chain_inverts[i];
          compared[i]++;
          if (scan_out[i] !== expected && mismatches[i]++ == 0)
            first_mismatch[i] = $sformatf("cycle %0d: scan_out is %b, expected %b", cycle, scan_out[i], expected);
        end
        if (cycle < cycles) begin
          stream[i].push_back($urandom_range(1, 0));
          scan_in[i] = stream[i][cycle];
        end
      end
      if (clock == "core_clk")
        @(negedge core_clk);
      else
        @(negedge fabric_clk);
    end
  endtask

  initial begin
    #(CLOCK_START);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #(CLOCK_START);
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  initial begin
    string path;
    int    cycles;
    int    failed;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    read_chains(path);
    cycles = longest + EXTRA_CYCLES;
    scan_en = 1'b1;

    fork
      shift("core_clk", cycles);
      shift("fabric_clk", cycles);
    join

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string line;
      line = $sformatf("chain %2d  %10s  %4d flops  %8s", i, chain_clock[i], chain_flops[i],
                       chain_inverts[i] ? "inverted" : "direct");
      if (mismatches[i] == 0 && compared[i] > 0) begin
        $display("%s  pass, %0d bits compared", line, compared[i]);
      end else begin
        $display("%s  FAIL, %0d cycles wrong, the first at %s", line, mismatches[i], first_mismatch[i]);
        failed++;
      end
    end
    if (failed != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles on each clock", CHAINS, cycles);
    $finish;
  end

  initial begin
    #(100us);
    $fatal(1, "time-out");
  end

endmodule
