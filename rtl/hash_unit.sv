module hash_unit #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          walk_valid,
  input  logic          walk_first,
  input  logic [4:0]    walk_beat,
  input  logic [255:0]  walk_data,
  input  logic [31:0]   walk_upper,
  input  logic [31:0]   walk_length_lanes,
  input  logic [6:0]    walk_dns_offset,
  input  logic          walk_ipv6,
  input  logic [16:0]   walk_prefix_crc,
  input  logic          walk_name_any,
  input  logic          walk_name_first,
  input  logic          walk_name_end,
  input  logic [4:0]    walk_name_low,
  input  logic [4:0]    walk_name_high,
  input  logic [7:0]    walk_name_length,
  input  logic [5:0]    walk_sum_low,
  input  logic [5:0]    walk_sum_high,
  input  logic          walk_tail_valid,
  input  logic [8:0]    walk_tail_start,
  input  logic          walk_question_end_valid,
  input  logic [8:0]    walk_question_end,
  input  logic          walk_cut_valid,
  input  logic [IW-1:0] walk_cut_index,
  input  logic          walk_record_valid,
  input  logic [IW-1:0] walk_record_index,
  input  logic [2:0]    walk_record_status,

  output logic          request_valid,
  output logic [IW-1:0] request_index,
  output logic [2:0]    request_status,
  output logic [11:0]   request_bucket,
  output logic [4:0]    request_tag,
  output logic [39:0]   request_fingerprint,
  output logic [6:0]    request_dns_offset,
  output logic          request_ipv6,
  output logic [8:0]    request_question_end,
  output logic [15:0]   request_qtype,
  output logic [15:0]   request_qclass,
  output logic [15:0]   request_dns_flags,
  output logic [15:0]   request_question_sum
);

  import crc32c_pkg::*;

  localparam logic [2:0] STATUS_MALFORMED = 3'd2;

  // row of the state advanced over zero bytes, or moved back when negative
  function automatic logic [31:0] shift_row(input int bytes, input int row);
    logic [287:0] forward;
    if (bytes < 0) begin
      return unzero_row(-bytes, row);
    end
    forward = update_row(8 * bytes, row);
    return forward[31:0];
  endfunction

  typedef struct packed {
    logic [IW-1:0] index;
    logic [2:0]    status;
    logic [11:0]   bucket;
    logic [4:0]    tag;
    logic [39:0]   fingerprint;
    logic [6:0]    dns_offset;
    logic          ipv6;
    logic [8:0]    question_end;
    logic [15:0]   qtype;
    logic [15:0]   qclass;
    logic [15:0]   dns_flags;
    logic [15:0]   question_sum;
  } record_t;

  logic [7:0]        walk_bytes [32];

  // H1 signals
  logic [255:0]      hashed;
  logic [31:0]       crc_in;
  logic [31:0]       crc_next;
  logic [31:0]       crc_state;
  logic [7:0]        summed [32];
  logic [16:0]       sum_level1 [8];
  logic [17:0]       sum_level2 [4];
  logic [18:0]       sum_level3 [2];
  logic [19:0]       beat_sum;
  logic              id_beat;
  logic              id_wrap;
  logic [31:0]       id_first;
  logic [31:0]       id_second;
  logic [3:0][7:0]   tail_byte;
  logic [3:0]        tail_hit;
  logic [1:0][7:0]   flag_byte;
  logic [1:0]        flag_hit;

  logic              h1_clk;
  logic              h1_valid;
  logic              h1_first;
  logic              h1_name_end;
  logic [4:0]        h1_trailing;
  logic [7:0]        h1_name_length;
  logic [19:0]       h1_sum;
  logic [3:0][7:0]   h1_tail_byte;
  logic [3:0]        h1_tail_hit;
  logic [1:0][7:0]   h1_flag_byte;
  logic [1:0]        h1_flag_hit;
  logic              h1_question_end_valid;
  logic [8:0]        h1_question_end;
  logic [6:0]        h1_dns_offset;
  logic              h1_ipv6;
  logic [16:0]       h1_prefix_crc;
  logic              h1_cut_valid;
  logic [IW-1:0]     h1_cut_index;
  logic              h1_record_valid;
  logic [IW-1:0]     h1_record_index;
  logic [2:0]        h1_record_status;

  // H2 signals
  logic [3:0][31:0]  unzero_low;
  logic [31:0]       crc_low;
  logic [7:0][31:0]  unzero_high;
  logic [31:0]       name_crc;
  logic [15:0][16:0] bucket_option;
  logic [16:0]       bucket_crc;
  logic [16:0]       sum_fold;
  logic [15:0]       sum_beat;
  logic [15:0]       sum_base;
  logic [16:0]       sum_total;
  logic [15:0]       sum_next;

  logic [11:0]       frame_bucket;
  logic [4:0]        frame_tag;
  logic [39:0]       frame_fingerprint;
  logic [3:0][7:0]   frame_tail;
  logic [1:0][7:0]   frame_flags;
  logic [15:0]       frame_sum;
  logic [8:0]        frame_question_end;
  logic [11:0]       frame_bucket_next;
  logic [4:0]        frame_tag_next;
  logic [39:0]       frame_fingerprint_next;
  logic [3:0][7:0]   frame_tail_next;
  logic [1:0][7:0]   frame_flags_next;
  logic [8:0]        frame_question_end_next;

  record_t           own_record;
  record_t           cut_record;
  record_t           pending;
  logic              pending_valid;
  record_t           send;
  logic              send_valid;
  record_t           hold;
  logic              hold_valid;
  record_t           request;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      walk_bytes[lane] = walk_data[8*lane +: 8];
    end
  end

  // H1 fold, mask and beat update
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (walk_name_any && 5'(lane) >= walk_name_low && 5'(lane) <= walk_name_high) begin
        hashed[8*lane +: 8] = walk_bytes[lane] | {2'b00, walk_upper[lane] & ~walk_length_lanes[lane], 5'b00000};
      end else begin
        hashed[8*lane +: 8] = 8'd0;
      end
    end
  end

  // leading lanes before the name are zero, which leaves a zero state unchanged.
  assign crc_in = walk_name_first ? 32'd0 : crc_state;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_beat
    localparam logic [287:0] ROW = update_row(256, bit_index);
    assign crc_next[bit_index] = ^(ROW & {hashed, crc_in});
  end

  always_ff @(posedge clk) begin
    if (walk_valid && walk_name_any) begin
      crc_state <= crc_next;
    end
  end

  // H1 ID lanes
  // decoded from the DNS offset and the beat number, so that no subtract of
  // the beat base lies ahead of the adder tree. The second ID byte moves to
  // lane 0 of the next beat when the first is in lane 31.
  assign id_beat = walk_beat == 5'(walk_dns_offset[6:5]);
  assign id_wrap = walk_beat == 5'(walk_dns_offset[6:5]) + 5'd1;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      id_first[lane] = id_beat && walk_dns_offset[4:0] == 5'(lane);
    end
    id_second = {id_first[30:0], id_wrap && walk_dns_offset[4:0] == 5'd31};
  end

  // H1 header and question words
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if ((6'(lane) >= walk_sum_low && 6'(lane) < walk_sum_high) || id_first[lane] || id_second[lane]) begin
        summed[lane] = walk_bytes[lane];
      end else begin
        summed[lane] = 8'd0;
      end
    end
  end

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      sum_level1[word] = 17'({summed[4*word], summed[4*word+1]})
                       + 17'({summed[4*word+2], summed[4*word+3]});
    end
    for (int word = 0; word < 4; word++) begin
      sum_level2[word] = 18'(sum_level1[2*word]) + 18'(sum_level1[2*word+1]);
    end
    for (int word = 0; word < 2; word++) begin
      sum_level3[word] = 19'(sum_level2[2*word]) + 19'(sum_level2[2*word+1]);
    end
  end

  assign beat_sum = 20'(sum_level3[0]) + 20'(sum_level3[1]);

  // H1 QTYPE, QCLASS and flag bytes
  always_comb begin
    logic [9:0] tail_position;
    logic [9:0] flag_position;
    for (int offset = 0; offset < 4; offset++) begin
      tail_position     = 10'(walk_tail_start) + 10'(offset);
      tail_hit[offset]  = walk_tail_valid && tail_position[9:5] == walk_beat;
      tail_byte[offset] = walk_bytes[tail_position[4:0]];
    end
    for (int offset = 0; offset < 2; offset++) begin
      flag_position     = 10'(walk_dns_offset) + 10'd2 + 10'(offset);
      flag_hit[offset]  = flag_position[9:5] == walk_beat;
      flag_byte[offset] = walk_bytes[flag_position[4:0]];
    end
  end

  // H1 registers
  clock_gate u_gate_h1 (
    .clk         (clk),
    .enable      (walk_valid),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_valid              <= 1'b0;
      h1_name_end           <= 1'b0;
      h1_question_end_valid <= 1'b0;
      h1_cut_valid          <= 1'b0;
      h1_record_valid       <= 1'b0;
      h1_tail_hit           <= 4'd0;
      h1_flag_hit           <= 2'd0;
    end else begin
      h1_valid              <= walk_valid;
      h1_name_end           <= walk_valid & walk_name_end;
      h1_question_end_valid <= walk_valid & walk_question_end_valid;
      h1_cut_valid          <= walk_valid & walk_cut_valid;
      h1_record_valid       <= walk_valid & walk_record_valid;
      h1_tail_hit           <= {4{walk_valid}} & tail_hit;
      h1_flag_hit           <= {2{walk_valid}} & flag_hit;
    end
  end

  always_ff @(posedge h1_clk) begin
    h1_first         <= walk_first;
    h1_trailing      <= 5'd31 - walk_name_high;
    h1_name_length   <= walk_name_length;
    h1_sum           <= beat_sum;
    h1_tail_byte     <= tail_byte;
    h1_flag_byte     <= flag_byte;
    h1_question_end  <= walk_question_end;
    h1_dns_offset    <= walk_dns_offset;
    h1_ipv6          <= walk_ipv6;
    h1_prefix_crc    <= walk_prefix_crc;
    h1_cut_index     <= walk_cut_index;
    h1_record_index  <= walk_record_index;
    h1_record_status <= walk_record_status;
  end

  // H2 partial-beat correction, in two steps of the trailing lane count
  for (genvar option = 0; option < 4; option++) begin : g_unzero_low
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      localparam logic [31:0] ROW = unzero_row(option, bit_index);
      assign unzero_low[option][bit_index] = ^(ROW & crc_state);
    end
  end

  assign crc_low = unzero_low[h1_trailing[1:0]];

  for (genvar option = 0; option < 8; option++) begin : g_unzero_high
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      localparam logic [31:0] ROW = unzero_row(4 * option, bit_index);
      assign unzero_high[option][bit_index] = ^(ROW & crc_low);
    end
  end

  assign name_crc = unzero_high[h1_trailing[4:2]];

  // H2 client prefix
  // the bucket bits skip the second correction step. Its shift and the shift
  // over the prefix commute, so one matrix for each pair of address family and
  // step is applied to the first step's result, and equal pairs are shared.
  for (genvar option = 0; option < 16; option++) begin : g_bucket
    localparam int PREFIX_BYTES = option >= 8 ? 7 : 3;
    localparam int SHIFT_BYTES  = PREFIX_BYTES - 4 * (option % 8);
    for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
      localparam logic [31:0] ROW = shift_row(SHIFT_BYTES, bit_index);
      assign bucket_option[option][bit_index] = ^(ROW & crc_low);
    end
  end

  assign bucket_crc = bucket_option[{h1_ipv6, h1_trailing[4:2]}] ^ h1_prefix_crc;

  // H2 checksum accumulation, end-around carry
  assign sum_fold  = 17'(h1_sum[15:0]) + 17'(h1_sum[19:16]);
  assign sum_beat  = sum_fold[15:0] + 16'(sum_fold[16]);
  assign sum_base  = h1_first ? 16'd0 : frame_sum;
  assign sum_total = 17'(sum_base) + 17'(sum_beat);
  assign sum_next  = sum_total[15:0] + 16'(sum_total[16]);

  // H2 frame results
  always_comb begin
    frame_bucket_next       = frame_bucket;
    frame_tag_next          = frame_tag;
    frame_fingerprint_next  = frame_fingerprint;
    frame_question_end_next = frame_question_end;
    if (h1_name_end) begin
      frame_bucket_next      = bucket_crc[11:0];
      frame_tag_next         = bucket_crc[16:12];
      frame_fingerprint_next = {h1_name_length, name_crc};
    end
    if (h1_question_end_valid) begin
      frame_question_end_next = h1_question_end;
    end
    for (int offset = 0; offset < 4; offset++) begin
      frame_tail_next[offset] = h1_tail_hit[offset] ? h1_tail_byte[offset] : frame_tail[offset];
    end
    for (int offset = 0; offset < 2; offset++) begin
      frame_flags_next[offset] = h1_flag_hit[offset] ? h1_flag_byte[offset] : frame_flags[offset];
    end
  end

  always_ff @(posedge clk) begin
    if (h1_valid) begin
      frame_bucket       <= frame_bucket_next;
      frame_tag          <= frame_tag_next;
      frame_fingerprint  <= frame_fingerprint_next;
      frame_question_end <= frame_question_end_next;
      frame_tail         <= frame_tail_next;
      frame_flags        <= frame_flags_next;
      frame_sum          <= sum_next;
    end
  end

  always_comb begin
    own_record.index        = h1_record_index;
    own_record.status       = h1_record_status;
    own_record.bucket       = frame_bucket_next;
    own_record.tag          = frame_tag_next;
    own_record.fingerprint  = frame_fingerprint_next;
    own_record.dns_offset   = h1_dns_offset;
    own_record.ipv6         = h1_ipv6;
    own_record.question_end = frame_question_end_next;
    own_record.qtype        = {frame_tail_next[0], frame_tail_next[1]};
    own_record.qclass       = {frame_tail_next[2], frame_tail_next[3]};
    own_record.dns_flags    = {frame_flags_next[0], frame_flags_next[1]};
    own_record.question_sum = sum_next;
    cut_record              = own_record;
    cut_record.index        = h1_cut_index;
    cut_record.status       = STATUS_MALFORMED;
  end

  // record order. A start-of-frame beat with tlast that cuts an open frame
  // yields two records in one cycle, so the later one waits a cycle in the
  // pending register. One entry is enough, because the frame that follows
  // such a beat has no open predecessor left to cut.
  always_comb begin
    send       = own_record;
    send_valid = 1'b0;
    hold       = own_record;
    hold_valid = 1'b0;
    if (pending_valid) begin
      send       = pending;
      send_valid = 1'b1;
      hold       = h1_cut_valid ? cut_record : own_record;
      hold_valid = h1_cut_valid | h1_record_valid;
    end else if (h1_cut_valid) begin
      send       = cut_record;
      send_valid = 1'b1;
      hold_valid = h1_record_valid;
    end else if (h1_record_valid) begin
      send_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      pending_valid <= hold_valid;
      request_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      pending <= hold;
    end
    if (send_valid) begin
      request <= send;
    end
  end

  assign request_index        = request.index;
  assign request_status       = request.status;
  assign request_bucket       = request.bucket;
  assign request_tag          = request.tag;
  assign request_fingerprint  = request.fingerprint;
  assign request_dns_offset   = request.dns_offset;
  assign request_ipv6         = request.ipv6;
  assign request_question_end = request.question_end;
  assign request_qtype        = request.qtype;
  assign request_qclass       = request.qclass;
  assign request_dns_flags    = request.dns_flags;
  assign request_question_sum = request.question_sum;

endmodule
