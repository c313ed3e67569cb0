module responder #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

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

  output logic            qbuf_read_enable,
  output logic [6:0]      qbuf_read_addr,
  input  logic [255:0]    qbuf_read_data,

  input  logic            lookahead_valid,
  input  logic [IW-1:0]   lookahead_index,
  input  logic [2:0]      lookahead_sinkhole,
  output logic [2:0]      sinkhole_select,
  input  logic [31:0]     sinkhole_ipv4,
  input  logic [127:0]    sinkhole_ipv6,
  input  logic [31:0]     answer_ttl,

  input  logic            beat_ready,
  output logic            beat_valid,
  output logic [255:0]    beat_data,
  output logic [31:0]     beat_keep,
  output logic            beat_last,
  output logic            beat_user,
  output logic [15:0]     beat_checksum,
  output logic [3:0]      beat_checksum_lanes
);

  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam logic [1:0] ACTION_TRUNCATE = 2'd2;
  localparam logic [1:0] ACTION_ANSWER = 2'd3;

  localparam logic [1:0] RECORD_NONE = 2'd0;
  localparam logic [1:0] RECORD_AAAA = 2'd2;

  function automatic logic [31:0] lanes_below(input logic [5:0] count);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = 6'(i) < count;
    end
    return mask;
  endfunction

  // one's complement carry-save step, the carry out of bit 15 wraps into bit 0
  function automatic logic [31:0] save_ones(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third);
    logic [15:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    return {first ^ second ^ third, carry[14:0], carry[15]};
  endfunction

  // end-around carry by carry select, to keep the increment off the carry chain
  function automatic logic [15:0] add_ones(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] partial;
    logic [15:0] partial_plus;
    partial = {1'b0, left} + {1'b0, right};
    partial_plus = left + right + 16'd1;
    return partial[16] ? partial_plus : partial[15:0];
  endfunction

  // The bit above the entry number toggles on each wrap. An entry can be filled again while
  // the frame of its last holder is still being sent, and the bit tells the two apart.
  function automatic logic [IW:0] increment(input logic [IW:0] index);
    return (index[IW-1:0] == IW'(QUERIES_IN_FLIGHT - 1)) ? {!index[IW], IW'(0)} : index + 1'b1;
  endfunction

  // descriptor tracking; consecutive descriptors use alternate staging banks
  logic [IW:0]        head_index;
  logic [IW:0]        next_index;
  logic [2:0][IW:0]   view_index;
  logic               head_bank;
  logic               head_first_bank;
  logic               head_second_bank;
  logic               head_result_bank;
  logic               head_taken;
  logic               head_dropped;
  logic               head_valid;

  assign next_index = increment(head_index);
  assign view_index = {increment(next_index), next_index, head_index};
  assign head_valid = view_valid[0];

  // frame being sent
  logic          r1_active;
  logic          r1_on_head;
  logic [IW:0]   r1_index;
  logic          r1_bank;
  logic          r1_forward;
  logic [3:0]    r1_beat;
  logic [1:0]    r1_prefix;
  logic          r1_last_known;
  logic [3:0]    r1_last_beat;
  logic [31:0]   r1_last_keep;
  logic          r1_ipv6;
  logic          r1_tagged;
  logic [8:0]    r1_question_end;
  logic [3:0]    r1_source_beats;
  logic [15:0]   r1_ip_length;
  logic [15:0]   r1_ip_checksum;
  logic [15:0]   r1_udp_length;
  logic [15:0]   r1_udp_save;
  logic [15:0]   r1_udp_carry;
  logic [15:0]   r1_dns_flags;
  logic          r1_has_record;
  logic [3:0]    r1_output_last_beat;
  logic [4:0]    r1_output_last_lane;
  logic [27:0][7:0] r1_record;
  logic [79:0]   r1_carry;

  // staging
  logic [1:0][1:0][255:0] slot_data;
  logic [255:0]           slot2_data;
  logic                   head_first;
  logic                   head_second;
  logic                   head_third;
  logic                   owner_second;
  logic                   owner_third;
  logic                   pointer_first;
  logic                   pointer_second;
  logic                   pointer_arrival;
  logic                   pointer_bank;
  logic                   pointer_first_bank;
  logic                   pointer_second_bank;
  logic [255:0]           stream_data;
  logic                   stream_valid;
  logic [4:0]             stream_next;
  logic [2:1]             consume;
  logic                   stream_pop;
  logic                   owner_release;
  logic                   start_frame;
  logic                   start_drop;
  logic                   take;
  logic [1:0]             start_prefix;
  logic                   on_head;
  logic                   stream_limit_valid;
  logic [4:0]             stream_limit;

  assign on_head = r1_active && r1_on_head;
  assign take = start_frame || start_drop;
  assign stream_limit_valid = !r1_forward || view_done[0];
  assign stream_limit = r1_forward ? view_beats[0] : {1'b0, r1_source_beats};

  response_staging #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_staging (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .buffer_landed      (buffer_landed),
    .view_valid         (view_valid),
    .view_start         (view_start),
    .view_beats         (view_beats),
    .view_index         (view_index),
    .head_bank          (head_bank),
    .head_taken         (head_taken),
    .take               (take),
    .drop               (start_drop),
    .owner_active       (r1_active),
    .owner_index        (r1_index),
    .owner_bank         (r1_bank),
    .consume            (consume),
    .owner_release      (owner_release),
    .stream_restart     (start_frame),
    .stream_first       (start_prefix),
    .stream_active      (on_head),
    .stream_limit_valid (stream_limit_valid),
    .stream_limit       (stream_limit),
    .stream_pop         (stream_pop),
    .pointer_index      (pointer_index),
    .pointer_bank       (pointer_bank),
    .qbuf_read_enable   (qbuf_read_enable),
    .qbuf_read_addr     (qbuf_read_addr),
    .qbuf_read_data     (qbuf_read_data),
    .slot_data          (slot_data),
    .slot2_data         (slot2_data),
    .head_first         (head_first),
    .head_second        (head_second),
    .head_third         (head_third),
    .owner_second       (owner_second),
    .owner_third        (owner_third),
    .pointer_first      (pointer_first),
    .pointer_second     (pointer_second),
    .pointer_arrival    (pointer_arrival),
    .stream_data        (stream_data),
    .stream_valid       (stream_valid),
    .stream_next        (stream_next)
  );

  // lengths and checksums one descriptor ahead, a result for each bank
  logic          pre_ready;
  logic          pre_ipv6;
  logic          pre_tagged;
  logic [8:0]    pre_question_end;
  logic [3:0]    pre_source_beats;
  logic [1:0]    pre_record_kind;
  logic [3:0]    pre_answer_last_beat;
  logic [4:0]    pre_answer_last_lane;
  logic [3:0]    pre_truncated_last_beat;
  logic [4:0]    pre_truncated_last_lane;
  logic [15:0]   pre_ip_length_truncated;
  logic [15:0]   pre_ip_length_answer;
  logic [15:0]   pre_ip_checksum_truncated;
  logic [15:0]   pre_ip_checksum_answer;
  logic [15:0]   pre_udp_length_truncated;
  logic [15:0]   pre_udp_length_answer;
  logic [31:0]   pre_udp_base_truncated;
  logic [31:0]   pre_udp_base_answer;
  logic [15:0]   pre_dns_flags_truncated;
  logic [15:0]   pre_dns_flags_answer;

  // beat 1 is taken from the read port as it arrives, which saves a cycle behind a busy egress;
  // a read for slot 1 is never issued while slot 1 holds the same frame, so the held slot
  // selects the source
  logic [255:0] precompute_second;

  assign precompute_second = pointer_second ? slot_data[pointer_second_bank][1] : qbuf_read_data;

  answer_precompute #(
    .QUERIES_IN_FLIGHT (QUERIES_IN_FLIGHT)
  ) u_precompute (
    .clk                        (clk),
    .rst                        (rst),
    .pointer_index              (pointer_index),
    .pointer_info_valid         (pointer_info_valid),
    .pointer_dns_offset         (pointer_dns_offset),
    .pointer_ipv6               (pointer_ipv6),
    .pointer_question_end       (pointer_question_end),
    .pointer_qtype              (pointer_qtype),
    .pointer_qclass             (pointer_qclass),
    .pointer_dns_flags          (pointer_dns_flags),
    .pointer_question_sum       (pointer_question_sum),
    .pointer_first              (pointer_first),
    .pointer_second             (pointer_second),
    .pointer_arrival            (pointer_arrival),
    .pointer_step               (pointer_step),
    .pointer_bank               (pointer_bank),
    .pointer_first_bank         (pointer_first_bank),
    .pointer_second_bank        (pointer_second_bank),
    .frame                      ({precompute_second, slot_data[pointer_first_bank][0]}),
    .head_index                 (head_index),
    .head_bank                  (head_bank),
    .head_result_bank           (head_result_bank),
    .head_taken                 (head_taken),
    .take                       (take),
    .head_ready                 (pre_ready),
    .head_ipv6                  (pre_ipv6),
    .head_tagged                (pre_tagged),
    .head_question_end          (pre_question_end),
    .head_source_beats          (pre_source_beats),
    .head_record_kind           (pre_record_kind),
    .head_answer_last_beat      (pre_answer_last_beat),
    .head_answer_last_lane      (pre_answer_last_lane),
    .head_truncated_last_beat   (pre_truncated_last_beat),
    .head_truncated_last_lane   (pre_truncated_last_lane),
    .head_ip_length_truncated   (pre_ip_length_truncated),
    .head_ip_length_answer      (pre_ip_length_answer),
    .head_ip_checksum_truncated (pre_ip_checksum_truncated),
    .head_ip_checksum_answer    (pre_ip_checksum_answer),
    .head_udp_length_truncated  (pre_udp_length_truncated),
    .head_udp_length_answer     (pre_udp_length_answer),
    .head_udp_base_truncated    (pre_udp_base_truncated),
    .head_udp_base_answer       (pre_udp_base_answer),
    .head_dns_flags_truncated   (pre_dns_flags_truncated),
    .head_dns_flags_answer      (pre_dns_flags_answer)
  );

  // verdict to action
  logic head_decided;
  logic action_forward;
  logic action_answer;
  logic action_rewrite;
  logic start_allowed;
  logic select_ready;

  assign head_decided = head_valid && !head_taken && head_verdict_valid;
  assign action_forward = head_verdict_action == ACTION_FORWARD;
  assign action_answer = head_verdict_action == ACTION_ANSWER;
  assign action_rewrite = (head_verdict_action == ACTION_TRUNCATE) || action_answer;

  assign start_allowed = action_forward || (action_rewrite && pre_ready && (select_ready || !action_answer));
  assign start_frame = head_decided && start_allowed && !r1_active && beat_ready && head_first;
  assign start_drop = head_decided && (head_verdict_action == ACTION_DROP);

  assign start_prefix = head_second ? (head_third ? 2'd3 : 2'd2) : 2'd1;

  // Sinkhole select, held while it names the next frame to start: the head until it is
  // taken, head + 1 after that. The first matching rule loads it.
  logic          select_valid;
  logic [IW-1:0] select_index;
  logic          select_next;
  logic          select_fix;
  logic          select_ahead;
  logic          select_holds_next;
  logic          head_leaving;

  assign head_leaving = head_taken || take;
  assign select_ready = select_valid && (select_index == head_index[IW-1:0]);
  assign select_holds_next = select_valid && (select_index == (head_leaving ? next_index[IW-1:0] : head_index[IW-1:0]));
  assign select_next = head_leaving && next_verdict_valid && !(select_valid && (select_index == next_index[IW-1:0]));
  assign select_fix = head_decided && action_answer && !select_ready;
  assign select_ahead = lookahead_valid && !select_holds_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_index <= '0;
      sinkhole_select <= 3'd0;
    end else if (select_next) begin
      select_valid <= 1'b1;
      select_index <= next_index[IW-1:0];
      sinkhole_select <= next_verdict_sinkhole;
    end else if (select_fix) begin
      select_valid <= 1'b1;
      select_index <= head_index[IW-1:0];
      sinkhole_select <= head_verdict_sinkhole;
    end else if (select_ahead) begin
      select_valid <= 1'b1;
      select_index <= lookahead_index;
      sinkhole_select <= lookahead_sinkhole;
    end else if (head_pop && select_ready) begin
      select_valid <= 1'b0;
    end
  end

  // beat selection
  logic [3:0]   beat;
  logic         from_slot;
  logic         slot_owned;
  logic         source_needed;
  logic         source_ready;
  logic         r1_step;
  logic         frame_known;
  logic [3:0]   frame_last_beat;
  logic [31:0]  frame_last_keep;
  logic         forward_last;
  logic         answer_last;
  logic         beat_is_last;
  logic [3:0]   output_last_beat;
  logic [255:0] raw_beat;

  assign beat = r1_active ? r1_beat : 4'd0;
  assign from_slot = {2'd0, r1_prefix} > beat;
  assign source_needed = r1_forward || (r1_beat < r1_source_beats);

  // the slots of the frame being sent are those of its bank, taken at its start
  assign slot_owned = (r1_beat == 4'd1) ? owner_second : owner_third;
  assign source_ready = from_slot ? slot_owned : stream_valid;

  always_comb begin
    case (beat)
      4'd0: raw_beat = slot_data[head_first_bank][0];
      4'd1: raw_beat = from_slot ? slot_data[r1_bank][1] : stream_data;
      4'd2: raw_beat = from_slot ? slot2_data : stream_data;
      default: raw_beat = stream_data;
    endcase
  end

  assign r1_step = r1_active && beat_ready && (!source_needed || source_ready);

  assign consume[1] = r1_step && source_needed && from_slot && (r1_beat == 4'd1);
  assign consume[2] = r1_step && source_needed && from_slot && (r1_beat == 4'd2);
  assign stream_pop = r1_step && source_needed && !from_slot;

  // last beat of a forwarded frame, from the descriptor while it is still the head
  assign frame_known = (!r1_active || on_head) ? head_frame_done : r1_last_known;
  assign frame_last_beat = (!r1_active || on_head) ? 4'(head_beat_count - 5'd1) : r1_last_beat;
  assign frame_last_keep = (!r1_active || on_head) ? head_last_keep : r1_last_keep;
  assign forward_last = frame_known && (beat == frame_last_beat);

  assign output_last_beat = r1_output_last_beat;
  assign answer_last = r1_active && (r1_beat == output_last_beat);
  assign beat_is_last = (r1_active ? r1_forward : action_forward) ? forward_last : answer_last;

  assign owner_release = r1_step && beat_is_last;

  // header rewrite for each frame layout; the udp checksum is inserted at the egress input
  logic [767:0]      rewrite_source;
  logic [3:0][767:0] rewritten;
  logic [767:0]      header;
  logic              layout_ipv6;
  logic              layout_tagged;
  logic [15:0]       field_ip_length;
  logic [15:0]       field_ip_checksum;

  assign layout_ipv6 = r1_active ? r1_ipv6 : pre_ipv6;
  assign layout_tagged = r1_active ? r1_tagged : pre_tagged;

  always_comb begin
    if (r1_active) begin
      field_ip_length = r1_ip_length;
      field_ip_checksum = r1_ip_checksum;
    end else if (action_answer) begin
      field_ip_length = pre_ip_length_answer;
      field_ip_checksum = pre_ip_checksum_answer;
    end else begin
      field_ip_length = pre_ip_length_truncated;
      field_ip_checksum = pre_ip_checksum_truncated;
    end
  end

  // later beats take the source addresses from the carry, since slot 0 may hold another frame by then
  assign rewrite_source[255:0] = r1_active ? {r1_carry, slot_data[head_first_bank][0][175:0]} : slot_data[head_first_bank][0];
  assign rewrite_source[511:256] = r1_active ? slot_data[r1_bank][1] : slot_data[head_second_bank][1];
  assign rewrite_source[767:512] = (r1_prefix == 2'd3) ? slot2_data : stream_data;

  for (genvar layout = 0; layout < 4; layout++) begin : g_layout
    header_rewrite #(
      .ETHERNET_LENGTH ((layout % 2 == 1) ? 18 : 14),
      .IPV6            (layout >= 2)
    ) u_rewrite (
      .frame        (rewrite_source),
      .ip_length    (field_ip_length),
      .ip_checksum  (field_ip_checksum),
      .udp_length   (r1_udp_length),
      .udp_checksum (16'd0),
      .dns_flags    (r1_dns_flags),
      .answer_count (r1_has_record),
      .header       (rewritten[layout])
    );
  end

  assign header = rewritten[{layout_ipv6, layout_tagged}];

  // answer beat: question bytes, then the record, then nothing
  logic [3:0]        question_beat;
  logic [5:0]        question_lanes;
  logic [4:0]        output_last_lane;
  logic [255:0]      question_source;
  logic [31:0]       question_mask;
  logic [31:0]       answer_keep;
  logic [511:0]      record_window;
  logic [31:0][7:0]  record_beat;
  logic [31:0][7:0]  question_bytes;
  logic [31:0][7:0]  answer_bytes;

  assign question_beat = r1_question_end[8:5];
  assign question_lanes = {1'b0, r1_question_end[4:0]};
  assign output_last_lane = r1_output_last_lane;
  assign record_window = {288'd0, r1_record} << {r1_question_end[4:0], 3'b000};

  always_comb begin
    case (beat)
      4'd0: question_source = header[255:0];
      4'd1: question_source = header[511:256];
      4'd2: question_source = header[767:512];
      default: question_source = stream_data;
    endcase

    if (r1_beat < question_beat) begin
      question_mask = '1;
    end else if (r1_beat == question_beat) begin
      question_mask = lanes_below(question_lanes);
    end else begin
      question_mask = '0;
    end

    if (r1_beat < output_last_beat) begin
      answer_keep = '1;
    end else if (r1_beat == output_last_beat) begin
      answer_keep = lanes_below({1'b0, output_last_lane} + 6'd1);
    end else begin
      answer_keep = '0;
    end

    record_beat = (r1_beat == question_beat) ? record_window[255:0] : record_window[511:256];
    question_bytes = question_source;
    for (int lane = 0; lane < 32; lane++) begin
      if (question_mask[lane]) begin
        answer_bytes[lane] = question_bytes[lane];
      end else if (answer_keep[lane]) begin
        answer_bytes[lane] = record_beat[lane];
      end else begin
        answer_bytes[lane] = 8'd0;
      end
    end

    // the first beat of an answer is all header
    if (!r1_active) begin
      answer_bytes = header[255:0];
      answer_keep = '1;
    end
  end

  // beat to the egress
  logic         beat_load;
  logic         beat_forward;
  logic [255:0] next_data;
  logic [31:0]  next_keep;

  assign beat_load = start_frame || r1_step;
  assign beat_forward = r1_active ? r1_forward : action_forward;
  assign next_data = beat_forward ? raw_beat : answer_bytes;
  assign next_keep = beat_forward ? (forward_last ? frame_last_keep : '1) : answer_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= next_data;
      beat_keep <= next_keep;
      beat_last <= beat_is_last;
      beat_user <= !r1_active;
    end
  end

  // The udp pair is folded in the cycle that builds the checksum beat (beat 2 for a tagged
  // IPv6 frame, beat 1 otherwise, never beat 0) and its two bytes are put in at the egress
  // input, to keep the end-around add off the header rewrite.
  logic [15:0] udp_sum;
  logic [15:0] udp_checksum;
  logic [3:0]  checksum_layout;
  logic        checksum_beat;

  assign udp_sum = add_ones(r1_udp_save, r1_udp_carry);
  assign udp_checksum = (udp_sum == 16'hFFFF) ? 16'hFFFF : ~udp_sum;
  assign checksum_layout = 4'b0001 << {r1_ipv6, r1_tagged};
  assign checksum_beat = r1_active && !r1_forward && (r1_beat == ((r1_ipv6 && r1_tagged) ? 4'd2 : 4'd1));

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_checksum <= udp_checksum;
      beat_checksum_lanes <= checksum_beat ? checksum_layout : 4'd0;
    end
  end

  // record and checksum words from the sinkhole entry, captured once per answer
  logic [27:0][7:0] record_bytes;
  logic             record_aaaa;
  logic             record_odd;

  assign record_aaaa = pre_record_kind == RECORD_AAAA;
  assign record_odd = pre_question_end[0];

  always_comb begin
    record_bytes = '0;
    record_bytes[0] = 8'hC0;
    record_bytes[1] = 8'h0C;
    record_bytes[3] = record_aaaa ? 8'd28 : 8'd1;
    record_bytes[5] = 8'd1;
    record_bytes[6] = answer_ttl[31:24];
    record_bytes[7] = answer_ttl[23:16];
    record_bytes[8] = answer_ttl[15:8];
    record_bytes[9] = answer_ttl[7:0];
    record_bytes[11] = record_aaaa ? 8'd16 : 8'd4;
    for (int i = 0; i < 16; i++) begin
      record_bytes[12 + i] = record_aaaa ? sinkhole_ipv6[127 - 8 * i -: 8] : 8'd0;
    end
    if (!record_aaaa) begin
      for (int i = 0; i < 4; i++) begin
        record_bytes[12 + i] = sinkhole_ipv4[31 - 8 * i -: 8];
      end
    end
  end

  // record words of the udp checksum, swapped on an odd offset; a byte swap distributes over
  // one's complement addition, so the words are swapped before the sum
  logic [9:0][15:0] record_words;
  logic [11:0][15:0] answer_words;
  logic [9:0][31:0] answer_level;
  logic [31:0]      answer_pair;

  always_comb begin
    record_words[0] = answer_ttl[31:16];
    record_words[1] = answer_ttl[15:0];
    for (int i = 0; i < 8; i++) begin
      record_words[2 + i] = record_aaaa ? sinkhole_ipv6[127 - 16 * i -: 16] : 16'd0;
    end
    if (!record_aaaa) begin
      record_words[2] = sinkhole_ipv4[31:16];
      record_words[3] = sinkhole_ipv4[15:0];
    end

    for (int i = 0; i < 10; i++) begin
      answer_words[i] = '0;
      if (pre_record_kind != RECORD_NONE) begin
        answer_words[i] = record_odd ? {record_words[i][7:0], record_words[i][15:8]} : record_words[i];
      end
    end
    answer_words[10] = pre_udp_base_answer[31:16];
    answer_words[11] = pre_udp_base_answer[15:0];

    // twelve words to two in six carry-save levels, the early base pair entering late
    answer_level[0] = save_ones(answer_words[0], answer_words[1], answer_words[2]);
    answer_level[1] = save_ones(answer_words[3], answer_words[4], answer_words[5]);
    answer_level[2] = save_ones(answer_words[6], answer_words[7], answer_words[8]);
    answer_level[3] = save_ones(answer_level[0][31:16], answer_level[0][15:0], answer_level[1][31:16]);
    answer_level[4] = save_ones(answer_level[1][15:0], answer_level[2][31:16], answer_level[2][15:0]);
    answer_level[5] = save_ones(answer_level[3][31:16], answer_level[3][15:0], answer_words[9]);
    answer_level[6] = save_ones(answer_level[4][31:16], answer_level[4][15:0], answer_words[10]);
    answer_level[7] = save_ones(answer_level[5][31:16], answer_level[5][15:0], answer_level[6][31:16]);
    answer_level[8] = save_ones(answer_level[7][31:16], answer_level[7][15:0], answer_level[6][15:0]);
    answer_level[9] = save_ones(answer_level[8][31:16], answer_level[8][15:0], answer_words[11]);
    answer_pair = answer_level[9];
  end

  // context of the frame being sent
  logic start_last;

  assign start_last = start_frame && beat_is_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_active <= 1'b0;
      r1_bank <= 1'b0;
    end else if (start_frame) begin
      r1_active <= !start_last;
      r1_bank <= head_bank;
    end else if (r1_step && beat_is_last) begin
      r1_active <= 1'b0;
    end
  end

  // the frame being sent is the head until its descriptor leaves the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_on_head <= 1'b0;
    end else if (start_frame) begin
      r1_on_head <= 1'b1;
    end else if (head_pop) begin
      r1_on_head <= 1'b0;
    end
  end

  // the action arrives late, so it only picks between the two forms at the register inputs
  always_ff @(posedge clk) begin
    if (start_frame) begin
      r1_index <= head_index;
      r1_forward <= action_forward;
      r1_beat <= 4'd1;
      r1_prefix <= start_prefix;
      r1_ipv6 <= pre_ipv6;
      r1_tagged <= pre_tagged;
      r1_question_end <= pre_question_end;
      r1_source_beats <= pre_source_beats;
      r1_carry <= slot_data[head_first_bank][0][255:176];
      r1_ip_length <= field_ip_length;
      r1_ip_checksum <= field_ip_checksum;
      r1_has_record <= action_answer && (pre_record_kind != RECORD_NONE);
      r1_record <= record_bytes;
      if (action_answer) begin
        r1_output_last_beat <= pre_answer_last_beat;
        r1_output_last_lane <= pre_answer_last_lane;
        r1_udp_length <= pre_udp_length_answer;
        r1_udp_save <= answer_pair[31:16];
        r1_udp_carry <= answer_pair[15:0];
        r1_dns_flags <= pre_dns_flags_answer;
      end else begin
        r1_output_last_beat <= pre_truncated_last_beat;
        r1_output_last_lane <= pre_truncated_last_lane;
        r1_udp_length <= pre_udp_length_truncated;
        r1_udp_save <= pre_udp_base_truncated[31:16];
        r1_udp_carry <= pre_udp_base_truncated[15:0];
        r1_dns_flags <= pre_dns_flags_truncated;
      end
    end else if (r1_step) begin
      r1_beat <= r1_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_last_known <= 1'b0;
    end else if (start_frame || on_head) begin
      r1_last_known <= head_frame_done;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame || on_head) begin
      r1_last_beat <= 4'(head_beat_count - 5'd1);
      r1_last_keep <= head_last_keep;
    end
  end

  // descriptor release; a dropped head frees its slots and result in the cycle of its verdict
  logic fetch_done;
  logic sent_hold;

  assign fetch_done = head_dropped || !on_head || (stream_next >= stream_limit);
  assign head_pop = head_valid && head_taken && head_frame_done && fetch_done && !sent_hold;

  // Drops can leave the queue without limit while the egress holds a frame whose descriptor has
  // left, and the tags would then come round to that frame's tag. The head is held while its tag
  // is four short of the frame's, because the precompute pointer runs up to three ahead of it.
  assign sent_hold = r1_active && !r1_on_head && (r1_index == increment(increment(view_index[2])));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      head_bank <= 1'b0;
      head_taken <= 1'b0;
      head_dropped <= 1'b0;
    end else if (head_pop) begin
      head_index <= next_index;
      head_bank <= !head_bank;
      head_taken <= 1'b0;
      head_dropped <= 1'b0;
    end else if (start_frame || start_drop) begin
      head_taken <= 1'b1;
      head_dropped <= start_drop;
    end
  end

  // Copies of the head bank, each toggling on its own output, drive the slot and result
  // multiplexers of the first beat. One register would fan out to about 700 selects.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_first_bank <= 1'b0;
      head_second_bank <= 1'b0;
      head_result_bank <= 1'b0;
    end else if (head_pop) begin
      head_first_bank <= !head_first_bank;
      head_second_bank <= !head_second_bank;
      head_result_bank <= !head_result_bank;
    end
  end

  bank_copies: assert property (@(posedge clk) disable iff (rst)
    head_first_bank == head_bank && head_second_bank == head_bank && head_result_bank == head_bank);

  // the precompute pointer stays within three descriptors of the head, and its bank follows
  // from the head's bank and that distance
  logic [IW:0] pointer_distance;

  assign pointer_distance = (pointer_index[IW-1:0] >= head_index[IW-1:0])
                          ? {1'b0, pointer_index[IW-1:0]} - {1'b0, head_index[IW-1:0]}
                          : {1'b0, pointer_index[IW-1:0]} + (IW + 1)'(QUERIES_IN_FLIGHT) - {1'b0, head_index[IW-1:0]};

  pointer_bound: assert property (@(posedge clk) disable iff (rst)
    pointer_distance <= (IW + 1)'(3) && pointer_bank == (head_bank ^ pointer_distance[0]));

  // the same distance over the tags, which also compares the wrap bits of the two counters
  function automatic int tag_distance(input logic [IW:0] from, input logic [IW:0] to);
    return (int'(to[IW]) * QUERIES_IN_FLIGHT + int'(to[IW-1:0]) + 2 * QUERIES_IN_FLIGHT
            - int'(from[IW]) * QUERIES_IN_FLIGHT - int'(from[IW-1:0])) % (2 * QUERIES_IN_FLIGHT);
  endfunction

  pointer_tag_bound: assert property (@(posedge clk) disable iff (rst)
    tag_distance(head_index, pointer_index) <= 3);

  // Owners, reads, stages and results all take their tags from the views and the pointer, so
  // none of them can name the frame being sent by mistake while these do not carry its tag.
  for (genvar k = 0; k < 3; k++) begin : g_tag_check
    view_tag_unique: assert property (@(posedge clk) disable iff (rst)
      (r1_active && view_valid[k] && (view_index[k] == r1_index)) |-> (k == 0) && on_head);
  end

  pointer_tag_unique: assert property (@(posedge clk) disable iff (rst)
    !(r1_active && pointer_info_valid && (pointer_index == r1_index)));

  // The hold can meet a head that is not yet taken, which does not leave anyway, so only a
  // taken head is checked to be a dropped one.
  hold_on_drop: assert property (@(posedge clk) disable iff (rst)
    (sent_hold && head_taken) |-> head_dropped);

  // a staged beat is there by the time the frame being sent needs it
  slot_held: assert property (@(posedge clk) disable iff (rst)
    (r1_active && source_needed && from_slot) |-> slot_owned);

endmodule
