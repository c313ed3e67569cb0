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
  logic request_done;
  logic acknowledge_sync;

  sync_bit u_sync_acknowledge (
    .clk      (cfg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // four-phase handshake
  // request_level high is the wait state and request_done high the done state,
  // in which cfg_ack is high unless a clk side reset has dropped it. A done
  // request ends when cfg_req falls. If cfg_req is still high when the clk side
  // leaves reset and init, the request is issued again, so a request still held
  // when the reset ends is served once. A new request is taken only at an edge
  // that samples cfg_req high, and its fields are latched at that edge.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_seen <= 1'b0;
      request_level <= 1'b0;
      request_done <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request_seen <= cfg_req;
      if (request_level) begin
        if (acknowledge_sync) begin
          request_level <= 1'b0;
          request_done <= 1'b1;
          cfg_ack <= 1'b1;
        end
      end else if (request_done) begin
        if (!request_seen) begin
          request_done <= 1'b0;
          cfg_ack <= 1'b0;
        end else if (clk_busy) begin
          cfg_ack <= 1'b0;
        end else if (!cfg_ack && cfg_req) begin
          request_done <= 1'b0;
          request_level <= 1'b1;
        end
      end else if (request_seen && cfg_req && !acknowledge_sync) begin
        request_level <= 1'b1;
      end
    end
  end

  // held request and response
  always_ff @(posedge cfg_clk) begin
    if (!request_level && !request_done && request_seen && cfg_req) begin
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
