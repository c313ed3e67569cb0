// behavioral model with the LEF's ports: one write and one registered read port
module fakeregfile_128x64 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input       [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input              wen_in,
  input       [6:0]  waddr_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
