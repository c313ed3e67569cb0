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

  // address words sit at frame offsets 22 + 2i, i = 0..17
  localparam logic [17:0] ADDRESS_MASK_V4 = 18'h0003C;
  localparam logic [17:0] ADDRESS_MASK_V4_TAGGED = 18'h000F0;
  localparam logic [17:0] ADDRESS_MASK_V6 = 18'h0FFFF;
  localparam logic [17:0] ADDRESS_MASK_V6_TAGGED = 18'h3FFFC;

  function automatic logic [15:0] fold(input logic [23:0] sum);
    logic [16:0] partial;
    partial = {1'b0, sum[15:0]} + {9'd0, sum[23:16]};
    return partial[15:0] + {15'd0, partial[16]};
  endfunction

  logic [63:0][7:0] bytes;
  logic             vlan_tagged;
  logic [17:0]      address_mask;
  logic [20:0]      address_sum;
  logic [16:0]      port_sum;
  logic [17:0]      ip_fixed_sum;
  logic [1:0]       record_kind;

  assign bytes = frame;
  assign vlan_tagged = ipv6 ? (dns_offset == 7'd66) : (dns_offset == 7'd46);

  function automatic logic [15:0] word_at(input logic [63:0][7:0] data, input int position);
    return {data[position], data[position + 1]};
  endfunction

  // stage 1 sums
  always_comb begin
    case ({ipv6, vlan_tagged})
      2'b00: address_mask = ADDRESS_MASK_V4;
      2'b01: address_mask = ADDRESS_MASK_V4_TAGGED;
      2'b10: address_mask = ADDRESS_MASK_V6;
      default: address_mask = ADDRESS_MASK_V6_TAGGED;
    endcase

    address_sum = '0;
    for (int i = 0; i < 18; i++) begin
      if (address_mask[i]) begin
        address_sum = address_sum + {5'd0, word_at(bytes, 22 + 2 * i)};
      end
    end

    case ({ipv6, vlan_tagged})
      2'b00: port_sum = {1'b0, word_at(bytes, 34)} + {1'b0, word_at(bytes, 36)};
      2'b01: port_sum = {1'b0, word_at(bytes, 38)} + {1'b0, word_at(bytes, 40)};
      2'b10: port_sum = {1'b0, word_at(bytes, 54)} + {1'b0, word_at(bytes, 56)};
      default: port_sum = {1'b0, word_at(bytes, 58)} + {1'b0, word_at(bytes, 60)};
    endcase

    // version, identification and fragment words, then ttl 64 and protocol 17
    if (vlan_tagged) begin
      ip_fixed_sum = {2'd0, word_at(bytes, 18)} + {2'd0, word_at(bytes, 22)} + {2'd0, word_at(bytes, 24)} + 18'h04011;
    end else begin
      ip_fixed_sum = {2'd0, word_at(bytes, 14)} + {2'd0, word_at(bytes, 18)} + {2'd0, word_at(bytes, 20)} + 18'h04011;
    end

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
  logic [20:0]   stage1_address_sum;
  logic [16:0]   stage1_port_sum;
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
    stage1_address_sum <= address_sum;
    stage1_port_sum <= port_sum;
    stage1_ip_fixed_sum <= ip_fixed_sum;
    stage1_question_sum <= question_sum;
    stage1_opcode <= dns_flags[14:11];
    stage1_recursion <= dns_flags[8];
    stage1_checking <= dns_flags[4];
  end

  // stage 2 lengths and checksums
  logic [4:0]  record_length;
  logic [15:0] record_words;
  logic [15:0] udp_short;
  logic [15:0] udp_long;
  logic [15:0] ip_short;
  logic [15:0] ip_long;
  logic [15:0] flags_short;
  logic [15:0] flags_long;
  logic [23:0] udp_common;
  logic [3:0]  last_beat;

  always_comb begin
    case (stage1_record_kind)
      RECORD_A: begin
        record_length = 5'd16;
        record_words = 16'hC012;
      end
      RECORD_AAAA: begin
        record_length = 5'd28;
        record_words = 16'hC039;
      end
      default: begin
        record_length = 5'd0;
        record_words = 16'h0000;
      end
    endcase

    // a record that starts on an odd byte adds byte-swapped words
    if (stage1_question_end[0]) begin
      record_words = {record_words[7:0], record_words[15:8]};
    end

    udp_short = 16'd8 + {7'd0, stage1_dns_length};
    udp_long = udp_short + {11'd0, record_length};
    ip_short = stage1_ipv6 ? udp_short : udp_short + 16'd20;
    ip_long = stage1_ipv6 ? udp_long : udp_long + 16'd20;

    flags_short = {1'b1, stage1_opcode, 1'b0, 1'b1, stage1_recursion, 3'b000, stage1_checking, 4'b0000};
    flags_long = {1'b1, stage1_opcode, 1'b1, 1'b0, stage1_recursion, 3'b000, stage1_checking, 4'b0000};

    // pseudo-header protocol, ports, question, qdcount
    udp_common = {3'd0, stage1_address_sum} + 24'd17 + {7'd0, stage1_port_sum} + {8'd0, stage1_question_sum} + 24'd1;

    last_beat = 4'((stage1_question_end - 9'd1) >> 5);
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
    ip_checksum_truncated <= ~fold({6'd0, stage1_ip_fixed_sum} + {3'd0, stage1_address_sum} + {8'd0, ip_short});
    ip_checksum_answer <= ~fold({6'd0, stage1_ip_fixed_sum} + {3'd0, stage1_address_sum} + {8'd0, ip_long});
    udp_length_truncated <= udp_short;
    udp_length_answer <= udp_long;
    udp_base_truncated <= fold(udp_common + {7'd0, udp_short, 1'b0} + {8'd0, flags_short});
    udp_base_answer <= fold(udp_common + {7'd0, udp_long, 1'b0} + {8'd0, flags_long} + {23'd0, stage1_record_kind != RECORD_NONE} + {8'd0, record_words});
    dns_flags_truncated <= flags_short;
    dns_flags_answer <= flags_long;
  end

endmodule
