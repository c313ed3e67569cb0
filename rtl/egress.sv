module egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  input  logic         in_user,
  output logic         in_ready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  localparam int WIDTH = 290;

  logic [WIDTH-1:0] in_beat;
  logic [WIDTH-1:0] out_beat;
  logic             out_valid;
  logic [WIDTH-1:0] skid_first;
  logic [WIDTH-1:0] skid_second;
  logic [1:0]       skid_count;

  logic             out_free;
  logic             take_skid;
  logic             load_out;
  logic             push;
  logic             first_load;
  logic             second_load;
  logic [WIDTH-1:0] first_next;
  logic             first_clk;
  logic             second_clk;

  assign in_beat = {in_user, in_last, in_keep, in_data};

  // the sender sees room one cycle late, so room is kept for its beat in flight
  assign in_ready = ({1'b0, skid_count} + {2'd0, out_valid} + {2'd0, in_valid}) <= 3'd2;

  assign out_free = !out_valid || m_axis_tready;
  assign take_skid = out_free && (skid_count != 2'd0);
  assign load_out = out_free && ((skid_count != 2'd0) || in_valid);
  assign push = in_valid && !(out_free && (skid_count == 2'd0));

  // skid entry loads
  always_comb begin
    first_load = 1'b0;
    second_load = 1'b0;
    first_next = in_beat;
    if (take_skid) begin
      if (skid_count == 2'd2) begin
        first_load = 1'b1;
        first_next = skid_second;
        second_load = push;
      end else begin
        first_load = push;
      end
    end else if (push) begin
      if (skid_count == 2'd0) begin
        first_load = 1'b1;
      end else begin
        second_load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid <= (skid_count != 2'd0) || in_valid;
      end
      skid_count <= skid_count - {1'b0, take_skid} + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_beat <= (skid_count != 2'd0) ? skid_first : in_beat;
    end
  end

  // skid entries
  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    skid_first <= first_next;
  end

  always_ff @(posedge second_clk) begin
    skid_second <= in_beat;
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_beat[255:0];
  assign m_axis_tkeep = out_beat[287:256];
  assign m_axis_tlast = out_beat[288];
  assign m_axis_tuser = out_beat[289];

endmodule
