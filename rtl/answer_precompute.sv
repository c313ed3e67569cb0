module answer_precompute #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          in_valid,
  input  logic [IW-1:0] in_index,
  input  logic [511:0]  frame,
  input  logic          ipv6,
  input  logic [6:0]    dns_offset,
  input  logic [8:0]    question_end,
  input  logic [15:0]   qtype,
  input  logic [15:0]   qclass,
  // the answer copies only opcode, rd and cd
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   dns_flags,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]   question_sum,
  output logic          out_valid,
  output logic [IW-1:0] out_index,
  output logic          out_ipv6,
  output logic          out_tagged,
  output logic [8:0]    out_question_end,
  output logic [3:0]    out_source_beats,
  output logic [1:0]    out_record_kind,
  output logic [9:0]    out_answer_length,
  output logic [15:0]   ip_length_truncated,
  output logic [15:0]   ip_length_answer,
  output logic [15:0]   ip_checksum_truncated,
  output logic [15:0]   ip_checksum_answer,
  output logic [15:0]   udp_length_truncated,
  output logic [15:0]   udp_length_answer,
  output logic [15:0]   udp_base_truncated,
  output logic [15:0]   udp_base_answer,
  output logic [15:0]   dns_flags_truncated,
  output logic [15:0]   dns_flags_answer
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

  // eight words to two in four carry-save levels, then one end-around add
  function automatic logic [15:0] sum_ones(input logic [7:0][15:0] terms);
    logic [5:0][31:0] level;
    level[0] = save_ones(terms[0], terms[1], terms[2]);
    level[1] = save_ones(terms[3], terms[4], terms[5]);
    level[2] = save_ones(level[0][31:16], level[0][15:0], level[1][31:16]);
    level[3] = save_ones(level[1][15:0], terms[6], terms[7]);
    level[4] = save_ones(level[2][31:16], level[2][15:0], level[3][31:16]);
    level[5] = save_ones(level[4][31:16], level[4][15:0], level[3][15:0]);
    return add_ones(level[5][31:16], level[5][15:0]);
  endfunction

  logic [63:0][7:0] bytes;
  logic             vlan_tagged;
  logic [31:0]      address_save;
  logic [31:0]      port_words;
  logic [17:0]      ip_fixed_sum;
  logic [1:0]       record_kind;

  assign bytes = frame;
  assign vlan_tagged = ipv6 ? (dns_offset == 7'd66) : (dns_offset == 7'd46);

  function automatic logic [15:0] word_at(input logic [63:0][7:0] data, input int position);
    return {data[position], data[position + 1]};
  endfunction

  // address sums for each frame layout in carry-save form, selected once the layout is known
  logic [15:0][15:0] address_words_v4;
  logic [15:0][15:0] address_words_v4_tagged;
  logic [15:0][15:0] address_words_v6;
  logic [15:0][15:0] address_words_v6_tagged;
  logic [17:0]       ip_fixed_sum_untagged;
  logic [17:0]       ip_fixed_sum_tagged;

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

    case ({ipv6, vlan_tagged})
      2'b00: begin
        address_save = save_tree(address_words_v4);
        port_words = {word_at(bytes, 34), word_at(bytes, 36)};
      end
      2'b01: begin
        address_save = save_tree(address_words_v4_tagged);
        port_words = {word_at(bytes, 38), word_at(bytes, 40)};
      end
      2'b10: begin
        address_save = save_tree(address_words_v6);
        port_words = {word_at(bytes, 54), word_at(bytes, 56)};
      end
      default: begin
        address_save = save_tree(address_words_v6_tagged);
        port_words = {word_at(bytes, 58), word_at(bytes, 60)};
      end
    endcase
    ip_fixed_sum = vlan_tagged ? ip_fixed_sum_tagged : ip_fixed_sum_untagged;

    if (qclass != 16'd1) begin
      record_kind = RECORD_NONE;
    end else if (qtype == 16'd1) begin
      record_kind = RECORD_A;
    end else if (qtype == 16'd28) begin
      record_kind = RECORD_AAAA;
    end else begin
      record_kind = RECORD_NONE;
    end
  end

  logic          stage1_valid;
  logic [IW-1:0] stage1_index;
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
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= in_index;
    stage1_ipv6 <= ipv6;
    stage1_tagged <= vlan_tagged;
    stage1_question_end <= question_end;
    stage1_dns_length <= question_end - {2'd0, dns_offset};
    stage1_record_kind <= record_kind;
    stage1_address_save <= address_save;
    stage1_port_words <= port_words;
    stage1_ip_fixed_sum <= ip_fixed_sum;
    stage1_question_sum <= question_sum;
    stage1_opcode <= dns_flags[14:11];
    stage1_recursion <= dns_flags[8];
    stage1_checking <= dns_flags[4];
  end

  // stage 2 lengths and checksums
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

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= stage1_index;
    out_ipv6 <= stage1_ipv6;
    out_tagged <= stage1_tagged;
    out_question_end <= stage1_question_end;
    out_source_beats <= last_beat + 4'd1;
    out_record_kind <= stage1_record_kind;
    out_answer_length <= {1'b0, stage1_question_end} + {5'd0, record_length};
    ip_length_truncated <= ip_short;
    ip_length_answer <= ip_long;
    ip_checksum_truncated <= ~sum_ones(ip_terms_truncated);
    ip_checksum_answer <= ~sum_ones(ip_terms_answer);
    udp_length_truncated <= udp_short;
    udp_length_answer <= udp_long;
    udp_base_truncated <= sum_ones(udp_terms_truncated);
    udp_base_answer <= sum_ones(udp_terms_answer);
    dns_flags_truncated <= flags_short;
    dns_flags_answer <= flags_long;
  end

endmodule
