module descriptor_queue #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT),
  localparam int CW = $clog2(QUERIES_IN_FLIGHT + 1)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  output logic [IW-1:0] alloc_index,
  output logic [CW-1:0] free_entries,
  input  logic          alloc_valid,
  input  logic [7:0]    alloc_buf_start,
  input  logic          alloc_last,
  input  logic [4:0]    alloc_last_lane,
  input  logic          extend_valid,
  input  logic [IW-1:0] extend_index,
  input  logic          extend_last,
  input  logic [4:0]    extend_last_lane,
  input  logic          close_valid,
  input  logic [IW-1:0] close_index,

  input  logic          info_valid,
  input  logic [IW-1:0] info_index,
  input  logic [6:0]    info_dns_offset,
  input  logic          info_ipv6,
  input  logic [8:0]    info_question_end,
  input  logic [15:0]   info_qtype,
  input  logic [15:0]   info_qclass,
  input  logic [15:0]   info_dns_flags,
  input  logic [15:0]   info_question_sum,

  input  logic          verdict_valid,
  input  logic [IW-1:0] verdict_index,
  input  logic [1:0]    verdict_action,
  input  logic [2:0]    verdict_sinkhole,

  output logic          head_valid,
  output logic [7:0]    head_buf_start,
  output logic          head_frame_done,
  output logic [4:0]    head_beat_count,
  output logic [31:0]   head_last_keep,
  output logic          head_info_valid,
  output logic [6:0]    head_dns_offset,
  output logic          head_ipv6,
  output logic [8:0]    head_question_end,
  output logic [15:0]   head_qtype,
  output logic [15:0]   head_qclass,
  output logic [15:0]   head_dns_flags,
  output logic [15:0]   head_question_sum,
  output logic          head_verdict_valid,
  output logic [1:0]    head_verdict_action,
  output logic [2:0]    head_verdict_sinkhole,
  output logic          next_valid,
  output logic [7:0]    next_buf_start,
  input  logic          head_pop
);

  localparam int ENTRIES = QUERIES_IN_FLIGHT;

  typedef struct packed {
    logic [6:0]  dns_offset;
    logic        ipv6;
    logic [8:0]  question_end;
    logic [15:0] qtype;
    logic [15:0] qclass;
    logic [15:0] dns_flags;
    logic [15:0] question_sum;
  } info_t;

  logic [IW-1:0]     tail;
  logic [IW-1:0]     head;
  logic [IW-1:0]     next;
  logic [CW-1:0]     used;

  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] frame_done;
  logic [ENTRIES-1:0] info_written;
  logic [ENTRIES-1:0] verdict_written;
  logic [7:0]         buf_start [ENTRIES];
  logic [4:0]         beat_count [ENTRIES];
  logic [4:0]         last_lane [ENTRIES];
  info_t              info [ENTRIES];
  logic [1:0]         action [ENTRIES];
  logic [2:0]         sinkhole [ENTRIES];

  info_t              info_in;
  info_t              head_info;
  logic [ENTRIES-1:0] info_clk;
  logic               head_verdict_bypass;
  logic [4:0]         head_last_lane;

  function automatic logic [IW-1:0] increment(input logic [IW-1:0] index);
    return (index == IW'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      used <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= increment(tail);
      end
      if (head_pop) begin
        head <= increment(head);
      end
      used <= used + CW'(alloc_valid) - CW'(head_pop);
    end
  end

  assign next         = increment(head);
  assign alloc_index  = tail;
  assign free_entries = CW'(ENTRIES) - used;

  // entry state
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (rst) begin
        allocated[entry]       <= 1'b0;
        frame_done[entry]      <= 1'b0;
        info_written[entry]    <= 1'b0;
        verdict_written[entry] <= 1'b0;
      end else begin
        if (head_pop && head == IW'(entry)) begin
          allocated[entry]       <= 1'b0;
          frame_done[entry]      <= 1'b0;
          info_written[entry]    <= 1'b0;
          verdict_written[entry] <= 1'b0;
        end
        if (alloc_valid && tail == IW'(entry)) begin
          allocated[entry]  <= 1'b1;
          frame_done[entry] <= alloc_last;
        end
        if (extend_valid && extend_index == IW'(entry) && extend_last) begin
          frame_done[entry] <= 1'b1;
        end
        if (close_valid && close_index == IW'(entry)) begin
          frame_done[entry] <= 1'b1;
        end
        if (info_valid && info_index == IW'(entry)) begin
          info_written[entry] <= 1'b1;
        end
        if (verdict_valid && verdict_index == IW'(entry)) begin
          verdict_written[entry] <= 1'b1;
        end
      end
    end
  end

  // frame extent
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_valid && tail == IW'(entry)) begin
        buf_start[entry]  <= alloc_buf_start;
        beat_count[entry] <= 5'd1;
        last_lane[entry]  <= alloc_last_lane;
      end else if (extend_valid && extend_index == IW'(entry)) begin
        beat_count[entry] <= beat_count[entry] + 5'd1;
        last_lane[entry]  <= extend_last_lane;
      end
    end
  end

  // walker fields, written once per frame
  assign info_in.dns_offset   = info_dns_offset;
  assign info_in.ipv6         = info_ipv6;
  assign info_in.question_end = info_question_end;
  assign info_in.qtype        = info_qtype;
  assign info_in.qclass       = info_qclass;
  assign info_in.dns_flags    = info_dns_flags;
  assign info_in.question_sum = info_question_sum;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_info
    clock_gate u_gate_info (
      .clk         (clk),
      .enable      (info_valid && info_index == IW'(entry)),
      .test_enable (scan_en),
      .gated_clk   (info_clk[entry])
    );

    info_t stored;

    always_ff @(posedge info_clk[entry]) begin
      stored <= info_in;
    end

    assign info[entry] = stored;
  end

  // verdicts
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (verdict_valid && verdict_index == IW'(entry)) begin
        action[entry]   <= verdict_action;
        sinkhole[entry] <= verdict_sinkhole;
      end
    end
  end

  // head and next views
  assign head_verdict_bypass = verdict_valid & (verdict_index == head);

  assign head_valid            = allocated[head];
  assign head_buf_start        = buf_start[head];
  assign head_frame_done       = frame_done[head];
  assign head_beat_count       = beat_count[head];
  assign head_last_lane        = last_lane[head];
  assign head_info             = info[head];
  assign head_info_valid       = info_written[head];
  assign head_dns_offset       = head_info.dns_offset;
  assign head_ipv6             = head_info.ipv6;
  assign head_question_end     = head_info.question_end;
  assign head_qtype            = head_info.qtype;
  assign head_qclass           = head_info.qclass;
  assign head_dns_flags        = head_info.dns_flags;
  assign head_question_sum     = head_info.question_sum;
  assign head_verdict_valid    = verdict_written[head] | head_verdict_bypass;
  assign head_verdict_action   = head_verdict_bypass ? verdict_action : action[head];
  assign head_verdict_sinkhole = head_verdict_bypass ? verdict_sinkhole : sinkhole[head];
  assign next_valid            = allocated[next];
  assign next_buf_start        = buf_start[next];

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      head_last_keep[lane] = 5'(lane) <= head_last_lane;
    end
  end

endmodule
