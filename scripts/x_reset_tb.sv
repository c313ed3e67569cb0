`timescale 1ns/1ps

module x_reset_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real CFG_HALF = 5.0;
  localparam real RESET_NS = 50.0;
  localparam int  RUN_CYCLES = 800;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [168:0] s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         tick_1ms = 1'b0;
  logic         m_axis_tready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          s_axis_tready;
  wire [255:0]  m_axis_tdata;
  wire [31:0]   m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  wire          m_axis_tvalid;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [7:0]    scan_out;

  dunleer_rrl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .tick_1ms      (tick_1ms),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = !clk;
  always #(CFG_HALF) cfg_clk = !cfg_clk;

  // sampling
  logic checking = 1'b0;
  string phase = "power-on";
  int clk_samples = 0;
  int cfg_samples = 0;
  int unknowns = 0;
  int cycle = 0;
  int ready_cycle = -1;
  int ready_after_both = -1;

  string port_names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast/tuser", "scan_out", "cfg_ack"};
  int unknown_by_port [5] = '{0, 0, 0, 0, 0};

  task automatic unknown(input int port, input logic [7:0] value);
    unknowns++;
    unknown_by_port[port]++;
    if (unknowns <= 5)
      $display("X_RESET unknown %s = %b at %0.3f ns, %s, cycle %0d after release", port_names[port], value, $realtime, phase, cycle);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      cycle++;
      if ($isunknown(s_axis_tready))
        unknown(0, s_axis_tready);
      if ($isunknown(m_axis_tvalid))
        unknown(1, m_axis_tvalid);
      else if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tuser}))
        unknown(2, {m_axis_tlast, m_axis_tuser});
      if ($isunknown(scan_out))
        unknown(3, scan_out);
      if (s_axis_tready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_samples++;
      if ($isunknown(cfg_ack))
        unknown(4, cfg_ack);
    end
  end

  // both resets from power-on, then each alone, all at the minimum length
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    cycle = 0;
    phase = "after both resets";
    repeat (RUN_CYCLES) @(posedge clk);

    #0.3;
    rst_n = 1'b0;
    phase = "in rst_n alone";
    #(RESET_NS);
    rst_n = 1'b1;
    phase = "after rst_n alone";
    cycle = 0;
    ready_after_both = ready_cycle;
    ready_cycle = -1;
    repeat (RUN_CYCLES) @(posedge clk);

    #2.7;
    cfg_rst_n = 1'b0;
    phase = "in cfg_rst_n alone";
    #(RESET_NS);
    cfg_rst_n = 1'b1;
    phase = "after cfg_rst_n alone";
    cycle = 0;
    repeat (RUN_CYCLES) @(posedge clk);

    for (int port = 0; port < 5; port++)
      if (unknown_by_port[port] > 0)
        $display("X_RESET port %s unknown in %0d samples", port_names[port], unknown_by_port[port]);
    $display("X_RESET summary clk_samples %0d cfg_samples %0d unknowns %0d ready_after_both %0d ready_after_rst_n %0d", clk_samples, cfg_samples, unknowns, ready_after_both, ready_cycle);
    $finish;
  end

endmodule
