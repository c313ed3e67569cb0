package crc32c_pkg;

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // row of the GF(2) matrix of a reflected CRC-32C update: input bits 0..31
  // are the state, bits 32 and up are data bits in wire order, least
  // significant bit of each byte first. A row lists the inputs that one
  // output bit is the parity of.
  function automatic logic [287:0] update_row(input int data_bits, input int row);
    logic [31:0][287:0] state;
    logic [287:0]       feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = 288'(1) << bit_index;
    end
    for (int data_index = 0; data_index < data_bits; data_index++) begin
      feedback = state[0] ^ (288'(1) << (32 + data_index));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1] ^ (POLYNOMIAL[bit_index] ? feedback : 288'(0));
      end
      state[31] = feedback;
    end
    return state[row];
  endfunction

  // row that undoes the update by zero bytes, so that a state advanced over
  // trailing zero lanes returns to the state at the real end of the data.
  function automatic logic [31:0] unzero_row(input int zero_bytes, input int row);
    logic [31:0][31:0] state;
    logic [31:0]       low_bit;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = 32'(1) << bit_index;
    end
    for (int step = 0; step < 8 * zero_bytes; step++) begin
      low_bit = state[31];
      for (int bit_index = 31; bit_index > 0; bit_index--) begin
        state[bit_index] = state[bit_index - 1] ^ (POLYNOMIAL[bit_index - 1] ? low_bit : 32'(0));
      end
      state[0] = low_bit;
    end
    return state[row];
  endfunction

endpackage
