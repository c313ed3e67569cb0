module label_walker #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic [31:0]   beat_keep,
  input  logic          beat_last,
  input  logic          beat_start,
  input  logic [6:0]    beat_dns_offset,
  input  logic          beat_ipv6,
  input  logic [127:0]  beat_client_address,

  input  logic          frame_valid,
  input  logic          frame_first,
  input  logic          frame_cut,
  input  logic          frame_over,
  input  logic [4:0]    frame_beat,
  input  logic [IW-1:0] frame_index,

  output logic          walk_valid,
  output logic          walk_first,
  output logic [4:0]    walk_beat,
  output logic [255:0]  walk_data,
  output logic [31:0]   walk_upper,
  output logic [31:0]   walk_length_lanes,
  output logic [6:0]    walk_dns_offset,
  output logic          walk_ipv6,
  output logic [16:0]   walk_prefix_crc,
  output logic          walk_name_any,
  output logic          walk_name_first,
  output logic          walk_name_end,
  output logic [4:0]    walk_name_low,
  output logic [4:0]    walk_name_high,
  output logic [7:0]    walk_name_length,
  output logic [5:0]    walk_sum_low,
  output logic [5:0]    walk_sum_high,
  output logic          walk_tail_valid,
  output logic [8:0]    walk_tail_start,
  output logic          walk_question_end_valid,
  output logic [8:0]    walk_question_end,
  output logic          walk_cut_valid,
  output logic [IW-1:0] walk_cut_index,
  output logic          walk_record_valid,
  output logic [IW-1:0] walk_record_index,
  output logic [2:0]    walk_record_status
);

  localparam logic [1:0] PHASE_NAME = 2'd0;
  localparam logic [1:0] PHASE_TAIL = 2'd1;
  localparam logic [1:0] PHASE_DONE = 2'd2;

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_TOO_LONG  = 3'd1;
  localparam logic [2:0] STATUS_MALFORMED = 3'd2;
  localparam logic [2:0] STATUS_LENGTH    = 3'd3;

  localparam int MAX_NAME = 255;
  localparam int LABELS_PER_BEAT = 16;

  // W1 registers
  logic              w1_clk;
  logic [255:0]      w1_data;
  logic [31:0]       w1_keep;
  logic              w1_last;
  logic [31:0][8:0]  w1_target;
  logic [31:0]       w1_upper;
  logic [6:0]        w1_dns_offset;
  logic              w1_ipv6;
  logic [16:0]       w1_prefix_crc;

  logic [31:0][8:0]  target;
  logic [31:0]       upper;
  logic [16:0]       prefix_crc;

  // W2 frame state
  logic [1:0]        phase;
  logic [8:0]        carry;
  logic              reported;
  logic [IW-1:0]     current_index;
  logic [8:0]        terminator;

  logic [7:0]        w1_bytes [32];
  logic [9:0]        beat_base;
  logic [8:0]        name_start;
  logic [9:0]        name_limit;
  logic [1:0]        phase_in;
  logic [8:0]        carry_in;
  logic              reported_in;
  logic [IW-1:0]     index_in;
  logic              walking;

  logic [8:0]        position;
  logic              chain_active;
  logic              ended;
  logic [4:0]        end_lane;
  logic [31:0]       length_lanes;

  logic [9:0]        terminator_now;
  logic [9:0]        next_position;
  logic              too_long;
  logic              name_here;
  logic              name_first_here;
  logic [5:0]        tail_end;
  logic              tail_here;
  logic              question_done_here;
  logic [8:0]        question_end_now;
  logic [1:0]        phase_next;
  logic [8:0]        carry_next;
  logic              record_valid;
  logic [2:0]        record_status;
  logic              cut_valid;
  logic [5:0]        sum_low;
  logic [5:0]        sum_high;

  logic              w2_clk;

  // W1 jump targets, fold flags and client prefix
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      target[lane] = 9'(lane + 1) + {1'b0, beat_data[8*lane +: 8]};
      upper[lane]  = (beat_data[8*lane +: 8] >= 8'h41) & (beat_data[8*lane +: 8] <= 8'h5A);
    end
  end

  prefix_hash u_prefix_hash (
    .client_address (beat_client_address),
    .ipv6           (beat_ipv6),
    .prefix_crc     (prefix_crc)
  );

  clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_data   <= beat_data;
    w1_keep   <= beat_keep;
    w1_last   <= beat_last;
    w1_target <= target;
    w1_upper  <= upper;
    if (beat_start) begin
      w1_dns_offset <= beat_dns_offset;
      w1_ipv6       <= beat_ipv6;
      w1_prefix_crc <= prefix_crc;
    end
  end

  // W2 entry state
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      w1_bytes[lane] = w1_data[8*lane +: 8];
    end
  end

  assign beat_base   = {frame_beat, 5'd0};
  assign name_start  = 9'(w1_dns_offset) + 9'd12;
  assign name_limit  = 10'(name_start) + 10'(MAX_NAME);
  assign phase_in    = frame_first ? PHASE_NAME : phase;
  assign carry_in    = frame_first ? name_start : carry;
  assign reported_in = frame_first ? 1'b0 : reported;
  assign index_in    = frame_first ? frame_index : current_index;
  assign walking     = (phase_in == PHASE_NAME) & ~reported_in & ~frame_over;

  // label chase, one length byte per step
  always_comb begin
    position     = carry_in;
    chain_active = walking;
    ended        = 1'b0;
    end_lane     = 5'd0;
    length_lanes = 32'd0;
    for (int step = 0; step < LABELS_PER_BEAT; step++) begin
      if (chain_active && position < 9'd32 && w1_keep[position[4:0]]) begin
        length_lanes[position[4:0]] = 1'b1;
        if (w1_bytes[position[4:0]] == 8'd0) begin
          ended        = 1'b1;
          end_lane     = position[4:0];
          chain_active = 1'b0;
        end else begin
          position = w1_target[position[4:0]];
        end
      end
    end
  end

  // name end, length limit and question tail
  assign terminator_now  = beat_base + 10'(end_lane);
  assign next_position   = beat_base + 10'(position);
  assign too_long        = walking & (ended ? (terminator_now >= name_limit) : (next_position >= name_limit));
  assign name_first_here = name_start[8:5] == frame_beat[3:0] && ~frame_beat[4];
  assign name_here       = walking & (10'(name_start) < beat_base + 10'd32);

  always_comb begin
    tail_end  = 6'd0;
    tail_here = 1'b0;
    if (walking && ended && !too_long) begin
      tail_end  = 6'(end_lane) + 6'd5;
      tail_here = 1'b1;
    end else if (phase_in == PHASE_TAIL && !reported_in && !frame_over) begin
      tail_end  = 6'(carry_in);
      tail_here = 1'b1;
    end
  end

  assign question_done_here = tail_here & (tail_end <= 6'd32) & w1_keep[5'(tail_end - 6'd1)];
  assign question_end_now   = beat_base[8:0] + 9'(tail_end);

  always_comb begin
    phase_next = phase_in;
    carry_next = carry_in;
    if (walking) begin
      if (ended) begin
        phase_next = PHASE_TAIL;
        carry_next = 9'(tail_end) - 9'd32;
      end else begin
        carry_next = position - 9'd32;
      end
    end else if (tail_here) begin
      carry_next = 9'(tail_end) - 9'd32;
    end
    if (question_done_here) begin
      phase_next = PHASE_DONE;
    end
  end

  // frame record
  always_comb begin
    record_valid  = 1'b0;
    record_status = STATUS_OK;
    if (frame_over) begin
      record_valid  = ~reported_in;
      record_status = STATUS_LENGTH;
    end else if (w1_last && frame_beat == 5'd0) begin
      record_valid  = 1'b1;
      record_status = STATUS_LENGTH;
    end else if (too_long) begin
      record_valid  = 1'b1;
      record_status = STATUS_TOO_LONG;
    end else if (w1_last && !reported_in) begin
      record_valid  = 1'b1;
      record_status = (phase_next == PHASE_DONE) ? STATUS_OK : STATUS_MALFORMED;
    end
  end

  assign cut_valid = frame_cut & ~reported;

  // question byte range for the checksum
  always_comb begin
    if (name_first_here) begin
      sum_low = 6'(name_start[4:0]);
    end else if (10'(name_start) < beat_base) begin
      sum_low = 6'd0;
    end else begin
      sum_low = 6'd32;
    end
    if (question_done_here) begin
      sum_high = tail_end;
    end else if (phase_in == PHASE_DONE || reported_in || frame_over) begin
      sum_high = 6'd0;
    end else begin
      sum_high = 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= PHASE_DONE;
      carry         <= 9'd0;
      reported      <= 1'b1;
      current_index <= '0;
      terminator    <= 9'd0;
    end else if (frame_valid) begin
      phase         <= phase_next;
      carry         <= carry_next;
      reported      <= reported_in | record_valid;
      current_index <= index_in;
      if (walking && ended) begin
        terminator <= terminator_now[8:0];
      end
    end
  end

  // W2 registers
  clock_gate u_gate_w2 (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (scan_en),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid              <= 1'b0;
      walk_name_any           <= 1'b0;
      walk_name_end           <= 1'b0;
      walk_tail_valid         <= 1'b0;
      walk_question_end_valid <= 1'b0;
      walk_cut_valid          <= 1'b0;
      walk_record_valid       <= 1'b0;
    end else begin
      walk_valid              <= frame_valid;
      walk_name_any           <= frame_valid & name_here & ~too_long;
      walk_name_end           <= frame_valid & walking & ended & ~too_long;
      walk_tail_valid         <= frame_valid & tail_here & ~too_long;
      walk_question_end_valid <= frame_valid & question_done_here;
      walk_cut_valid          <= frame_valid & cut_valid;
      walk_record_valid       <= frame_valid & record_valid;
    end
  end

  always_ff @(posedge w2_clk) begin
    walk_first         <= frame_first;
    walk_beat          <= frame_beat;
    walk_data          <= w1_data;
    walk_upper         <= w1_upper;
    walk_length_lanes  <= length_lanes;
    walk_dns_offset    <= w1_dns_offset;
    walk_ipv6          <= w1_ipv6;
    walk_prefix_crc    <= w1_prefix_crc;
    walk_name_first    <= name_first_here;
    walk_name_low      <= name_first_here ? name_start[4:0] : 5'd0;
    walk_name_high     <= ended ? end_lane : 5'd31;
    walk_name_length   <= 8'(terminator_now - 10'(name_start) + 10'd1);
    walk_sum_low       <= sum_low;
    walk_sum_high      <= sum_high;
    walk_tail_start    <= (walking && ended) ? (terminator_now[8:0] + 9'd1) : (terminator + 9'd1);
    walk_question_end  <= question_end_now;
    walk_cut_index     <= current_index;
    walk_record_index  <= index_in;
    walk_record_status <= record_status;
  end

endmodule
