package rrl_frame_pkg;

  import rrl_model_pkg::*;

  // xorshift64*, so that the stimulus depends on the seed alone
  class rrl_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'({1'b0, value[62:32]} % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word32();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    function logic [7:0] name_byte(int upper_percent);
      int pick;
      pick = below(38);
      if (pick < 26)
        return chance(upper_percent) ? 8'(8'h41 + pick) : 8'(8'h61 + pick);
      if (pick < 36)
        return 8'(48 + pick - 26);
      // underscore, just above the upper-case range, is never folded
      return (pick == 36) ? 8'h2D : 8'h5F;
    endfunction

    // wire-format name of total bytes, labels of at most max_label (at least 2) bytes
    function octets_t name(int total, int max_label, int upper_percent);
      octets_t encoded;
      int remaining;
      int high;
      int label_length;
      remaining = total - 1;
      if (remaining == 1)
        remaining = 2;
      while (remaining > 0) begin
        high = (remaining - 1 < max_label) ? remaining - 1 : max_label;
        label_length = range(1, high);
        if (remaining - label_length - 1 == 1)
          label_length = (label_length < high) ? label_length + 1 : label_length - 1;
        encoded.push_back(8'(label_length));
        for (int i = 0; i < label_length; i++)
          encoded.push_back(name_byte(upper_percent));
        remaining -= label_length + 1;
      end
      encoded.push_back(8'h00);
      return encoded;
    endfunction
  endclass

  class query_spec;
    bit           ipv6;
    bit           vlan;
    logic [15:0]  vlan_tci;
    logic [47:0]  client_mac;
    logic [47:0]  server_mac;
    logic [127:0] client_addr;
    logic [127:0] server_addr;
    logic [15:0]  client_port;
    logic [15:0]  server_port;
    logic [7:0]   ip_tos;
    logic [15:0]  ip_identification;
    logic [15:0]  ip_flags_fragment;
    logic [7:0]   ip_ttl;
    logic [31:0]  ip6_first_word;
    logic [15:0]  dns_id;
    logic [15:0]  dns_flags;
    logic [15:0]  ancount;
    logic [15:0]  nscount;
    logic [15:0]  arcount;
    octets_t      name;
    logic [15:0]  qtype;
    logic [15:0]  qclass;
    octets_t      trailer;
    int           cut_length;

    function new();
      ipv6 = 1'b0;
      vlan = 1'b0;
      vlan_tci = 16'h0064;
      client_mac = 48'h02_00_00_00_01_01;
      server_mac = 48'h02_00_00_00_02_02;
      client_addr = {96'h0, 32'hC0_00_02_0A};
      server_addr = {96'h0, 32'hC6_33_64_35};
      client_port = 16'd40000;
      server_port = 16'd53;
      ip_tos = 8'h00;
      ip_identification = 16'h1234;
      ip_flags_fragment = 16'h4000;
      ip_ttl = 8'd61;
      ip6_first_word = 32'h6000_0000;
      dns_id = 16'hBEEF;
      dns_flags = 16'h0100;
      ancount = 16'd0;
      nscount = 16'd0;
      arcount = 16'd0;
      name = '{8'h00};
      qtype = 16'd1;
      qclass = 16'd1;
      cut_length = -1;
    endfunction

    function int ethernet_length();
      return vlan ? 18 : 14;
    endfunction

    function int dns_offset();
      return ethernet_length() + (ipv6 ? 48 : 28);
    endfunction

    function int full_length();
      return dns_offset() + 12 + name.size() + 4 + trailer.size();
    endfunction

    function octets_t frame();
      octets_t bytes;
      int ip;
      int udp;
      int dns;
      int length;
      int udp_length;
      logic [15:0] sum;
      logic [31:0] pseudo;

      length = full_length();
      ip = ethernet_length();
      udp = ip + (ipv6 ? 40 : 20);
      dns = udp + 8;
      udp_length = length - udp;
      bytes = {};
      repeat (length)
        bytes.push_back(8'h00);

      // ethernet
      for (int i = 0; i < 6; i++) begin
        bytes[i] = server_mac[47 - 8 * i -: 8];
        bytes[6 + i] = client_mac[47 - 8 * i -: 8];
      end
      if (vlan) begin
        put_word(bytes, 12, 16'h8100);
        put_word(bytes, 14, vlan_tci);
      end
      put_word(bytes, ip - 2, ipv6 ? 16'h86DD : 16'h0800);

      // ip
      if (ipv6) begin
        for (int i = 0; i < 4; i++)
          bytes[ip + i] = ip6_first_word[31 - 8 * i -: 8];
        put_word(bytes, ip + 4, 16'(udp_length));
        bytes[ip + 6] = 8'd17;
        bytes[ip + 7] = ip_ttl;
        for (int i = 0; i < 16; i++) begin
          bytes[ip + 8 + i] = client_addr[127 - 8 * i -: 8];
          bytes[ip + 24 + i] = server_addr[127 - 8 * i -: 8];
        end
      end else begin
        bytes[ip] = 8'h45;
        bytes[ip + 1] = ip_tos;
        put_word(bytes, ip + 2, 16'(length - ip));
        put_word(bytes, ip + 4, ip_identification);
        put_word(bytes, ip + 6, ip_flags_fragment);
        bytes[ip + 8] = ip_ttl;
        bytes[ip + 9] = 8'd17;
        for (int i = 0; i < 4; i++) begin
          bytes[ip + 12 + i] = client_addr[31 - 8 * i -: 8];
          bytes[ip + 16 + i] = server_addr[31 - 8 * i -: 8];
        end
        put_word(bytes, ip + 10, ~sum_words(bytes, ip, 20, 32'h0));
      end

      // udp and dns
      put_word(bytes, udp, client_port);
      put_word(bytes, udp + 2, server_port);
      put_word(bytes, udp + 4, 16'(udp_length));
      put_word(bytes, dns, dns_id);
      put_word(bytes, dns + 2, dns_flags);
      put_word(bytes, dns + 4, 16'd1);
      put_word(bytes, dns + 6, ancount);
      put_word(bytes, dns + 8, nscount);
      put_word(bytes, dns + 10, arcount);
      foreach (name[i])
        bytes[dns + 12 + i] = name[i];
      put_word(bytes, dns + 12 + name.size(), qtype);
      put_word(bytes, dns + 14 + name.size(), qclass);
      foreach (trailer[i])
        bytes[dns + 16 + name.size() + i] = trailer[i];

      if (ipv6)
        pseudo = 32'(sum_words(bytes, ip + 8, 32, 32'h0)) + 32'(udp_length) + 32'd17;
      else
        pseudo = 32'(sum_words(bytes, ip + 12, 8, 32'h0)) + 32'(udp_length) + 32'd17;
      sum = ~sum_words(bytes, udp, udp_length, pseudo);
      put_word(bytes, udp + 6, (sum == 16'h0) ? 16'hFFFF : sum);

      if (cut_length >= 0)
        while (bytes.size() > cut_length)
          void'(bytes.pop_back());
      return bytes;
    endfunction

    function logic [168:0] tuser();
      logic [168:0] value;
      value = '0;
      value[127:0] = ipv6 ? client_addr : {96'h0, client_addr[31:0]};
      value[143:128] = client_port;
      value[159:144] = server_port;
      value[160] = ipv6;
      value[167:161] = 7'(dns_offset());
      value[168] = 1'b1;
      return value;
    endfunction
  endclass

  // package functions carry no_inline_task, because Verilator otherwise copies each into every caller and the bench takes minutes to build

  // internet checksum helpers, written apart from the model's
  function automatic logic [15:0] sum_words(const ref octets_t data, input int first, input int count, input logic [31:0] start);
    /*verilator no_inline_task*/
    logic [31:0] total;
    int index;
    total = start;
    index = first;
    while (index < first + count) begin
      total += {16'h0, data[index], (index + 1 < first + count) ? data[index + 1] : 8'h00};
      index += 2;
    end
    while (total > 32'hFFFF)
      total = (total & 32'hFFFF) + (total >> 16);
    return total[15:0];
  endfunction

  function automatic void put_word(ref octets_t data, input int position, input logic [15:0] value);
    /*verilator no_inline_task*/
    data[position] = value[15:8];
    data[position + 1] = value[7:0];
  endfunction

  function automatic octets_t name_from_text(string text);
    /*verilator no_inline_task*/
    octets_t encoded;
    int label_start;
    int label_length;
    if (text.len() == 0) begin
      encoded.push_back(8'h00);
      return encoded;
    end
    label_start = 0;
    encoded.push_back(8'h00);
    label_length = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ".") begin
        encoded[label_start] = 8'(label_length);
        label_start = encoded.size();
        encoded.push_back(8'h00);
        label_length = 0;
      end else begin
        encoded.push_back(text[i]);
        label_length++;
      end
    end
    encoded[label_start] = 8'(label_length);
    encoded.push_back(8'h00);
    return encoded;
  endfunction

  // length fields and checksums of an egress response
  function automatic string response_fault(const ref octets_t frame, input bit ipv6, input int eth);
    /*verilator no_inline_task*/
    int ip;
    int udp;
    int udp_length;
    logic [31:0] pseudo;
    ip = eth;
    udp = ip + (ipv6 ? 40 : 20);
    if (frame.size() < udp + 8 + 12)
      return "response shorter than its headers";
    udp_length = frame.size() - udp;
    if ({frame[udp + 4], frame[udp + 5]} != 16'(udp_length))
      return $sformatf("udp length %0d, frame gives %0d", {frame[udp + 4], frame[udp + 5]}, udp_length);
    if (ipv6) begin
      if ({frame[ip + 4], frame[ip + 5]} != 16'(udp_length))
        return "ipv6 payload length does not match the frame";
      if (frame[ip + 6] != 8'd17 || frame[ip + 7] != 8'd64)
        return "ipv6 next header or hop limit";
      pseudo = 32'(sum_words(frame, ip + 8, 32, 32'h0)) + 32'(udp_length) + 32'd17;
    end else begin
      if ({frame[ip + 2], frame[ip + 3]} != 16'(frame.size() - ip))
        return "ipv4 total length does not match the frame";
      if (sum_words(frame, ip, 20, 32'h0) != 16'hFFFF)
        return "ipv4 header checksum does not verify";
      if (frame[ip + 8] != 8'd64 || frame[ip + 9] != 8'd17)
        return "ipv4 ttl or protocol";
      pseudo = 32'(sum_words(frame, ip + 12, 8, 32'h0)) + 32'(udp_length) + 32'd17;
    end
    if ({frame[udp + 6], frame[udp + 7]} == 16'h0)
      return "udp checksum sent as zero";
    if (sum_words(frame, udp, udp_length, pseudo) != 16'hFFFF)
      return "udp checksum does not verify";
    return "";
  endfunction

endpackage
