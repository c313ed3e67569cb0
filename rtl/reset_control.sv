module reset_control (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic init_active,
  output logic rst,
  output logic cfg_rst,
  output logic cfg_reset_in_clk,
  output logic clk_busy_in_cfg
);

  logic rst_n_clk;
  logic cfg_rst_n_cfg;
  logic cfg_rst_n_clk;
  logic clk_busy;

  // own domains
  sync_bit u_sync_rst (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_clk)
  );

  sync_bit u_sync_cfg_rst (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_rst_n_cfg)
  );

  assign rst = !rst_n_clk;
  assign cfg_rst = !cfg_rst_n_cfg;

  // cfg_clk side in reset, seen from clk
  sync_bit u_sync_cfg_rst_clk (
    .clk      (clk),
    .data_in  (cfg_rst_n_cfg),
    .data_out (cfg_rst_n_clk)
  );

  assign cfg_reset_in_clk = !cfg_rst_n_clk;

  // clk side in reset or init, seen from cfg_clk
  always_ff @(posedge clk) begin
    clk_busy <= rst | init_active;
  end

  sync_bit u_sync_clk_busy_cfg (
    .clk      (cfg_clk),
    .data_in  (clk_busy),
    .data_out (clk_busy_in_cfg)
  );

endmodule
