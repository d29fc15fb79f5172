module weevil_ahb #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_fabric,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  // bursts, protection and locks are taken as single plain transfers, and SEQ as NONSEQ
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  output logic         xreq,
  output logic         xreq_write,
  output logic [13:0]  xreq_address,
  output logic [255:0] xreq_wdata,
  input  logic         xack,
  input  logic         xack_error,
  input  logic [31:0]  xack_rdata,

  input  logic         event_req,
  input  logic [3:0]   event_bits,
  output logic         event_ack
);

  localparam logic [31:0] IDENTITY = {16'h5745, 8'h00, 8'(LANES)};

  // address phase, decoded from the pins
  logic       accept;
  logic       in_generator;
  logic       in_pattern;
  logic       in_registers;
  logic [5:0] offset;
  logic       is_identity;
  logic       is_irq_status;
  logic       is_irq_enable;
  logic       is_core_register;
  logic       is_memory;
  logic       last_part;
  logic       is_stage;
  logic       is_core;
  logic       mapped;
  logic       bad;
  logic [2:0] address_part;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign in_generator = ahb_haddr[15:13] == 3'b000;
  assign in_pattern = ahb_haddr[15:14] == 2'b01;
  assign in_registers = ahb_haddr[15:8] == 8'h80;
  assign offset = ahb_haddr[7:2];

  assign is_identity = in_registers & (offset == 6'd0);
  assign is_irq_status = in_registers & (offset == 6'd4);
  assign is_irq_enable = in_registers & (offset == 6'd5);
  assign is_core_register = in_registers & ((offset == 6'd1) | (offset == 6'd2) | (offset[5:3] == 3'b001));
  assign is_memory = in_generator | in_pattern;

  assign last_part = in_generator ? ahb_haddr[2] : (ahb_haddr[4:2] == 3'd7);
  assign is_stage = is_memory & ahb_hwrite & ~last_part;
  assign is_core = (is_memory | is_core_register) & ~is_stage;
  assign mapped = is_memory | is_core_register | is_identity | is_irq_status | is_irq_enable;
  assign bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~mapped | (is_core & core_rst_fabric);

  // register writes to the core land in part 7, which every pattern word write replaces with its own last part
  always_comb begin
    if (in_generator) begin
      address_part = {2'b00, ahb_haddr[2]};
    end else if (in_pattern) begin
      address_part = ahb_haddr[4:2];
    end else begin
      address_part = 3'd7;
    end
  end

  // crossing state
  logic       xack_synced;
  logic [2:0] settle;
  logic       idle;
  logic       core_pending;
  logic       core_write;
  logic [13:0] core_address;
  logic       stage_write;
  logic [2:0] part;
  logic       start_read;
  logic       start_pending;
  logic       answer;
  logic       abort;
  logic       stage_now;

  weevil_sync #(
    .WIDTH (1)
  ) u_xack_sync (
    .clk (clk),
    .d   (xack),
    .q   (xack_synced)
  );

  // no crossing starts in the first three cycles after a fabric reset, so that an acknowledge
  // raised by the core just before it saw the reset has been seen and has fallen
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 3'b111;
    end else begin
      settle <= {settle[1:0], 1'b0};
    end
  end

  assign idle = ~xreq & ~xack_synced & ~settle[2];
  assign start_read = ~rst & accept & ~bad & is_core & ~ahb_hwrite & idle;
  assign start_pending = ~rst & core_pending & idle & ~core_rst_fabric;
  assign answer = xreq & xack_synced;
  assign abort = (xreq | core_pending) & core_rst_fabric;
  assign stage_now = ~rst & stage_write & (ahb_hreadyout | idle);

  // data phase
  always_ff @(posedge clk) begin
    if (rst) begin
      core_pending <= 1'b0;
    end else if (accept) begin
      core_pending <= ~bad & is_core & ~start_read;
    end else if (start_pending | abort) begin
      core_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= 1'b0;
    end else if (accept) begin
      stage_write <= ~bad & is_stage;
    end else if (stage_now) begin
      stage_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      core_write <= ahb_hwrite;
      core_address <= ahb_haddr[15:2];
      part <= address_part;
    end
  end

  // request to the core
  always_ff @(posedge clk) begin
    if (rst) begin
      xreq <= 1'b0;
    end else if (answer | abort) begin
      xreq <= 1'b0;
    end else if (start_read | start_pending) begin
      xreq <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      xreq_write <= 1'b0;
      xreq_address <= ahb_haddr[15:2];
    end else if (start_pending) begin
      xreq_write <= core_write;
      xreq_address <= core_address;
    end
  end

  // staging register, one clock gate per part
  logic [7:0] stage_enable;

  for (genvar p = 0; p < 8; p++) begin : g_stage
    logic        stage_clk;
    logic [31:0] staging;

    assign stage_enable[p] = (stage_now | (start_pending & core_write)) & (part == 3'(p));

    weevil_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      staging <= ahb_hwdata;
    end

    assign xreq_wdata[32*p +: 32] = staging;
  end

  // interrupt registers
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       event_synced;
  logic       event_take;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  weevil_sync #(
    .WIDTH (1)
  ) u_event_sync (
    .clk (clk),
    .d   (event_req),
    .q   (event_synced)
  );

  // the acknowledge resets high, so that a request left over from before the reset is not taken again
  always_ff @(posedge clk) begin
    if (rst) begin
      event_ack <= 1'b1;
    end else begin
      event_ack <= event_synced;
    end
  end

  assign event_take = event_synced & ~event_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      write_irq_status <= accept & ~bad & ahb_hwrite & is_irq_status;
      write_irq_enable <= accept & ~bad & ahb_hwrite & is_irq_enable;
    end
  end

  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status_next & ~ahb_hwdata[3:0];
    end
    if (event_take) begin
      irq_status_next = irq_status_next | event_bits;
    end
  end

  assign irq_enable_next = write_irq_enable ? ahb_hwdata[3:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // read data, from the next register values so that a read right after a write sees it
  logic [31:0] fabric_rdata;

  always_comb begin
    if (is_identity) begin
      fabric_rdata = IDENTITY;
    end else if (is_irq_status) begin
      fabric_rdata = {28'd0, irq_status_next};
    end else begin
      fabric_rdata = {28'd0, irq_enable_next};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hrdata <= 32'd0;
    end else if (accept & ~bad & ~ahb_hwrite & ~is_core) begin
      ahb_hrdata <= fabric_rdata;
    end else if (answer) begin
      ahb_hrdata <= xack_rdata;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
      end else if (abort) begin
        ahb_hresp <= 1'b1;
      end else if (answer) begin
        ahb_hreadyout <= ~xack_error;
        ahb_hresp <= xack_error;
      end else if (stage_write & idle) begin
        ahb_hreadyout <= 1'b1;
      end
    end else if (accept) begin
      ahb_hreadyout <= ~bad & ~is_core & (~is_stage | idle);
      ahb_hresp <= bad;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

endmodule
