`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  wire          m_axis_tvalid;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  // resets held inactive, because the reset synchronizers are on the chains too
  dunleer_rrl dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (169'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .tick_1ms      (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (16'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int     cycles;
  string  clocks;
  bit     run_clk;
  bit     run_cfg;
  logic [31:0] state [8];
  string  pattern [8];
  string  response [8];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  function automatic string bit_text(logic value);
    return value === 1'b1 ? "1" : (value === 1'b0 ? "0" : "x");
  endfunction

  // shift at 10 ns on the clocks chosen by +clocks=clk|cfg_clk|both
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("clocks=%s", clocks))
      clocks = "both";
    run_clk = clocks == "clk" || clocks == "both";
    run_cfg = clocks == "cfg_clk" || clocks == "both";
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h1234_5679 * (chain + 1);
      pattern[chain] = "";
      response[chain] = "";
    end
    for (int chain = 0; chain < 8; chain++)
      scan_in[chain] = next_bit(chain);
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++)
        pattern[chain] = {pattern[chain], bit_text(scan_in[chain])};
      clk = run_clk;
      cfg_clk = run_cfg;
      #5;
      clk = 1'b0;
      cfg_clk = 1'b0;
      for (int chain = 0; chain < 8; chain++) begin
        response[chain] = {response[chain], bit_text(scan_out[chain])};
        scan_in[chain] = next_bit(chain);
      end
      #5;
    end
    for (int chain = 0; chain < 8; chain++) begin
      $display("SCAN %0d in %s", chain, pattern[chain]);
      $display("SCAN %0d out %s", chain, response[chain]);
    end
    $display("SCAN done %s %0d", clocks, cycles);
    $finish;
  end

endmodule
