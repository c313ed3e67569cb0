module prefix_hash (
  input  logic [127:0] client_address,
  input  logic         ipv6,
  output logic [16:0]  prefix_crc
);

  import crc32c_pkg::*;

  logic [287:0] ipv4_input;
  logic [287:0] ipv6_input;
  logic [16:0]  ipv4_crc;
  logic [16:0]  ipv6_crc;

  // prefix octets in wire order after a zero state
  always_comb begin
    ipv4_input = 288'd0;
    ipv6_input = 288'd0;
    for (int octet = 0; octet < 3; octet++) begin
      ipv4_input[32 + 8*octet +: 8] = client_address[31 - 8*octet -: 8];
    end
    for (int octet = 0; octet < 7; octet++) begin
      ipv6_input[32 + 8*octet +: 8] = client_address[127 - 8*octet -: 8];
    end
  end

  for (genvar bit_index = 0; bit_index < 17; bit_index++) begin : g_bit
    localparam logic [287:0] IPV4_ROW = update_row(24, bit_index);
    localparam logic [287:0] IPV6_ROW = update_row(56, bit_index);
    assign ipv4_crc[bit_index] = ^(IPV4_ROW & ipv4_input);
    assign ipv6_crc[bit_index] = ^(IPV6_ROW & ipv6_input);
  end

  assign prefix_crc = ipv6 ? ipv6_crc : ipv4_crc;

endmodule
