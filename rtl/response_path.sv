module response_path #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [7:0]      buffer_landed,
  input  logic            head_frame_done,
  input  logic [4:0]      head_beat_count,
  input  logic [31:0]     head_last_keep,
  input  logic            head_verdict_valid,
  input  logic [1:0]      head_verdict_action,
  input  logic [2:0]      head_verdict_sinkhole,
  input  logic            next_verdict_valid,
  input  logic [2:0]      next_verdict_sinkhole,
  input  logic [2:0]      view_valid,
  input  logic [2:0]      view_done,
  input  logic [2:0][7:0] view_start,
  input  logic [2:0][4:0] view_beats,
  output logic            head_pop,

  input  logic [IW:0]     pointer_index,
  input  logic            pointer_info_valid,
  input  logic [6:0]      pointer_dns_offset,
  input  logic            pointer_ipv6,
  input  logic [8:0]      pointer_question_end,
  input  logic [15:0]     pointer_qtype,
  input  logic [15:0]     pointer_qclass,
  input  logic [15:0]     pointer_dns_flags,
  input  logic [15:0]     pointer_question_sum,
  output logic            pointer_step,

  output logic          qbuf_read_enable,
  output logic [6:0]    qbuf_read_addr,
  input  logic [255:0]  qbuf_read_data,

  input  logic          lookahead_valid,
  input  logic [IW-1:0] lookahead_index,
  input  logic [2:0]    lookahead_sinkhole,

  output logic [2:0]    sinkhole_select,
  input  logic [31:0]   sinkhole_ipv4,
  input  logic [127:0]  sinkhole_ipv6,
  input  logic [31:0]   answer_ttl,

  output logic [255:0]  m_axis_tdata,
  output logic [31:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic          m_axis_tuser,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready
);

  logic         beat_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;
  logic [15:0]  beat_checksum;
  logic [3:0]   beat_checksum_lanes;
  logic [255:0] egress_data;

  responder #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_responder (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .buffer_landed         (buffer_landed),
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
    .pointer_step          (pointer_step),
    .qbuf_read_enable      (qbuf_read_enable),
    .qbuf_read_addr        (qbuf_read_addr),
    .qbuf_read_data        (qbuf_read_data),
    .lookahead_valid       (lookahead_valid),
    .lookahead_index       (lookahead_index),
    .lookahead_sinkhole    (lookahead_sinkhole),
    .sinkhole_select       (sinkhole_select),
    .sinkhole_ipv4         (sinkhole_ipv4),
    .sinkhole_ipv6         (sinkhole_ipv6),
    .answer_ttl            (answer_ttl),
    .beat_ready            (beat_ready),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_keep             (beat_keep),
    .beat_last             (beat_last),
    .beat_user             (beat_user),
    .beat_checksum         (beat_checksum),
    .beat_checksum_lanes   (beat_checksum_lanes)
  );

  // udp checksum bytes, at lane 8 or 12 of beat 1 over IPv4, 28 of beat 1 or 0 of beat 2 over IPv6
  always_comb begin
    egress_data = beat_data;
    if (beat_checksum_lanes[0]) begin
      egress_data[8 * 8 +: 16] = {beat_checksum[7:0], beat_checksum[15:8]};
    end
    if (beat_checksum_lanes[1]) begin
      egress_data[12 * 8 +: 16] = {beat_checksum[7:0], beat_checksum[15:8]};
    end
    if (beat_checksum_lanes[2]) begin
      egress_data[28 * 8 +: 16] = {beat_checksum[7:0], beat_checksum[15:8]};
    end
    if (beat_checksum_lanes[3]) begin
      egress_data[0 +: 16] = {beat_checksum[7:0], beat_checksum[15:8]};
    end
  end

  egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (beat_valid),
    .in_data       (egress_data),
    .in_keep       (beat_keep),
    .in_last       (beat_last),
    .in_user       (beat_user),
    .in_ready      (beat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
