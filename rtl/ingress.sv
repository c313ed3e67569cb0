module ingress #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT),
  localparam int CW = $clog2(QUERIES_IN_FLIGHT + 1)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [255:0]  s_axis_tdata,
  input  logic [31:0]   s_axis_tkeep,
  input  logic          s_axis_tlast,
  // the UDP ports in tuser are not used, because answers take them from the frame
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [168:0]  s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          ingress_hold,

  output logic          beat_valid,
  output logic [255:0]  beat_data,
  output logic [31:0]   beat_keep,
  output logic          beat_last,
  output logic          beat_start,
  output logic [6:0]    beat_dns_offset,
  output logic          beat_ipv6,
  output logic [127:0]  beat_client_address,

  output logic          frame_valid,
  output logic          frame_first,
  output logic          frame_cut,
  output logic          frame_over,
  output logic [4:0]    frame_beat,
  output logic [IW-1:0] frame_index,
  output logic          event_start_of_frame,

  input  logic [IW-1:0] alloc_index,
  input  logic [CW-1:0] free_entries,
  output logic          alloc_valid,
  output logic [7:0]    alloc_buf_start,
  output logic          alloc_last,
  output logic [4:0]    alloc_last_lane,
  output logic          extend_valid,
  output logic [IW-1:0] extend_index,
  output logic          extend_last,
  output logic [4:0]    extend_last_lane,
  output logic          close_valid,
  output logic [IW-1:0] close_index,

  input  logic          head_pop,
  input  logic [4:0]    head_beat_count,

  output logic          qbuf_write_enable,
  output logic [6:0]    qbuf_write_addr,
  output logic [255:0]  qbuf_write_data,
  output logic [7:0]    buffer_landed
);

  localparam int MAX_BEATS = 16;
  localparam int BEATS_IN_PIPE = 3;

  logic          accept;
  logic          i0_valid;
  logic [255:0]  i0_data;
  logic [31:0]   i0_keep;
  logic          i0_last;
  logic          i0_start;
  logic [6:0]    i0_dns_offset;
  logic          i0_ipv6;
  logic [127:0]  i0_client_address;
  logic          i0_clk;

  logic          frame_open;
  logic [4:0]    beat_count;
  logic [IW-1:0] current_index;
  logic [7:0]    write_position;
  logic [7:0]    free_position;
  logic [7:0]    used_beats;

  logic          starts;
  logic          continues;
  logic          stray;
  logic          cuts;
  logic          stores;
  logic          overflows;
  logic [4:0]    last_lane;

  logic          p1_write_enable;
  logic [6:0]    p1_write_addr;
  logic [255:0]  p1_write_data;
  logic          p1_clk;
  logic          p2_clk;

  // input register I0
  assign accept = s_axis_tvalid & s_axis_tready;

  clock_gate u_gate_i0 (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (i0_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= accept;
    end
  end

  always_ff @(posedge i0_clk) begin
    i0_data           <= s_axis_tdata;
    i0_keep           <= s_axis_tkeep;
    i0_last           <= s_axis_tlast;
    i0_start          <= s_axis_tuser[168];
    i0_dns_offset     <= s_axis_tuser[167:161];
    i0_ipv6           <= s_axis_tuser[160];
    i0_client_address <= s_axis_tuser[127:0];
  end

  assign beat_valid          = i0_valid;
  assign beat_data           = i0_data;
  assign beat_keep           = i0_keep;
  assign beat_last           = i0_last;
  assign beat_start          = i0_start;
  assign beat_dns_offset     = i0_dns_offset;
  assign beat_ipv6           = i0_ipv6;
  assign beat_client_address = i0_client_address;

  // frame tracking
  assign starts         = i0_valid & i0_start;
  assign continues      = i0_valid & ~i0_start & frame_open;
  assign stray          = i0_valid & ~i0_start & ~frame_open;
  assign cuts           = starts & frame_open;
  assign stores         = starts | (continues & (beat_count < 5'(MAX_BEATS)));
  assign overflows      = continues & (beat_count == 5'(MAX_BEATS));

  always_comb begin
    last_lane = 5'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (i0_keep[lane]) begin
        last_lane = 5'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open    <= 1'b0;
      beat_count    <= 5'd0;
      current_index <= '0;
    end else if (starts) begin
      frame_open    <= ~i0_last;
      beat_count    <= 5'd1;
      current_index <= alloc_index;
    end else if (continues) begin
      frame_open <= ~i0_last;
      if (beat_count <= 5'(MAX_BEATS)) begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  // descriptor updates
  assign alloc_valid      = starts;
  assign alloc_buf_start  = write_position;
  assign alloc_last       = i0_last;
  assign alloc_last_lane  = last_lane;
  assign extend_valid     = continues & (beat_count < 5'(MAX_BEATS));
  assign extend_index     = current_index;
  assign extend_last      = i0_last;
  assign extend_last_lane = last_lane;

  // a frame ends unstored when it is cut by a new start or its tlast falls past the 16th beat
  assign close_valid = cuts | (continues & (beat_count >= 5'(MAX_BEATS)) & i0_last);
  assign close_index = current_index;

  // beat record for the walker
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid          <= 1'b0;
      frame_first          <= 1'b0;
      frame_cut            <= 1'b0;
      frame_over           <= 1'b0;
      event_start_of_frame <= 1'b0;
    end else begin
      frame_valid          <= stores | overflows;
      frame_first          <= starts;
      frame_cut            <= cuts;
      frame_over           <= overflows;
      event_start_of_frame <= stray | cuts;
    end
  end

  always_ff @(posedge clk) begin
    frame_beat  <= starts ? 5'd0 : beat_count;
    frame_index <= starts ? alloc_index : current_index;
  end

  // buffer space
  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= 8'd0;
      free_position  <= 8'd0;
    end else begin
      if (stores) begin
        write_position <= write_position + 8'd1;
      end
      if (head_pop) begin
        free_position <= free_position + 8'(head_beat_count);
      end
    end
  end

  assign used_beats = write_position - free_position;

  // ready counts the beat in I0 and the two that a registered ready can still admit
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~ingress_hold
                       & (used_beats <= 8'(128 - BEATS_IN_PIPE))
                       & (free_entries >= CW'(BEATS_IN_PIPE));
    end
  end

  // write bus, two stages after I0
  clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (stores),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (p1_write_enable),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_write_enable   <= 1'b0;
      qbuf_write_enable <= 1'b0;
    end else begin
      p1_write_enable   <= stores;
      qbuf_write_enable <= p1_write_enable;
    end
  end

  always_ff @(posedge p1_clk) begin
    p1_write_addr <= write_position[6:0];
    p1_write_data <= i0_data;
  end

  always_ff @(posedge p2_clk) begin
    qbuf_write_addr <= p1_write_addr;
    qbuf_write_data <= p1_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_landed <= 8'd0;
    end else if (qbuf_write_enable) begin
      buffer_landed <= buffer_landed + 8'd1;
    end
  end

endmodule
