module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk_busy,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_level,
  input  logic [31:0] response_data
);

  logic request_seen;
  logic acknowledge_sync;

  sync_bit u_sync_acknowledge (
    .clk      (cfg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // four-phase handshake
  // request_level high is the wait state and cfg_ack high the done state. A clk
  // side reset drops cfg_ack but keeps a waiting request, so the request still
  // held when the reset ends is served once.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_seen <= 1'b0;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request_seen <= cfg_req;
      if (request_level) begin
        if (acknowledge_sync) begin
          request_level <= 1'b0;
          cfg_ack <= 1'b1;
        end
      end else if (cfg_ack) begin
        if (!request_seen || clk_busy) begin
          cfg_ack <= 1'b0;
        end
      end else if (request_seen && !acknowledge_sync) begin
        request_level <= 1'b1;
      end
    end
  end

  // held request and response
  always_ff @(posedge cfg_clk) begin
    if (!request_level && !cfg_ack && request_seen) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_write_data <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (request_level && acknowledge_sync) begin
      cfg_rdata <= response_data;
    end
  end

endmodule
