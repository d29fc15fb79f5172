module weevil #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [63:0] llr_data,
  input  logic        llr_last,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,
  output logic [15:0] dec_metric,
  output logic [7:0]  dec_tag,
  output logic [3:0]  dec_status,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // resets
  logic core_rst;
  logic core_block;
  logic fabric_rst;
  logic core_rst_fabric;
  logic fabric_rst_core;

  // crossing, fabric to core
  logic         xreq;
  logic         xreq_write;
  logic [13:0]  xreq_address;
  logic [255:0] xreq_wdata;
  logic         xack;
  logic         xack_error;
  logic [31:0]  xack_rdata;

  // events, core to fabric
  logic       event_req;
  logic [3:0] event_bits;
  logic       event_ack;

  // code settings
  logic [7:0]  cfg_enable;
  logic [7:0]  cfg_n128;
  logic [55:0] cfg_k;
  logic [7:0]  code_busy;
  logic        any_busy;

  // memory access from the crossing
  logic         gen_req;
  logic         gen_write;
  logic [9:0]   gen_address;
  logic [63:0]  gen_wdata;
  logic         gen_ack;
  logic [63:0]  gen_rdata;
  logic         pat_req;
  logic         pat_write;
  logic [8:0]   pat_address;
  logic [255:0] pat_wdata;
  logic         pat_ack;
  logic [255:0] pat_rdata;

  // decision events
  logic       event_done;
  logic       event_error;
  logic       event_rank;
  logic       event_skip;
  logic [4:0] skip_count;

  // column stream, front to engine
  logic        load_ready;
  logic        col_valid;
  logic        col_first;
  logic        col_last;
  logic [63:0] col_data;
  logic [6:0]  col_rel;
  logic        col_hard;
  logic [6:0]  col_k;
  logic        col_n128;

  // frame setup, engine to lanes
  logic [1:0]  buffer_free;
  logic        row_write;
  logic        row_buffer;
  logic [5:0]  row_index;
  logic [63:0] row_data;
  logic        weight_write;
  logic        weight_buffer;
  logic [5:0]  weight_index;
  logic [6:0]  weight_basis;
  logic [6:0]  weight_parity;
  logic        frame_commit;
  logic        frame_buffer;
  logic [6:0]  frame_k;
  logic [6:0]  frame_m;
  logic [63:0] frame_base;
  logic [13:0] frame_metric0;
  logic        frame_rank_deficient;

  // winner, lanes to engine
  logic        win_valid;
  logic        win_ready;
  logic [13:0] win_metric;
  logic        win_shared_valid;
  logic [5:0]  win_shared;
  logic        win_a_valid;
  logic [5:0]  win_a;
  logic        win_b_valid;
  logic [5:0]  win_b;
  logic        win_skipped;

  // result, engine to egress
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic [13:0] res_metric;
  logic        res_rank_deficient;
  logic        res_skipped;

  // chains are stitched in the layout
  assign scan_out = '0;

  weevil_reset u_reset (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .core_rst        (core_rst),
    .core_block      (core_block),
    .fabric_rst      (fabric_rst),
    .core_rst_fabric (core_rst_fabric),
    .fabric_rst_core (fabric_rst_core)
  );

  weevil_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .clk             (fabric_clk),
    .rst             (fabric_rst),
    .core_rst_fabric (core_rst_fabric),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .xreq            (xreq),
    .xreq_write      (xreq_write),
    .xreq_address    (xreq_address),
    .xreq_wdata      (xreq_wdata),
    .xack            (xack),
    .xack_error      (xack_error),
    .xack_rdata      (xack_rdata),
    .event_req       (event_req),
    .event_bits      (event_bits),
    .event_ack       (event_ack)
  );

  weevil_xcore u_xcore (
    .clk             (core_clk),
    .rst             (core_rst),
    .fabric_rst_core (fabric_rst_core),
    .scan_en         (scan_en),
    .xreq            (xreq),
    .xreq_write      (xreq_write),
    .xreq_address    (xreq_address),
    .xreq_wdata      (xreq_wdata),
    .xack            (xack),
    .xack_error      (xack_error),
    .xack_rdata      (xack_rdata),
    .event_req       (event_req),
    .event_bits      (event_bits),
    .event_ack       (event_ack),
    .cfg_enable      (cfg_enable),
    .cfg_n128        (cfg_n128),
    .cfg_k           (cfg_k),
    .code_busy       (code_busy),
    .any_busy        (any_busy),
    .gen_req         (gen_req),
    .gen_write       (gen_write),
    .gen_address     (gen_address),
    .gen_wdata       (gen_wdata),
    .gen_ack         (gen_ack),
    .gen_rdata       (gen_rdata),
    .pat_req         (pat_req),
    .pat_write       (pat_write),
    .pat_address     (pat_address),
    .pat_wdata       (pat_wdata),
    .pat_ack         (pat_ack),
    .pat_rdata       (pat_rdata),
    .event_done      (event_done),
    .event_error     (event_error),
    .event_rank      (event_rank),
    .event_skip      (event_skip),
    .skip_count      (skip_count)
  );

  weevil_front u_front (
    .clk                (core_clk),
    .rst                (core_rst),
    .core_block         (core_block),
    .scan_en            (scan_en),
    .llr_valid          (llr_valid),
    .llr_ready          (llr_ready),
    .llr_data           (llr_data),
    .llr_last           (llr_last),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_metric         (dec_metric),
    .dec_tag            (dec_tag),
    .dec_status         (dec_status),
    .cfg_enable         (cfg_enable),
    .cfg_n128           (cfg_n128),
    .cfg_k              (cfg_k),
    .code_busy          (code_busy),
    .any_busy           (any_busy),
    .gen_req            (gen_req),
    .gen_write          (gen_write),
    .gen_address        (gen_address),
    .gen_wdata          (gen_wdata),
    .gen_ack            (gen_ack),
    .gen_rdata          (gen_rdata),
    .event_done         (event_done),
    .event_error        (event_error),
    .event_rank         (event_rank),
    .event_skip         (event_skip),
    .load_ready         (load_ready),
    .col_valid          (col_valid),
    .col_first          (col_first),
    .col_last           (col_last),
    .col_data           (col_data),
    .col_rel            (col_rel),
    .col_hard           (col_hard),
    .col_k              (col_k),
    .col_n128           (col_n128),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_metric         (res_metric),
    .res_rank_deficient (res_rank_deficient),
    .res_skipped        (res_skipped)
  );

  weevil_engine u_engine (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .load_ready           (load_ready),
    .col_valid            (col_valid),
    .col_first            (col_first),
    .col_last             (col_last),
    .col_data             (col_data),
    .col_rel              (col_rel),
    .col_hard             (col_hard),
    .col_k                (col_k),
    .col_n128             (col_n128),
    .buffer_free          (buffer_free),
    .row_write            (row_write),
    .row_buffer           (row_buffer),
    .row_index            (row_index),
    .row_data             (row_data),
    .weight_write         (weight_write),
    .weight_buffer        (weight_buffer),
    .weight_index         (weight_index),
    .weight_basis         (weight_basis),
    .weight_parity        (weight_parity),
    .frame_commit         (frame_commit),
    .frame_buffer         (frame_buffer),
    .frame_k              (frame_k),
    .frame_m              (frame_m),
    .frame_base           (frame_base),
    .frame_metric0        (frame_metric0),
    .frame_rank_deficient (frame_rank_deficient),
    .win_valid            (win_valid),
    .win_ready            (win_ready),
    .win_metric           (win_metric),
    .win_shared_valid     (win_shared_valid),
    .win_shared           (win_shared),
    .win_a_valid          (win_a_valid),
    .win_a                (win_a),
    .win_b_valid          (win_b_valid),
    .win_b                (win_b),
    .win_skipped          (win_skipped),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .res_metric           (res_metric),
    .res_rank_deficient   (res_rank_deficient),
    .res_skipped          (res_skipped)
  );

  weevil_reencode #(
    .LANES (LANES)
  ) u_reencode (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .buffer_free          (buffer_free),
    .row_write            (row_write),
    .row_buffer           (row_buffer),
    .row_index            (row_index),
    .row_data             (row_data),
    .weight_write         (weight_write),
    .weight_buffer        (weight_buffer),
    .weight_index         (weight_index),
    .weight_basis         (weight_basis),
    .weight_parity        (weight_parity),
    .frame_commit         (frame_commit),
    .frame_buffer         (frame_buffer),
    .frame_k              (frame_k),
    .frame_m              (frame_m),
    .frame_base           (frame_base),
    .frame_metric0        (frame_metric0),
    .frame_rank_deficient (frame_rank_deficient),
    .win_valid            (win_valid),
    .win_ready            (win_ready),
    .win_metric           (win_metric),
    .win_shared_valid     (win_shared_valid),
    .win_shared           (win_shared),
    .win_a_valid          (win_a_valid),
    .win_a                (win_a),
    .win_b_valid          (win_b_valid),
    .win_b                (win_b),
    .win_skipped          (win_skipped),
    .pat_req              (pat_req),
    .pat_write            (pat_write),
    .pat_address          (pat_address),
    .pat_wdata            (pat_wdata),
    .pat_ack              (pat_ack),
    .pat_rdata            (pat_rdata),
    .skip_count           (skip_count)
  );

endmodule
