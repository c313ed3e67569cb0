module header_rewrite #(
  parameter int ETHERNET_LENGTH = 14,
  parameter bit IPV6 = 1'b0
) (
  input  logic [767:0] frame,
  input  logic [15:0]  ip_length,
  input  logic [15:0]  ip_checksum,
  input  logic [15:0]  udp_length,
  input  logic [15:0]  udp_checksum,
  input  logic [15:0]  dns_flags,
  input  logic         answer_count,
  output logic [767:0] header
);

  localparam int IP = ETHERNET_LENGTH;
  localparam int UDP = IPV6 ? IP + 40 : IP + 20;
  localparam int DNS = UDP + 8;
  localparam int ADDRESS = IPV6 ? IP + 8 : IP + 12;
  localparam int ADDRESS_BYTES = IPV6 ? 16 : 4;

  logic [95:0][7:0] source;
  logic [95:0][7:0] result;

  assign source = frame;

  always_comb begin
    result = source;

    // ethernet addresses
    for (int i = 0; i < 6; i++) begin
      result[i] = source[i + 6];
      result[i + 6] = source[i];
    end

    // ip header
    if (IPV6) begin
      result[IP + 4] = ip_length[15:8];
      result[IP + 5] = ip_length[7:0];
      result[IP + 6] = 8'd17;
      result[IP + 7] = 8'd64;
    end else begin
      result[IP + 2] = ip_length[15:8];
      result[IP + 3] = ip_length[7:0];
      result[IP + 8] = 8'd64;
      result[IP + 9] = 8'd17;
      result[IP + 10] = ip_checksum[15:8];
      result[IP + 11] = ip_checksum[7:0];
    end
    for (int i = 0; i < ADDRESS_BYTES; i++) begin
      result[ADDRESS + i] = source[ADDRESS + ADDRESS_BYTES + i];
      result[ADDRESS + ADDRESS_BYTES + i] = source[ADDRESS + i];
    end

    // udp header
    for (int i = 0; i < 2; i++) begin
      result[UDP + i] = source[UDP + 2 + i];
      result[UDP + 2 + i] = source[UDP + i];
    end
    result[UDP + 4] = udp_length[15:8];
    result[UDP + 5] = udp_length[7:0];
    result[UDP + 6] = udp_checksum[15:8];
    result[UDP + 7] = udp_checksum[7:0];

    // dns header
    result[DNS + 2] = dns_flags[15:8];
    result[DNS + 3] = dns_flags[7:0];
    result[DNS + 4] = 8'd0;
    result[DNS + 5] = 8'd1;
    result[DNS + 6] = 8'd0;
    result[DNS + 7] = {7'd0, answer_count};
    for (int i = 8; i < 12; i++) begin
      result[DNS + i] = 8'd0;
    end
  end

  assign header = result;

endmodule
