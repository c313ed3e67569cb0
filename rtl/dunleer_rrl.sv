module dunleer_rrl #(
  parameter int QUERIES_IN_FLIGHT = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [168:0] s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         tick_1ms,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int IW = $clog2(QUERIES_IN_FLIGHT);

  // resets
  logic          rst;
  logic          cfg_rst;
  logic          cfg_reset_in_clk;
  logic          clk_busy_in_cfg;
  logic          init_active;

  // query front to lookup and responder
  logic          ingress_hold;
  logic          qbuf_write_enable;
  logic [6:0]    qbuf_write_addr;
  logic [255:0]  qbuf_write_data;
  logic [7:0]    buffer_landed;
  logic          request_valid;
  logic [IW-1:0] request_index;
  logic [2:0]    request_status;
  logic [11:0]   request_bucket;
  logic [4:0]    request_tag;
  logic [39:0]   request_fingerprint;
  logic          event_start_of_frame;
  logic          head_frame_done;
  logic [4:0]    head_beat_count;
  logic [31:0]   head_last_keep;
  logic          head_verdict_valid;
  logic [1:0]    head_verdict_action;
  logic [2:0]    head_verdict_sinkhole;
  logic          next_verdict_valid;
  logic [2:0]    next_verdict_sinkhole;
  logic [2:0]    view_valid;
  logic [2:0]    view_done;
  logic [2:0][7:0] view_start;
  logic [2:0][4:0] view_beats;
  logic          head_pop;
  logic [IW:0]   pointer_index;
  logic          pointer_info_valid;
  logic [6:0]    pointer_dns_offset;
  logic          pointer_ipv6;
  logic [8:0]    pointer_question_end;
  logic [15:0]   pointer_qtype;
  logic [15:0]   pointer_qclass;
  logic [15:0]   pointer_dns_flags;
  logic [15:0]   pointer_question_sum;
  logic          pointer_step;

  // lookup
  logic          verdict_valid;
  logic [IW-1:0] verdict_index;
  logic [1:0]    verdict_action;
  logic [2:0]    verdict_sinkhole;
  logic          verdict_over_limit;
  logic [2:0]    verdict_status;
  logic          lookahead_valid;
  logic [IW-1:0] lookahead_index;
  logic [2:0]    lookahead_sinkhole;
  logic [10:0]   ms_count;
  logic [7:0]    bank_ce;
  logic [7:0]    bank_we;
  logic [7:0]    bank_addr;
  logic [63:0]   bank_wdata;
  logic [511:0]  bank_rdata;
  logic [1:0]    policy_ce;
  logic [1:0]    policy_we;
  logic [15:0]   policy_addr;
  logic [63:0]   policy_wdata;
  logic [127:0]  policy_rdata;

  // registers
  logic [2:0]    default_class;
  logic [103:0]  rate_classes;
  logic          table_request;
  logic          table_write;
  logic          table_policy;
  logic [11:0]   table_address;
  logic [31:0]   table_write_data;
  logic          table_done;
  logic [31:0]   table_read_data;
  logic [2:0]    sinkhole_select;
  logic [31:0]   sinkhole_ipv4;
  logic [127:0]  sinkhole_ipv6;
  logic [31:0]   answer_ttl;

  // register port crossing
  logic          request_level;
  logic          request_write;
  logic [15:0]   request_address;
  logic [31:0]   request_write_data;
  logic          acknowledge_level;
  logic [31:0]   response_data;

  // responder
  logic          qbuf_read_enable;
  logic [6:0]    qbuf_read_addr;
  logic [255:0]  qbuf_read_data;

  reset_control u_reset (
    .clk              (clk),
    .cfg_clk          (cfg_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .init_active      (init_active),
    .rst              (rst),
    .cfg_rst          (cfg_rst),
    .cfg_reset_in_clk (cfg_reset_in_clk),
    .clk_busy_in_cfg  (clk_busy_in_cfg)
  );

  query_front #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_front (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tkeep          (s_axis_tkeep),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .ingress_hold          (ingress_hold),
    .qbuf_write_enable     (qbuf_write_enable),
    .qbuf_write_addr       (qbuf_write_addr),
    .qbuf_write_data       (qbuf_write_data),
    .buffer_landed         (buffer_landed),
    .request_valid         (request_valid),
    .request_index         (request_index),
    .request_status        (request_status),
    .request_bucket        (request_bucket),
    .request_tag           (request_tag),
    .request_fingerprint   (request_fingerprint),
    .event_start_of_frame  (event_start_of_frame),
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

  lookup_unit #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_lookup (
    .clk                 (clk),
    .rst                 (rst),
    .tick_1ms            (tick_1ms),
    .request_valid       (request_valid),
    .request_index       (request_index),
    .request_status      (request_status),
    .request_bucket      (request_bucket),
    .request_tag         (request_tag),
    .request_fingerprint (request_fingerprint),
    .ingress_hold        (ingress_hold),
    .verdict_valid       (verdict_valid),
    .verdict_index       (verdict_index),
    .verdict_action      (verdict_action),
    .verdict_sinkhole    (verdict_sinkhole),
    .verdict_over_limit  (verdict_over_limit),
    .verdict_status      (verdict_status),
    .lookahead_valid     (lookahead_valid),
    .lookahead_index     (lookahead_index),
    .lookahead_sinkhole  (lookahead_sinkhole),
    .default_class       (default_class),
    .rate_classes        (rate_classes),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_policy        (table_policy),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .init_active         (init_active),
    .ms_count            (ms_count),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata),
    .policy_ce           (policy_ce),
    .policy_we           (policy_we),
    .policy_addr         (policy_addr),
    .policy_wdata        (policy_wdata),
    .policy_rdata        (policy_rdata)
  );

  register_block u_registers (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cfg_reset            (cfg_reset_in_clk),
    .init_active          (init_active),
    .request_level        (request_level),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_write_data   (request_write_data),
    .acknowledge_level    (acknowledge_level),
    .response_data        (response_data),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_policy         (table_policy),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .verdict_valid        (verdict_valid),
    .verdict_action       (verdict_action),
    .verdict_over_limit   (verdict_over_limit),
    .verdict_status       (verdict_status),
    .event_start_of_frame (event_start_of_frame),
    .ms_count             (ms_count),
    .default_class        (default_class),
    .rate_classes         (rate_classes),
    .sinkhole_select      (sinkhole_select),
    .sinkhole_ipv4        (sinkhole_ipv4),
    .sinkhole_ipv6        (sinkhole_ipv6),
    .answer_ttl           (answer_ttl)
  );

  cfg_port u_cfg (
    .cfg_clk            (cfg_clk),
    .cfg_rst            (cfg_rst),
    .clk_busy           (clk_busy_in_cfg),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .response_data      (response_data)
  );

  response_path #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_response (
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
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tkeep          (m_axis_tkeep),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tuser          (m_axis_tuser),
    .m_axis_tvalid         (m_axis_tvalid),
    .m_axis_tready         (m_axis_tready)
  );

  // bucket banks
  sram_256x64 u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[63:0]));
  sram_256x64 u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[127:64]));
  sram_256x64 u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[191:128]));
  sram_256x64 u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[255:192]));
  sram_256x64 u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[319:256]));
  sram_256x64 u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[383:320]));
  sram_256x64 u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[447:384]));
  sram_256x64 u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr), .wdata(bank_wdata), .rdata(bank_rdata[511:448]));

  // policy ways
  sram_256x64 u_policy0 (.clk(clk), .ce(policy_ce[0]), .we(policy_we[0]), .addr(policy_addr[7:0]), .wdata(policy_wdata), .rdata(policy_rdata[63:0]));
  sram_256x64 u_policy1 (.clk(clk), .ce(policy_ce[1]), .we(policy_we[1]), .addr(policy_addr[15:8]), .wdata(policy_wdata), .rdata(policy_rdata[127:64]));

  // query buffer, lanes 0-7 in Q0 up to lanes 24-31 in Q3
  sram_128x64_2p u_qbuf0 (
    .clk          (clk),
    .read_enable  (qbuf_read_enable),
    .read_addr    (qbuf_read_addr),
    .read_data    (qbuf_read_data[63:0]),
    .write_enable (qbuf_write_enable),
    .write_addr   (qbuf_write_addr),
    .write_data   (qbuf_write_data[63:0])
  );

  sram_128x64_2p u_qbuf1 (
    .clk          (clk),
    .read_enable  (qbuf_read_enable),
    .read_addr    (qbuf_read_addr),
    .read_data    (qbuf_read_data[127:64]),
    .write_enable (qbuf_write_enable),
    .write_addr   (qbuf_write_addr),
    .write_data   (qbuf_write_data[127:64])
  );

  sram_128x64_2p u_qbuf2 (
    .clk          (clk),
    .read_enable  (qbuf_read_enable),
    .read_addr    (qbuf_read_addr),
    .read_data    (qbuf_read_data[191:128]),
    .write_enable (qbuf_write_enable),
    .write_addr   (qbuf_write_addr),
    .write_data   (qbuf_write_data[191:128])
  );

  sram_128x64_2p u_qbuf3 (
    .clk          (clk),
    .read_enable  (qbuf_read_enable),
    .read_addr    (qbuf_read_addr),
    .read_data    (qbuf_read_data[255:192]),
    .write_enable (qbuf_write_enable),
    .write_addr   (qbuf_write_addr),
    .write_data   (qbuf_write_data[255:192])
  );

  // scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 8'h00;

endmodule
