module query_front #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT),
  localparam int CW = $clog2(QUERIES_IN_FLIGHT + 1)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [255:0]  s_axis_tdata,
  input  logic [31:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  input  logic [168:0]  s_axis_tuser,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          ingress_hold,

  output logic          qbuf_write_enable,
  output logic [6:0]    qbuf_write_addr,
  output logic [255:0]  qbuf_write_data,
  output logic [7:0]    buffer_landed,

  output logic          request_valid,
  output logic [IW-1:0] request_index,
  output logic [2:0]    request_status,
  output logic [11:0]   request_bucket,
  output logic [4:0]    request_tag,
  output logic [39:0]   request_fingerprint,
  output logic          event_start_of_frame,

  input  logic          verdict_valid,
  input  logic [IW-1:0] verdict_index,
  input  logic [1:0]    verdict_action,
  input  logic [2:0]    verdict_sinkhole,

  output logic            head_frame_done,
  output logic [4:0]      head_beat_count,
  output logic [31:0]     head_last_keep,
  output logic            head_verdict_valid,
  output logic [1:0]      head_verdict_action,
  output logic [2:0]      head_verdict_sinkhole,
  output logic            next_verdict_valid,
  output logic [2:0]      next_verdict_sinkhole,
  output logic [2:0]      view_valid,
  output logic [2:0]      view_done,
  output logic [2:0][7:0] view_start,
  output logic [2:0][4:0] view_beats,
  input  logic            head_pop,

  output logic [IW:0]     pointer_index,
  output logic            pointer_info_valid,
  output logic [6:0]      pointer_dns_offset,
  output logic            pointer_ipv6,
  output logic [8:0]      pointer_question_end,
  output logic [15:0]     pointer_qtype,
  output logic [15:0]     pointer_qclass,
  output logic [15:0]     pointer_dns_flags,
  output logic [15:0]     pointer_question_sum,
  input  logic            pointer_step
);

  logic          beat_valid;
  logic [255:0]  beat_data;
  logic [31:0]   beat_keep;
  logic          beat_last;
  logic          beat_start;
  logic [6:0]    beat_dns_offset;
  logic          beat_ipv6;
  logic [127:0]  beat_client_address;

  logic          frame_valid;
  logic          frame_first;
  logic          frame_cut;
  logic          frame_over;
  logic [4:0]    frame_beat;
  logic [IW-1:0] frame_index;

  logic [IW-1:0] alloc_index;
  logic [CW-1:0] free_entries;
  logic          alloc_valid;
  logic [7:0]    alloc_buf_start;
  logic          alloc_last;
  logic [4:0]    alloc_last_lane;
  logic          extend_valid;
  logic [IW-1:0] extend_index;
  logic          extend_last;
  logic [4:0]    extend_last_lane;
  logic          close_valid;
  logic [IW-1:0] close_index;

  logic          walk_valid;
  logic          walk_first;
  logic [4:0]    walk_beat;
  logic [255:0]  walk_data;
  logic [31:0]   walk_upper;
  logic [31:0]   walk_length_lanes;
  logic [6:0]    walk_dns_offset;
  logic          walk_ipv6;
  logic [16:0]   walk_prefix_crc;
  logic          walk_name_any;
  logic          walk_name_first;
  logic          walk_name_end;
  logic [4:0]    walk_name_low;
  logic [4:0]    walk_name_high;
  logic [7:0]    walk_name_length;
  logic [5:0]    walk_sum_low;
  logic [5:0]    walk_sum_high;
  logic          walk_tail_valid;
  logic [8:0]    walk_tail_start;
  logic          walk_question_end_valid;
  logic [8:0]    walk_question_end;
  logic          walk_cut_valid;
  logic [IW-1:0] walk_cut_index;
  logic          walk_record_valid;
  logic [IW-1:0] walk_record_index;
  logic [2:0]    walk_record_status;

  logic [6:0]    request_dns_offset;
  logic          request_ipv6;
  logic [8:0]    request_question_end;
  logic [15:0]   request_qtype;
  logic [15:0]   request_qclass;
  logic [15:0]   request_dns_flags;
  logic [15:0]   request_question_sum;

  ingress #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_ingress (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tkeep         (s_axis_tkeep),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .ingress_hold         (ingress_hold),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_keep            (beat_keep),
    .beat_last            (beat_last),
    .beat_start           (beat_start),
    .beat_dns_offset      (beat_dns_offset),
    .beat_ipv6            (beat_ipv6),
    .beat_client_address  (beat_client_address),
    .frame_valid          (frame_valid),
    .frame_first          (frame_first),
    .frame_cut            (frame_cut),
    .frame_over           (frame_over),
    .frame_beat           (frame_beat),
    .frame_index          (frame_index),
    .event_start_of_frame (event_start_of_frame),
    .alloc_index          (alloc_index),
    .free_entries         (free_entries),
    .alloc_valid          (alloc_valid),
    .alloc_buf_start      (alloc_buf_start),
    .alloc_last           (alloc_last),
    .alloc_last_lane      (alloc_last_lane),
    .extend_valid         (extend_valid),
    .extend_index         (extend_index),
    .extend_last          (extend_last),
    .extend_last_lane     (extend_last_lane),
    .close_valid          (close_valid),
    .close_index          (close_index),
    .head_pop             (head_pop),
    .head_beat_count      (head_beat_count),
    .qbuf_write_enable    (qbuf_write_enable),
    .qbuf_write_addr      (qbuf_write_addr),
    .qbuf_write_data      (qbuf_write_data),
    .buffer_landed        (buffer_landed)
  );

  label_walker #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_walker (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .beat_keep               (beat_keep),
    .beat_last               (beat_last),
    .beat_start              (beat_start),
    .beat_dns_offset         (beat_dns_offset),
    .beat_ipv6               (beat_ipv6),
    .beat_client_address     (beat_client_address),
    .frame_valid             (frame_valid),
    .frame_first             (frame_first),
    .frame_cut               (frame_cut),
    .frame_over              (frame_over),
    .frame_beat              (frame_beat),
    .frame_index             (frame_index),
    .walk_valid              (walk_valid),
    .walk_first              (walk_first),
    .walk_beat               (walk_beat),
    .walk_data               (walk_data),
    .walk_upper              (walk_upper),
    .walk_length_lanes       (walk_length_lanes),
    .walk_dns_offset         (walk_dns_offset),
    .walk_ipv6               (walk_ipv6),
    .walk_prefix_crc         (walk_prefix_crc),
    .walk_name_any           (walk_name_any),
    .walk_name_first         (walk_name_first),
    .walk_name_end           (walk_name_end),
    .walk_name_low           (walk_name_low),
    .walk_name_high          (walk_name_high),
    .walk_name_length        (walk_name_length),
    .walk_sum_low            (walk_sum_low),
    .walk_sum_high           (walk_sum_high),
    .walk_tail_valid         (walk_tail_valid),
    .walk_tail_start         (walk_tail_start),
    .walk_question_end_valid (walk_question_end_valid),
    .walk_question_end       (walk_question_end),
    .walk_cut_valid          (walk_cut_valid),
    .walk_cut_index          (walk_cut_index),
    .walk_record_valid       (walk_record_valid),
    .walk_record_index       (walk_record_index),
    .walk_record_status      (walk_record_status)
  );

  hash_unit #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_hash (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .walk_valid              (walk_valid),
    .walk_first              (walk_first),
    .walk_beat               (walk_beat),
    .walk_data               (walk_data),
    .walk_upper              (walk_upper),
    .walk_length_lanes       (walk_length_lanes),
    .walk_dns_offset         (walk_dns_offset),
    .walk_ipv6               (walk_ipv6),
    .walk_prefix_crc         (walk_prefix_crc),
    .walk_name_any           (walk_name_any),
    .walk_name_first         (walk_name_first),
    .walk_name_end           (walk_name_end),
    .walk_name_low           (walk_name_low),
    .walk_name_high          (walk_name_high),
    .walk_name_length        (walk_name_length),
    .walk_sum_low            (walk_sum_low),
    .walk_sum_high           (walk_sum_high),
    .walk_tail_valid         (walk_tail_valid),
    .walk_tail_start         (walk_tail_start),
    .walk_question_end_valid (walk_question_end_valid),
    .walk_question_end       (walk_question_end),
    .walk_cut_valid          (walk_cut_valid),
    .walk_cut_index          (walk_cut_index),
    .walk_record_valid       (walk_record_valid),
    .walk_record_index       (walk_record_index),
    .walk_record_status      (walk_record_status),
    .request_valid           (request_valid),
    .request_index           (request_index),
    .request_status          (request_status),
    .request_bucket          (request_bucket),
    .request_tag             (request_tag),
    .request_fingerprint     (request_fingerprint),
    .request_dns_offset      (request_dns_offset),
    .request_ipv6            (request_ipv6),
    .request_question_end    (request_question_end),
    .request_qtype           (request_qtype),
    .request_qclass          (request_qclass),
    .request_dns_flags       (request_dns_flags),
    .request_question_sum    (request_question_sum)
  );

  descriptor_queue #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_descriptors (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .alloc_index           (alloc_index),
    .free_entries          (free_entries),
    .alloc_valid           (alloc_valid),
    .alloc_buf_start       (alloc_buf_start),
    .alloc_last            (alloc_last),
    .alloc_last_lane       (alloc_last_lane),
    .extend_valid          (extend_valid),
    .extend_index          (extend_index),
    .extend_last           (extend_last),
    .extend_last_lane      (extend_last_lane),
    .close_valid           (close_valid),
    .close_index           (close_index),
    .info_valid            (request_valid),
    .info_index            (request_index),
    .info_dns_offset       (request_dns_offset),
    .info_ipv6             (request_ipv6),
    .info_question_end     (request_question_end),
    .info_qtype            (request_qtype),
    .info_qclass           (request_qclass),
    .info_dns_flags        (request_dns_flags),
    .info_question_sum     (request_question_sum),
    .verdict_valid         (verdict_valid),
    .verdict_index         (verdict_index),
    .verdict_action        (verdict_action),
    .verdict_sinkhole      (verdict_sinkhole),
    .head_frame_done       (head_frame_done),
    .head_beat_count       (head_beat_count),
    .head_last_keep        (head_last_keep),
    .head_verdict_valid    (head_verdict_valid),
    .head_verdict_action   (head_verdict_action),
    .head_verdict_sinkhole (head_verdict_sinkhole),
    .next_verdict_valid    (next_verdict_valid),
    .next_verdict_sinkhole (next_verdict_sinkhole),
    .view_valid            (view_valid),
    .view_done             (view_done),
    .view_start            (view_start),
    .view_beats            (view_beats),
    .head_pop              (head_pop),
    .pointer_index         (pointer_index),
    .pointer_info_valid    (pointer_info_valid),
    .pointer_dns_offset    (pointer_dns_offset),
    .pointer_ipv6          (pointer_ipv6),
    .pointer_question_end  (pointer_question_end),
    .pointer_qtype         (pointer_qtype),
    .pointer_qclass        (pointer_qclass),
    .pointer_dns_flags     (pointer_dns_flags),
    .pointer_question_sum  (pointer_question_sum),
    .pointer_step          (pointer_step)
  );

endmodule
