module weevil_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_block,
  input  logic        scan_en,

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

  input  logic [7:0]  cfg_enable,
  input  logic [7:0]  cfg_n128,
  input  logic [55:0] cfg_k,
  output logic [7:0]  code_busy,
  output logic        any_busy,

  input  logic        gen_req,
  input  logic        gen_write,
  input  logic [9:0]  gen_address,
  input  logic [63:0] gen_wdata,
  output logic        gen_ack,
  output logic [63:0] gen_rdata,

  output logic        event_done,
  output logic        event_error,
  output logic        event_rank,
  output logic        event_skip,

  input  logic        load_ready,
  output logic        col_valid,
  output logic        col_first,
  output logic        col_last,
  output logic [63:0] col_data,
  output logic [6:0]  col_rel,
  output logic        col_hard,
  output logic [6:0]  col_k,
  output logic        col_n128,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic [13:0] res_metric,
  input  logic        res_rank_deficient,
  input  logic        res_skipped
);

  // beats read ahead of the start: the output register and the prime buffer
  localparam int BUFFER = 4;
  localparam int PRIME  = BUFFER + 1;

  logic          frame_full;
  logic [1023:0] frame_llr;
  logic          frame_n128;
  logic [6:0]    frame_k;
  logic [2:0]    frame_code;
  logic          frame_take;

  logic          queue_room;
  logic          push_valid;
  logic [7:0]    push_tag;
  logic [2:0]    push_code;
  logic          push_framing;
  logic          push_disabled;
  logic          push_decoded;

  logic          stream_running;
  logic          stream_valid;
  logic [6:0]    stream_position;
  logic [6:0]    stream_rel;
  logic          stream_hard;
  logic          stream_first;
  logic          stream_last;
  logic [2:0]    stream_code;
  logic [6:0]    stream_k;
  logic          stream_n128;

  logic          ingress_busy;
  logic [2:0]    ingress_code;
  logic [7:0]    egress_busy;
  logic          egress_any;

  weevil_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .core_block    (core_block),
    .scan_en       (scan_en),
    .llr_valid     (llr_valid),
    .llr_ready     (llr_ready),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .cfg_enable    (cfg_enable),
    .cfg_n128      (cfg_n128),
    .cfg_k         (cfg_k),
    .frame_full    (frame_full),
    .frame_llr     (frame_llr),
    .frame_n128    (frame_n128),
    .frame_k       (frame_k),
    .frame_code    (frame_code),
    .frame_take    (frame_take),
    .queue_room    (queue_room),
    .push_valid    (push_valid),
    .push_tag      (push_tag),
    .push_code     (push_code),
    .push_framing  (push_framing),
    .push_disabled (push_disabled),
    .push_decoded  (push_decoded),
    .busy_valid    (ingress_busy),
    .busy_code     (ingress_code)
  );

  weevil_rank #(
    .PRIME (PRIME)
  ) u_rank (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_full      (frame_full),
    .frame_llr       (frame_llr),
    .frame_n128      (frame_n128),
    .frame_k         (frame_k),
    .frame_code      (frame_code),
    .frame_take      (frame_take),
    .stream_running  (stream_running),
    .stream_valid    (stream_valid),
    .stream_position (stream_position),
    .stream_rel      (stream_rel),
    .stream_hard     (stream_hard),
    .stream_first    (stream_first),
    .stream_last     (stream_last),
    .stream_code     (stream_code),
    .stream_k        (stream_k),
    .stream_n128     (stream_n128)
  );

  weevil_genstore #(
    .BUFFER (BUFFER)
  ) u_genstore (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_position (stream_position),
    .stream_rel      (stream_rel),
    .stream_hard     (stream_hard),
    .stream_first    (stream_first),
    .stream_last     (stream_last),
    .stream_code     (stream_code),
    .stream_k        (stream_k),
    .stream_n128     (stream_n128),
    .stream_running  (stream_running),
    .gen_req         (gen_req),
    .gen_write       (gen_write),
    .gen_address     (gen_address),
    .gen_wdata       (gen_wdata),
    .gen_ack         (gen_ack),
    .gen_rdata       (gen_rdata),
    .load_ready      (load_ready),
    .col_valid       (col_valid),
    .col_first       (col_first),
    .col_last        (col_last),
    .col_data        (col_data),
    .col_rel         (col_rel),
    .col_hard        (col_hard),
    .col_k           (col_k),
    .col_n128        (col_n128)
  );

  weevil_egress u_egress (
    .clk                (clk),
    .rst                (rst),
    .core_block         (core_block),
    .scan_en            (scan_en),
    .push_valid         (push_valid),
    .push_tag           (push_tag),
    .push_code          (push_code),
    .push_framing       (push_framing),
    .push_disabled      (push_disabled),
    .push_decoded       (push_decoded),
    .queue_room         (queue_room),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_metric         (res_metric),
    .res_rank_deficient (res_rank_deficient),
    .res_skipped        (res_skipped),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_metric         (dec_metric),
    .dec_tag            (dec_tag),
    .dec_status         (dec_status),
    .event_done         (event_done),
    .event_error        (event_error),
    .event_rank         (event_rank),
    .event_skip         (event_skip),
    .busy_code          (egress_busy),
    .busy_any           (egress_any)
  );

  // a frame is busy from its header to its decision transfer
  always_comb begin
    code_busy = egress_busy;
    if (ingress_busy)
      code_busy[ingress_code] = 1'b1;
  end

  assign any_busy = ingress_busy | egress_any;

endmodule
