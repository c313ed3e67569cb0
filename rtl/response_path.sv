module response_path #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [7:0]    buffer_landed,
  input  logic          head_valid,
  input  logic [7:0]    head_buf_start,
  input  logic          head_frame_done,
  input  logic [4:0]    head_beat_count,
  input  logic [31:0]   head_last_keep,
  input  logic          head_info_valid,
  input  logic [6:0]    head_dns_offset,
  input  logic          head_ipv6,
  input  logic [8:0]    head_question_end,
  input  logic [15:0]   head_qtype,
  input  logic [15:0]   head_qclass,
  input  logic [15:0]   head_dns_flags,
  input  logic [15:0]   head_question_sum,
  input  logic          head_verdict_valid,
  input  logic [1:0]    head_verdict_action,
  input  logic [2:0]    head_verdict_sinkhole,
  input  logic          next_valid,
  input  logic [7:0]    next_buf_start,
  output logic          head_pop,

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

  responder #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_responder (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .buffer_landed         (buffer_landed),
    .head_valid            (head_valid),
    .head_buf_start        (head_buf_start),
    .head_frame_done       (head_frame_done),
    .head_beat_count       (head_beat_count),
    .head_last_keep        (head_last_keep),
    .head_info_valid       (head_info_valid),
    .head_dns_offset       (head_dns_offset),
    .head_ipv6             (head_ipv6),
    .head_question_end     (head_question_end),
    .head_qtype            (head_qtype),
    .head_qclass           (head_qclass),
    .head_dns_flags        (head_dns_flags),
    .head_question_sum     (head_question_sum),
    .head_verdict_valid    (head_verdict_valid),
    .head_verdict_action   (head_verdict_action),
    .head_verdict_sinkhole (head_verdict_sinkhole),
    .next_valid            (next_valid),
    .next_buf_start        (next_buf_start),
    .head_pop              (head_pop),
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
    .beat_user             (beat_user)
  );

  egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (beat_valid),
    .in_data       (beat_data),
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
