`timescale 1ns/1ps

// bound into the clock gate cell and the SRAM macros by the four-state bench alone, because the
// sign-off's bench may reach no further than the ports of the design

// a gated clock rises only at a rising edge of its source port, core_clk or fabric_clk, and falls
// at the falling edge that ends the same high phase; the source is learnt from an edge that only
// one clock has, because edges of the two clocks can meet
module weevil_gate_monitor (
  input logic gated_clk
);

  typedef enum int {SOURCE_UNKNOWN, SOURCE_CORE, SOURCE_FABRIC} source_t;

  source_t source = SOURCE_UNKNOWN;
  bit      high = 1'b0;
  bit      pulsed = 1'b0;
  longint  rise_ps = 0;

  initial
    weevil_tb.u_monitor_report.gates++;

  always @(gated_clk) begin : edges
    longint now;
    bit     core_edge;
    bit     fabric_edge;
    now = weevil_tb.now_ps();
    if (gated_clk === 1'b1 && !high) begin
      core_edge = source != SOURCE_FABRIC && now == weevil_tb.core_rise_ps;
      fabric_edge = source != SOURCE_CORE && now == weevil_tb.fabric_rise_ps;
      if (!core_edge && !fabric_edge)
        weevil_tb.fail($sformatf("%m: gated clock rises at %0d ps, core_clk at %0d ps, fabric_clk at %0d ps", now,
                                 weevil_tb.core_rise_ps, weevil_tb.fabric_rise_ps));
      else if (core_edge != fabric_edge)
        source = core_edge ? SOURCE_CORE : SOURCE_FABRIC;
      high = 1'b1;
      rise_ps = now;
      weevil_tb.u_monitor_report.gate_pulses++;
      if (!pulsed)
        weevil_tb.u_monitor_report.gates_pulsed++;
      pulsed = 1'b1;
    end else if (gated_clk !== 1'b1 && high) begin
      core_edge = source != SOURCE_FABRIC && now == weevil_tb.core_fall_ps && rise_ps == weevil_tb.core_rise_ps;
      fabric_edge = source != SOURCE_CORE && now == weevil_tb.fabric_fall_ps
                    && rise_ps == weevil_tb.fabric_rise_ps;
      if (!core_edge && !fabric_edge)
        weevil_tb.fail($sformatf("%m: gated clock high %0d to %0d ps, core_clk %0d to %0d ps, fabric_clk %0d to %0d ps",
                                 rise_ps, now, weevil_tb.core_rise_ps, weevil_tb.core_fall_ps,
                                 weevil_tb.fabric_rise_ps, weevil_tb.fabric_fall_ps));
      else if (core_edge != fabric_edge)
        source = core_edge ? SOURCE_CORE : SOURCE_FABRIC;
      high = 1'b0;
    end
  end

endmodule

// no write from the fourth core edge after core_rst_n is asserted up to the fifth after it is
// released, the release window only after a reset that reached the fourth edge
module weevil_sram_monitor (
  input logic clk,
  input logic write
);

  localparam int FIRST_QUIET = 4;
  localparam int LAST_QUIET = 5;

  int asserted_edges = 0;
  int released_edges = LAST_QUIET + 1;

  initial
    weevil_tb.u_monitor_report.srams++;

  always @(posedge clk) begin : window
    bit quiet;
    if (weevil_tb.core_rst_n !== 1'b1) begin
      asserted_edges++;
      quiet = asserted_edges >= FIRST_QUIET;
      if (quiet)
        released_edges = 0;
    end else begin
      if (released_edges <= LAST_QUIET)
        released_edges++;
      asserted_edges = 0;
      quiet = released_edges <= LAST_QUIET;
    end
    if (quiet)
      weevil_tb.u_monitor_report.quiet_edges++;
    if (quiet && write !== 1'b0)
      weevil_tb.fail($sformatf("%m: write enable %b at a core edge while the core logic is in reset", write));
  end

endmodule

// counts of the monitors, so that a bind that takes no instance fails the run
module weevil_monitor_report;

  int     gates = 0;
  int     gates_pulsed = 0;
  longint gate_pulses = 0;
  int     srams = 0;
  longint quiet_edges = 0;

  always @(weevil_tb.bench_end) begin
    if (gates == 0 || gate_pulses == 0)
      weevil_tb.fail($sformatf("clock gate monitors: %0d gates bound, %0d pulses seen", gates, gate_pulses));
    else
      $display("check clock gates: %0d pulses of %0d of %0d gates, each in one high phase of its clock", gate_pulses,
               gates_pulsed, gates);
    if (srams == 0 || quiet_edges == 0)
      weevil_tb.fail($sformatf("SRAM monitors: %0d macros bound, %0d edges in core reset seen", srams, quiet_edges));
    else
      $display("check SRAM writes in core reset: none at %0d edges of %0d macros", quiet_edges, srams);
  end

endmodule

bind weevil_tb weevil_monitor_report u_monitor_report ();
bind ICGx2_ASAP7_75t_R weevil_gate_monitor u_gate_monitor (.gated_clk (GCLK));
bind fakeram_256x64 weevil_sram_monitor u_write_monitor (.clk (clk), .write (ce_in & we_in));
bind fakeram7_64x256 weevil_sram_monitor u_write_monitor (.clk (clk), .write (ce_in & we_in));
bind fakeregfile_64x64 weevil_sram_monitor u_write_monitor (.clk (wclk), .write (wen_in));
bind fakeregfile_128x64 weevil_sram_monitor u_write_monitor (.clk (wclk), .write (wen_in));
