`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.952;
  localparam realtime FABRIC_PERIOD = 2.5;
  // the clocks are asynchronous, so their edges are kept apart
  localparam realtime CORE_PHASE = 0.13;
  localparam realtime DRIVE_DELAY = 0.1;
  // both resets together are held for the longer minimum, core_rst_n's 10 ns (4 fabric cycles)
  localparam realtime RESET_LENGTH = 10.0;
  localparam int FABRIC_RESET_EDGES = 4;
  localparam int WATCH_CYCLES = 1000;

  logic        core_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_rst_n = 1'b1;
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
  wire  [31:0] scan_out;

  weevil dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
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
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // Handshake, response and interrupt outputs must be known in every cycle. The data outputs are
  // qualified by dec_valid or by a read's data phase, so they are only counted.
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"llr_ready", "dec_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
  localparam logic [CONTROLS-1:0] IN_RESET = 5'b00100;
  wire [CONTROLS-1:0] controls = {llr_ready, dec_valid, ahb_hreadyout, ahb_hresp, irq};

  bit      watching;
  int      samples;
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];

  // outputs change only at clock edges, so a sample just after each edge covers all time
  task automatic sample();
    #1ps;
    if (!watching)
      return;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[CONTROLS - 1 - i])) begin
        if (unknown[i]++ == 0)
          first_unknown[i] = $realtime;
      end
    end
  endtask

  always @(core_clk) sample();
  always @(fabric_clk) sample();

  initial begin
    #(1.0 + CORE_PHASE);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.0;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += $isunknown(value[i]);
    return count;
  endfunction

  initial begin
    int      failed;
    realtime released;

    // every flop and memory starts unknown, so the outputs must be too
    #0.5;
    if (!$isunknown(controls))
      $fatal(1, "control outputs are %b before reset, so the run did not start from unknown state", controls);

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      #(RESET_LENGTH) core_rst_n = 1'b1;
      begin
        repeat (FABRIC_RESET_EDGES) @(posedge fabric_clk);
        #(DRIVE_DELAY - 1ps);
        failed = 0;
        for (int i = 0; i < CONTROLS; i++) begin
          if (controls[CONTROLS - 1 - i] !== IN_RESET[CONTROLS - 1 - i]) begin
            $display("%13s  FAIL, %b at the end of reset, expected %b", NAMES[i], controls[CONTROLS - 1 - i],
                     IN_RESET[CONTROLS - 1 - i]);
            failed++;
          end
        end
        #1ps;
        fabric_rst_n = 1'b1;
      end
    join
    released = $realtime;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    watching = 1'b0;

    $display("resets released at %.3f ns, watched for %0d core cycles (%.1f ns, %0d samples)", released,
             WATCH_CYCLES, $realtime - released, samples);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("%13s  known throughout", NAMES[i]);
      end else begin
        $display("%13s  FAIL, unknown in %0d samples, first at %.3f ns", NAMES[i], unknown[i], first_unknown[i]);
        failed++;
      end
    end
    $display("not checked, unknown bits at the end: %s", $sformatf(
             "dec_data %0d, dec_metric %0d, dec_tag %0d, dec_status %0d, ahb_hrdata %0d, scan_out %0d",
             unknown_bits(dec_data, 64), unknown_bits(dec_metric, 16), unknown_bits(dec_tag, 8),
             unknown_bits(dec_status, 4), unknown_bits(ahb_hrdata, 32), unknown_bits(scan_out, 32)));
    if (samples == 0)
      $error("RESET X FAIL: no samples were taken");
    else if (failed != 0)
      $error("RESET X FAIL: %0d findings", failed);
    else
      $display("RESET X PASS: %0d control outputs known after reset", CONTROLS);
    $finish;
  end

  initial begin
    #(10us);
    $fatal(1, "time-out");
  end

endmodule
