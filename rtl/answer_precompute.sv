module answer_precompute #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,

  input  logic [IW:0]   pointer_index,
  input  logic          pointer_info_valid,
  input  logic [6:0]    pointer_dns_offset,
  input  logic          pointer_ipv6,
  input  logic [8:0]    pointer_question_end,
  input  logic [15:0]   pointer_qtype,
  input  logic [15:0]   pointer_qclass,
  input  logic [15:0]   pointer_dns_flags,
  input  logic [15:0]   pointer_question_sum,
  input  logic          pointer_first,
  input  logic          pointer_second,
  input  logic          pointer_arrival,
  output logic          pointer_step,
  output logic          pointer_bank,
  output logic          pointer_first_bank,
  output logic          pointer_second_bank,
  input  logic [511:0]  frame,

  input  logic [IW:0]   head_index,
  input  logic          head_bank,
  input  logic          head_result_bank,
  input  logic          head_taken,
  input  logic          take,

  output logic          head_ready,
  output logic          head_ipv6,
  output logic          head_tagged,
  output logic [8:0]    head_question_end,
  output logic [3:0]    head_source_beats,
  output logic [1:0]    head_record_kind,
  output logic [3:0]    head_answer_last_beat,
  output logic [4:0]    head_answer_last_lane,
  output logic [3:0]    head_truncated_last_beat,
  output logic [4:0]    head_truncated_last_lane,
  output logic [15:0]   head_ip_length_truncated,
  output logic [15:0]   head_ip_length_answer,
  output logic [15:0]   head_ip_checksum_truncated,
  output logic [15:0]   head_ip_checksum_answer,
  output logic [15:0]   head_udp_length_truncated,
  output logic [15:0]   head_udp_length_answer,
  output logic [31:0]   head_udp_base_truncated,
  output logic [31:0]   head_udp_base_answer,
  output logic [15:0]   head_dns_flags_truncated,
  output logic [15:0]   head_dns_flags_answer
);

  localparam logic [1:0] RECORD_NONE = 2'd0;
  localparam logic [1:0] RECORD_A = 2'd1;
  localparam logic [1:0] RECORD_AAAA = 2'd2;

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

  // sixteen words to a sum word and a carry word in six carry-save levels
  function automatic logic [31:0] save_tree(input logic [15:0][15:0] terms);
    logic [10:0][15:0] first;
    logic [7:0][15:0]  second;
    logic [5:0][15:0]  third;
    logic [3:0][15:0]  fourth;
    logic [2:0][15:0]  fifth;
    for (int i = 0; i < 5; i++) begin
      {first[2 * i], first[2 * i + 1]} = save_ones(terms[3 * i], terms[3 * i + 1], terms[3 * i + 2]);
    end
    first[10] = terms[15];
    for (int i = 0; i < 3; i++) begin
      {second[2 * i], second[2 * i + 1]} = save_ones(first[3 * i], first[3 * i + 1], first[3 * i + 2]);
    end
    second[6] = first[9];
    second[7] = first[10];
    for (int i = 0; i < 2; i++) begin
      {third[2 * i], third[2 * i + 1]} = save_ones(second[3 * i], second[3 * i + 1], second[3 * i + 2]);
    end
    third[4] = second[6];
    third[5] = second[7];
    for (int i = 0; i < 2; i++) begin
      {fourth[2 * i], fourth[2 * i + 1]} = save_ones(third[3 * i], third[3 * i + 1], third[3 * i + 2]);
    end
    {fifth[0], fifth[1]} = save_ones(fourth[0], fourth[1], fourth[2]);
    fifth[2] = fourth[3];
    return save_ones(fifth[0], fifth[1], fifth[2]);
  endfunction

  // eight words to a sum word and a carry word in four carry-save levels
  function automatic logic [31:0] save_eight(input logic [7:0][15:0] terms);
    logic [5:0][31:0] level;
    level[0] = save_ones(terms[0], terms[1], terms[2]);
    level[1] = save_ones(terms[3], terms[4], terms[5]);
    level[2] = save_ones(level[0][31:16], level[0][15:0], level[1][31:16]);
    level[3] = save_ones(level[1][15:0], terms[6], terms[7]);
    level[4] = save_ones(level[2][31:16], level[2][15:0], level[3][31:16]);
    level[5] = save_ones(level[4][31:16], level[4][15:0], level[3][15:0]);
    return level[5];
  endfunction

  // eight words to one, with one end-around add after the carry-save levels
  function automatic logic [15:0] sum_ones(input logic [7:0][15:0] terms);
    logic [31:0] pair;
    pair = save_eight(terms);
    return add_ones(pair[31:16], pair[15:0]);
  endfunction

  function automatic logic [15:0] word_at(input logic [63:0][7:0] data, input int position);
    return {data[position], data[position + 1]};
  endfunction

  // P0: walker fields of the pointer's descriptor, decoded into the frame layout
  logic          p0_valid;
  logic [3:0]    p0_layout;
  logic          p0_ipv6;
  logic          p0_tagged;
  logic [8:0]    p0_question_end;
  logic [8:0]    p0_dns_length;
  logic [1:0]    p0_record_kind;
  logic [3:0]    p0_opcode;
  logic          p0_recursion;
  logic          p0_checking;
  logic [15:0]   p0_question_sum;

  logic          pointer_tagged;
  logic [1:0]    pointer_record_kind;
  logic          p0_load;
  logic          cancel;
  logic          issue;
  logic [1:0]    result_valid;

  assign pointer_tagged = pointer_ipv6 ? (pointer_dns_offset == 7'd66) : (pointer_dns_offset == 7'd46);

  always_comb begin
    if (pointer_qclass != 16'd1) begin
      pointer_record_kind = RECORD_NONE;
    end else if (pointer_qtype == 16'd1) begin
      pointer_record_kind = RECORD_A;
    end else if (pointer_qtype == 16'd28) begin
      pointer_record_kind = RECORD_AAAA;
    end else begin
      pointer_record_kind = RECORD_NONE;
    end
  end

  // The pointer moves on when its descriptor enters P1, or when the head that it points
  // at is taken first. A taken head is never issued, so the two never meet in one cycle.
  assign cancel = (pointer_index == head_index) && (take || head_taken);
  assign issue = p0_valid && pointer_first && (pointer_second || pointer_arrival)
               && !result_valid[pointer_bank] && !cancel;
  assign pointer_step = issue || cancel;
  assign p0_load = !p0_valid && !pointer_step && pointer_info_valid;

  // copies of the pointer bank select the staged beats for P1, to split its fanout
  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
      pointer_bank <= 1'b0;
      pointer_first_bank <= 1'b0;
      pointer_second_bank <= 1'b0;
    end else begin
      if (pointer_step) begin
        p0_valid <= 1'b0;
        pointer_bank <= !pointer_bank;
        pointer_first_bank <= !pointer_first_bank;
        pointer_second_bank <= !pointer_second_bank;
      end else if (p0_load) begin
        p0_valid <= 1'b1;
      end
    end
  end

  pointer_copies: assert property (@(posedge clk) disable iff (rst)
    pointer_first_bank == pointer_bank && pointer_second_bank == pointer_bank);

  always_ff @(posedge clk) begin
    if (p0_load) begin
      p0_layout <= 4'b0001 << {pointer_ipv6, pointer_tagged};
      p0_ipv6 <= pointer_ipv6;
      p0_tagged <= pointer_tagged;
      p0_question_end <= pointer_question_end;
      p0_dns_length <= pointer_question_end - {2'd0, pointer_dns_offset};
      p0_record_kind <= pointer_record_kind;
      p0_opcode <= pointer_dns_flags[14:11];
      p0_recursion <= pointer_dns_flags[8];
      p0_checking <= pointer_dns_flags[4];
      p0_question_sum <= pointer_question_sum;
    end
  end

  // P1: address and port sums of beats 0 and 1 for the layout, in carry-save form
  logic [63:0][7:0]  bytes;
  logic [31:0]       address_save;
  logic [31:0]       port_words;
  logic [17:0]       ip_fixed_sum;
  logic [15:0][15:0] address_words_v4;
  logic [15:0][15:0] address_words_v4_tagged;
  logic [15:0][15:0] address_words_v6;
  logic [15:0][15:0] address_words_v6_tagged;
  logic [17:0]       ip_fixed_sum_untagged;
  logic [17:0]       ip_fixed_sum_tagged;
  logic [3:0][31:0]  layout_address;
  logic [3:0][31:0]  layout_ports;

  assign bytes = frame;

  always_comb begin
    address_words_v4 = '0;
    address_words_v4_tagged = '0;
    for (int i = 0; i < 4; i++) begin
      address_words_v4[i] = word_at(bytes, 26 + 2 * i);
      address_words_v4_tagged[i] = word_at(bytes, 30 + 2 * i);
    end
    for (int i = 0; i < 16; i++) begin
      address_words_v6[i] = word_at(bytes, 22 + 2 * i);
      address_words_v6_tagged[i] = word_at(bytes, 26 + 2 * i);
    end

    // version, identification and fragment words, then ttl 64 and protocol 17
    ip_fixed_sum_untagged = 18'(word_at(bytes, 14)) + 18'(word_at(bytes, 18)) + 18'(word_at(bytes, 20)) + 18'h04011;
    ip_fixed_sum_tagged = 18'(word_at(bytes, 18)) + 18'(word_at(bytes, 22)) + 18'(word_at(bytes, 24)) + 18'h04011;

    layout_address[0] = save_tree(address_words_v4);
    layout_address[1] = save_tree(address_words_v4_tagged);
    layout_address[2] = save_tree(address_words_v6);
    layout_address[3] = save_tree(address_words_v6_tagged);
    layout_ports[0] = {word_at(bytes, 34), word_at(bytes, 36)};
    layout_ports[1] = {word_at(bytes, 38), word_at(bytes, 40)};
    layout_ports[2] = {word_at(bytes, 54), word_at(bytes, 56)};
    layout_ports[3] = {word_at(bytes, 58), word_at(bytes, 60)};

    address_save = '0;
    port_words = '0;
    for (int layout = 0; layout < 4; layout++) begin
      address_save = address_save | (p0_layout[layout] ? layout_address[layout] : 32'd0);
      port_words = port_words | (p0_layout[layout] ? layout_ports[layout] : 32'd0);
    end
    ip_fixed_sum = p0_tagged ? ip_fixed_sum_tagged : ip_fixed_sum_untagged;
  end

  logic          stage1_valid;
  logic [IW:0]   stage1_index;
  logic          stage1_bank;
  logic          stage1_ipv6;
  logic          stage1_tagged;
  logic [8:0]    stage1_question_end;
  logic [8:0]    stage1_dns_length;
  logic [1:0]    stage1_record_kind;
  logic [31:0]   stage1_address_save;
  logic [31:0]   stage1_port_words;
  logic [17:0]   stage1_ip_fixed_sum;
  logic [15:0]   stage1_question_sum;
  logic [3:0]    stage1_opcode;
  logic          stage1_recursion;
  logic          stage1_checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_bank <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_bank <= pointer_bank;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= pointer_index;
    stage1_ipv6 <= p0_ipv6;
    stage1_tagged <= p0_tagged;
    stage1_question_end <= p0_question_end;
    stage1_dns_length <= p0_dns_length;
    stage1_record_kind <= p0_record_kind;
    stage1_address_save <= address_save;
    stage1_port_words <= port_words;
    stage1_ip_fixed_sum <= ip_fixed_sum;
    stage1_question_sum <= p0_question_sum;
    stage1_opcode <= p0_opcode;
    stage1_recursion <= p0_recursion;
    stage1_checking <= p0_checking;
  end

  // P2: lengths and checksums of both answer forms
  logic [4:0]  record_length;
  logic [15:0] record_term;
  logic [15:0] udp_short;
  logic [15:0] udp_long;
  logic [15:0] ip_short;
  logic [15:0] ip_long;
  logic [15:0] ip_offset;
  logic [15:0] flags_short;
  logic [15:0] flags_long;
  logic [3:0]  last_beat;
  logic [9:0]  answer_length;

  // record words of the checksum (pointer, type and class, rdlength) and twice its length
  always_comb begin
    case (stage1_record_kind)
      RECORD_A: begin
        record_length = 5'd16;
        record_term = stage1_question_end[0] ? 16'h12C0 + 16'd33 : 16'hC012 + 16'd33;
      end
      RECORD_AAAA: begin
        record_length = 5'd28;
        record_term = stage1_question_end[0] ? 16'h39C0 + 16'd57 : 16'hC039 + 16'd57;
      end
      default: begin
        record_length = 5'd0;
        record_term = 16'd0;
      end
    endcase

    udp_short = 16'd8 + {7'd0, stage1_dns_length};
    udp_long = udp_short + {11'd0, record_length};
    ip_short = stage1_ipv6 ? udp_short : udp_short + 16'd20;
    ip_long = stage1_ipv6 ? udp_long : udp_long + 16'd20;
    ip_offset = stage1_ipv6 ? 16'd8 : 16'd28;

    flags_short = {1'b1, stage1_opcode, 1'b0, 1'b1, stage1_recursion, 3'b000, stage1_checking, 4'b0000};
    flags_long = {1'b1, stage1_opcode, 1'b1, 1'b0, stage1_recursion, 3'b000, stage1_checking, 4'b0000};

    last_beat = 4'((stage1_question_end - 9'd1) >> 5);
    answer_length = {1'b0, stage1_question_end} + {5'd0, record_length};
  end

  // a wide sum is taken as its low word plus its high bits, which is the same modulo 0xFFFF
  logic [7:0][15:0] ip_terms_truncated;
  logic [7:0][15:0] ip_terms_answer;
  logic [7:0][15:0] udp_terms_truncated;
  logic [7:0][15:0] udp_terms_answer;

  always_comb begin
    ip_terms_truncated = '0;
    ip_terms_truncated[0] = stage1_ip_fixed_sum[15:0];
    ip_terms_truncated[1] = 16'(stage1_ip_fixed_sum[17:16]);
    ip_terms_truncated[2] = stage1_address_save[31:16];
    ip_terms_truncated[3] = stage1_address_save[15:0];
    ip_terms_truncated[4] = 16'(stage1_dns_length);
    ip_terms_truncated[5] = ip_offset;
    ip_terms_answer = ip_terms_truncated;
    ip_terms_answer[6] = 16'(record_length);

    // flags leave bits 5 and 1 clear, so the constant 34 joins them
    udp_terms_truncated = '0;
    udp_terms_truncated[0] = stage1_address_save[31:16];
    udp_terms_truncated[1] = stage1_address_save[15:0];
    udp_terms_truncated[2] = stage1_port_words[31:16];
    udp_terms_truncated[3] = stage1_port_words[15:0];
    udp_terms_truncated[4] = stage1_question_sum;
    udp_terms_truncated[5] = {6'd0, stage1_dns_length, 1'b0};
    udp_terms_truncated[6] = flags_short | 16'h0022;
    udp_terms_answer = udp_terms_truncated;
    udp_terms_answer[6] = flags_long | 16'h0022;
    udp_terms_answer[7] = record_term;
  end

  // one result register for each bank, used only by the descriptor that it names
  typedef struct packed {
    logic [IW:0]   index;
    logic          ipv6;
    logic          vlan_tagged;
    logic [8:0]    question_end;
    logic [3:0]    source_beats;
    logic [1:0]    record_kind;
    logic [8:0]    answer_last;
    logic [8:0]    truncated_last;
    logic [15:0]   ip_length_truncated;
    logic [15:0]   ip_length_answer;
    logic [15:0]   ip_checksum_truncated;
    logic [15:0]   ip_checksum_answer;
    logic [15:0]   udp_length_truncated;
    logic [15:0]   udp_length_answer;
    logic [31:0]   udp_base_truncated;
    logic [31:0]   udp_base_answer;
    logic [3:0]    opcode;
    logic          recursion;
    logic          checking;
  } result_t;

  result_t       result_next;
  result_t [1:0] result;
  logic          stage1_cancel;
  logic [1:0]    result_write;
  logic [1:0]    result_release;

  always_comb begin
    result_next.index = stage1_index;
    result_next.ipv6 = stage1_ipv6;
    result_next.vlan_tagged = stage1_tagged;
    result_next.question_end = stage1_question_end;
    result_next.source_beats = last_beat + 4'd1;
    result_next.record_kind = stage1_record_kind;
    result_next.answer_last = 9'(answer_length - 10'd1);
    result_next.truncated_last = stage1_question_end - 9'd1;
    result_next.ip_length_truncated = ip_short;
    result_next.ip_length_answer = ip_long;
    result_next.ip_checksum_truncated = ~sum_ones(ip_terms_truncated);
    result_next.ip_checksum_answer = ~sum_ones(ip_terms_answer);
    result_next.udp_length_truncated = udp_short;
    result_next.udp_length_answer = udp_long;
    result_next.udp_base_truncated = save_eight(udp_terms_truncated);
    result_next.udp_base_answer = save_eight(udp_terms_answer);
    result_next.opcode = stage1_opcode;
    result_next.recursion = stage1_recursion;
    result_next.checking = stage1_checking;
  end

  // A head that is taken (started or dropped) frees the result of its bank in that cycle,
  // and cancels its entry in P1. No other descriptor can hold that bank then.
  assign stage1_cancel = take && (stage1_bank == head_bank);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      result_write[b] = stage1_valid && !stage1_cancel && (stage1_bank == b[0]);
      result_release[b] = take && (head_bank == b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (result_write[b]) begin
          result_valid[b] <= 1'b1;
        end else if (result_release[b]) begin
          result_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (result_write[b]) begin
        result[b] <= result_next;
      end
    end
  end

  // a result names the head or one of the three descriptors behind it, over the tags
  function automatic int tag_distance(input logic [IW:0] from, input logic [IW:0] to);
    return (int'(to[IW]) * QUERIES_IN_FLIGHT + int'(to[IW-1:0]) + 2 * QUERIES_IN_FLIGHT
            - int'(from[IW]) * QUERIES_IN_FLIGHT - int'(from[IW-1:0])) % (2 * QUERIES_IN_FLIGHT);
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_result_check
    result_tag_bound: assert property (@(posedge clk) disable iff (rst)
      result_valid[b] |-> tag_distance(head_index, result[b].index) <= 3);
  end

  // the head's result
  result_t head_result;

  assign head_result = result[head_result_bank];
  assign head_ready = result_valid[head_result_bank] && (head_result.index == head_index);
  assign head_ipv6 = head_result.ipv6;
  assign head_tagged = head_result.vlan_tagged;
  assign head_question_end = head_result.question_end;
  assign head_source_beats = head_result.source_beats;
  assign head_record_kind = head_result.record_kind;
  assign {head_answer_last_beat, head_answer_last_lane} = head_result.answer_last;
  assign {head_truncated_last_beat, head_truncated_last_lane} = head_result.truncated_last;
  assign head_ip_length_truncated = head_result.ip_length_truncated;
  assign head_ip_length_answer = head_result.ip_length_answer;
  assign head_ip_checksum_truncated = head_result.ip_checksum_truncated;
  assign head_ip_checksum_answer = head_result.ip_checksum_answer;
  assign head_udp_length_truncated = head_result.udp_length_truncated;
  assign head_udp_length_answer = head_result.udp_length_answer;
  assign head_udp_base_truncated = head_result.udp_base_truncated;
  assign head_udp_base_answer = head_result.udp_base_answer;
  assign head_dns_flags_truncated = {1'b1, head_result.opcode, 1'b0, 1'b1, head_result.recursion, 3'b000, head_result.checking, 4'b0000};
  assign head_dns_flags_answer = {1'b1, head_result.opcode, 1'b1, 1'b0, head_result.recursion, 3'b000, head_result.checking, 4'b0000};

endmodule
