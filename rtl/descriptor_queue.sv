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

  output logic            head_frame_done,
  output logic [4:0]      head_beat_count,
  output logic [31:0]     head_last_keep,
  output logic            head_verdict_valid,
  output logic [1:0]      head_verdict_action,
  output logic [2:0]      head_verdict_sinkhole,
  output logic            next_verdict_valid,
  output logic [2:0]      next_verdict_sinkhole,
  output logic [2:0]      view_valid,
  output logic [2:0]      view_done,
  output logic [2:0][7:0] view_start,
  output logic [2:0][4:0] view_beats,
  input  logic            head_pop,

  output logic [IW:0]     pointer_index,
  output logic            pointer_info_valid,
  output logic [6:0]      pointer_dns_offset,
  output logic            pointer_ipv6,
  output logic [8:0]      pointer_question_end,
  output logic [15:0]     pointer_qtype,
  output logic [15:0]     pointer_qclass,
  output logic [15:0]     pointer_dns_flags,
  output logic [15:0]     pointer_question_sum,
  input  logic            pointer_step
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
  info_t              pointer_info;
  logic [ENTRIES-1:0] info_clk;
  logic               head_verdict_bypass;
  logic               next_verdict_bypass;
  logic               pointer_bypass;
  logic [4:0]         head_last_lane;
  logic [IW:0]        pointer;

  function automatic logic [IW-1:0] increment(input logic [IW-1:0] index);
    return (index == IW'(ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  // the bit above the entry number toggles on each wrap
  function automatic logic [IW:0] increment_tag(input logic [IW:0] tag);
    return {tag[IW] ^ (tag[IW-1:0] == IW'(ENTRIES - 1)), increment(tag[IW-1:0])};
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      used <= '0;
      pointer <= '0;
    end else begin
      if (alloc_valid) begin
        tail <= increment(tail);
      end
      if (head_pop) begin
        head <= increment(head);
      end
      if (pointer_step) begin
        pointer <= increment_tag(pointer);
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

  // head views
  assign head_verdict_bypass = verdict_valid & (verdict_index == head);
  assign next_verdict_bypass = verdict_valid & (verdict_index == next);

  assign head_frame_done       = frame_done[head];
  assign head_beat_count       = beat_count[head];
  assign head_last_lane        = last_lane[head];
  assign head_verdict_valid    = verdict_written[head] | head_verdict_bypass;
  assign head_verdict_action   = head_verdict_bypass ? verdict_action : action[head];
  assign head_verdict_sinkhole = head_verdict_bypass ? verdict_sinkhole : sinkhole[head];
  assign next_verdict_valid    = verdict_written[next] | next_verdict_bypass;
  assign next_verdict_sinkhole = next_verdict_bypass ? verdict_sinkhole : sinkhole[next];

  // Registered copies of the head and the two entries behind it, for the buffer read
  // address. Each copy takes this cycle's writes to its entry and moves up on a pop.
  typedef struct packed {
    logic       valid;
    logic       done;
    logic [7:0] start;
    logic [4:0] beats;
  } view_t;

  logic [3:0][IW-1:0] view_entry;
  view_t [3:0]        view_now;
  view_t [3:0]        view_after;
  view_t [2:0]        view;

  always_comb begin
    view_entry[0] = head;
    for (int k = 1; k < 4; k++) begin
      view_entry[k] = increment(view_entry[k - 1]);
    end

    for (int k = 0; k < 3; k++) begin
      view_now[k] = view[k];
    end
    view_now[3].valid = allocated[view_entry[3]];
    view_now[3].done = frame_done[view_entry[3]];
    view_now[3].start = buf_start[view_entry[3]];
    view_now[3].beats = beat_count[view_entry[3]];

    for (int k = 0; k < 4; k++) begin
      view_after[k] = view_now[k];
      if (alloc_valid && tail == view_entry[k]) begin
        view_after[k].valid = 1'b1;
        view_after[k].done = alloc_last;
        view_after[k].start = alloc_buf_start;
        view_after[k].beats = 5'd1;
      end else begin
        if (extend_valid && extend_index == view_entry[k]) begin
          view_after[k].beats = view_now[k].beats + 5'd1;
          view_after[k].done = view_now[k].done || extend_last;
        end
        if (close_valid && close_index == view_entry[k]) begin
          view_after[k].done = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      view <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        view[k] <= head_pop ? view_after[k + 1] : view_after[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      view_valid[k] = view[k].valid;
      view_done[k] = view[k].done;
      view_start[k] = view[k].start;
      view_beats[k] = view[k].beats;
    end
  end

  // walker fields at the precompute pointer, with the entry write of this cycle
  assign pointer_bypass = info_valid && (info_index == pointer[IW-1:0]);
  assign pointer_info = pointer_bypass ? info_in : info[pointer[IW-1:0]];

  assign pointer_index        = pointer;
  assign pointer_info_valid   = info_written[pointer[IW-1:0]] || pointer_bypass;
  assign pointer_dns_offset   = pointer_info.dns_offset;
  assign pointer_ipv6         = pointer_info.ipv6;
  assign pointer_question_end = pointer_info.question_end;
  assign pointer_qtype        = pointer_info.qtype;
  assign pointer_qclass       = pointer_info.qclass;
  assign pointer_dns_flags    = pointer_info.dns_flags;
  assign pointer_question_sum = pointer_info.question_sum;

  // every view equals its entry
  for (genvar k = 0; k < 3; k++) begin : g_view_check
    view_entry_equal: assert property (@(posedge clk) disable iff (rst)
      view[k].valid == allocated[view_entry[k]]
      && (!view[k].valid || (view[k].done == frame_done[view_entry[k]]
                              && view[k].start == buf_start[view_entry[k]]
                              && view[k].beats == beat_count[view_entry[k]])));
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      head_last_keep[lane] = 5'(lane) <= head_last_lane;
    end
  end

endmodule
