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

  // W1 registers
  logic              w1_clk;
  logic [255:0]      w1_data;
  logic [31:0]       w1_keep;
  logic              w1_last;
  logic [31:0][8:0]  w1_target;
  logic [31:0]       w1_upper;
  logic [3:0][7:0][7:0]  w1_reach;
  logic [31:0][3:0][7:0] w1_entry;
  logic              first_clk;
  logic [6:0]        w1_dns_offset;
  logic              w1_ipv6;
  logic [16:0]       w1_prefix_crc;
  logic [8:0]        w1_name_start;
  logic [4:0]        w1_limit_high;
  logic [4:0]        w1_limit_low;
  logic [31:0]       w1_start_name;
  logic              w1_start_near;
  logic [7:0]        w1_length_offset;

  logic [31:0][8:0]  target;
  logic [31:0]       upper;
  logic [16:0]       prefix_crc;
  logic              first_load;
  logic [8:0]        first_name_start;
  logic [9:0]        first_name_limit;
  logic [31:0]       first_start_name;

  logic [31:0]           beat_go;
  logic [31:0][31:0]     jump;
  logic [3:0][7:0][7:0]  group_reach;
  logic [3:0][7:0][31:0] exits;
  logic [31:0][3:0][7:0] entry_from;
  logic [3:0][7:0][7:0]  reach_after;
  logic [31:0][3:0][7:0] entry_later;

  // W2 frame state
  logic [1:0]        phase;
  logic [8:0]        carry;
  logic              reported;
  logic              name_long;
  logic [IW-1:0]     current_index;
  logic [8:0]        terminator;

  logic [7:0]        w1_bytes [32];
  logic [9:0]        beat_base;
  logic [8:0]        name_start;
  logic [1:0]        phase_in;
  logic [8:0]        carry_in;
  logic              reported_in;
  logic              name_long_in;
  logic [IW-1:0]     index_in;
  logic              walking;

  logic [31:0]           length_zero;
  logic [31:0]           leaves;
  logic [3:0][7:0][7:0]  reach;
  logic [4:0]            limit_high;
  logic [4:0]            limit_low;
  logic [31:0][4:0]      leave_high;
  logic [31:0]           lane_limit;
  logic [31:0]           leave_limit;
  logic [31:0]           done_at;
  logic [31:0][8:0]      leave_carry;
  logic [31:0]           start_name;

  logic [31:0]           lane_end;
  logic [31:0]           lane_stall;
  logic [31:0]           lane_stop;
  logic [31:0][8:0]      lane_carry;
  logic [31:0]           lane_long;
  logic [3:0][7:0][8:0]  group_carry;
  logic [3:0][7:0]       group_ended;
  logic [3:0][7:0]       group_named;
  logic [3:0][7:0]       group_done;
  logic [3:0][7:0]       group_long;
  logic [3:0][7:0][4:0]  group_end_lane;

  logic              start_active;
  logic [31:0]       start;
  logic [3:0][7:0]   entry;
  logic [31:0]       reached;
  logic [31:0]       end_hit;
  logic [8:0]        carry_walk;

  logic [4:0]        end_next;
  logic [4:0]        end_tail;
  logic [7:0]        length_base;
  logic              ended;
  logic [4:0]        end_lane;
  logic [31:0]       length_lanes;

  logic [9:0]        terminator_now;
  logic [4:0]        carry_high;
  logic              carry_limit;
  logic [31:0][7:0]  lane_length;
  logic [7:0]        name_length;
  logic              too_long;
  logic              name_done;
  logic              name_here;
  logic              name_first_here;
  logic [5:0]        tail_end;
  logic              tail_open;
  logic              tail_here;
  logic              question_done_walk;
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

  // W1 lane steps
  // a zero length ends the chain, so a jump always skips at least one lane.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      beat_go[lane] = beat_keep[lane] & (beat_data[8*lane +: 8] != 8'd0);
      for (int next = 0; next < 32; next++) begin
        jump[lane][next] = beat_go[lane] && next >= lane + 2 && beat_data[8*lane +: 8] == 8'(next - lane - 1);
      end
    end
  end

  // W1 group exits for every entry offset
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int offset = 7; offset >= 0; offset--) begin
        group_reach[group][offset] = 8'(1) << offset;
        exits[group][offset]       = jump[8*group + offset] & ~((32'(1) << (8*group + 8)) - 32'd1);
        for (int next = offset + 2; next < 8; next++) begin
          group_reach[group][offset] = group_reach[group][offset] | ({8{jump[8*group + offset][8*group + next]}} & group_reach[group][next]);
          exits[group][offset]       = exits[group][offset] | ({32{jump[8*group + offset][8*group + next]}} & exits[group][next]);
        end
      end
    end
  end

  // W1 group entries from every start lane, later groups first
  always_comb begin
    for (int group = 3; group >= 0; group--) begin
      for (int offset = 0; offset < 8; offset++) begin
        entry_from[8*group + offset]        = '0;
        entry_from[8*group + offset][group] = 8'(1) << offset;
        for (int later = group + 1; later < 4; later++) begin
          entry_from[8*group + offset][later] = exits[group][offset][8*later +: 8];
          for (int next = 8*group + 8; next < 8*later; next++) begin
            entry_from[8*group + offset][later] = entry_from[8*group + offset][later] | ({8{exits[group][offset][next]}} & entry_from[next][later]);
          end
        end
      end
    end
  end

  // the entry lane and the entries into a lane's own group are constants and are
  // left out of the registers, because synthesis keeps a flop that only loads a one
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 8; offset++) begin
        reach_after[group][offset] = group_reach[group][offset] & ~(8'(1) << offset);
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      for (int group = 0; group < 4; group++) begin
        entry_later[lane][group] = (group > lane / 8) ? entry_from[lane][group] : 8'd0;
      end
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
    w1_reach  <= reach_after;
    w1_entry  <= entry_later;
  end

  // W1 name start and length limit of the frame
  assign first_name_start = 9'(beat_dns_offset) + 9'd12;
  assign first_name_limit = 10'(first_name_start) + 10'(MAX_NAME);

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      first_start_name[lane] = (lane >= 12) && beat_dns_offset == 7'(lane - 12);
    end
  end

  // These registers load with no condition on their own clock gate, because
  // the W2 proof turns the group into wires of the TUSER ports and relies on
  // one load edge for all of them.
  assign first_load = beat_valid & beat_start;

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    w1_dns_offset    <= beat_dns_offset;
    w1_ipv6          <= beat_ipv6;
    w1_prefix_crc    <= prefix_crc;
    w1_name_start    <= first_name_start;
    w1_limit_high    <= first_name_limit[9:5];
    w1_limit_low     <= first_name_limit[4:0];
    w1_start_name    <= first_start_name;
    w1_start_near    <= beat_dns_offset < 7'd20;
    w1_length_offset <= 8'(9'd1 - first_name_start);
  end

  // W2 entry state
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      w1_bytes[lane] = w1_data[8*lane +: 8];
    end
  end

  assign beat_base   = {frame_beat, 5'd0};
  assign name_start  = w1_name_start;
  assign phase_in    = frame_first ? PHASE_NAME : phase;
  assign carry_in    = frame_first ? name_start : carry;
  assign reported_in = frame_first ? 1'b0 : reported;
  assign name_long_in = frame_first ? 1'b0 : name_long;
  assign index_in    = frame_first ? frame_index : current_index;
  assign walking     = (phase_in == PHASE_NAME) & ~reported_in & ~frame_over;

  // lane stops and group reach
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      length_zero[lane] = w1_bytes[lane] == 8'd0;
      leaves[lane]      = w1_keep[lane] & ~length_zero[lane] & (w1_target[lane] >= 9'd32);
    end
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 8; offset++) begin
        reach[group][offset] = w1_reach[group][offset] | (8'(1) << offset);
      end
    end
  end

  // lane outcomes, independent of the carry
  // The limit tests take the bits above and below bit 5 apart, because
  // beat_base has none below it. The upper sums wrap like the 10-bit name end
  // positions they replace.
  assign limit_high = w1_limit_high;
  assign limit_low  = w1_limit_low;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_limit[lane]  = (frame_beat > limit_high) | ((frame_beat == limit_high) & (5'(lane) >= limit_low));
      leave_high[lane]  = frame_beat + 5'(w1_target[lane][8:5]);
      leave_limit[lane] = (leave_high[lane] > limit_high) | ((leave_high[lane] == limit_high) & (w1_target[lane][4:0] >= limit_low));
      done_at[lane]     = (lane + 5 <= 32) && w1_keep[(lane + 4) % 32];
      leave_carry[lane] = w1_target[lane] - 9'd32;
    end
  end

  // outcome of a chase that stops at each lane
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_end[lane]   = w1_keep[lane] & length_zero[lane];
      lane_stall[lane] = ~w1_keep[lane];
      lane_stop[lane]  = lane_end[lane] | lane_stall[lane] | leaves[lane];
      if (lane_end[lane]) begin
        lane_carry[lane] = lane_limit[lane] ? 9'h1E0 : 9'(lane) - 9'd27;
        lane_long[lane]  = lane_limit[lane];
      end else if (lane_stall[lane]) begin
        lane_carry[lane] = 9'(lane - 32);
        lane_long[lane]  = lane_limit[lane];
      end else begin
        lane_carry[lane] = leave_carry[lane];
        lane_long[lane]  = leave_limit[lane];
      end
    end
  end

  // group outcomes for every entry offset
  // a chase that passes through a group stops in none of its lanes, so its outcome there is zero.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 8; offset++) begin
        group_carry[group][offset]    = 9'd0;
        group_ended[group][offset]    = 1'b0;
        group_named[group][offset]    = 1'b0;
        group_done[group][offset]     = 1'b0;
        group_long[group][offset]     = 1'b0;
        group_end_lane[group][offset] = 5'd0;
        for (int next = offset; next < 8; next++) begin
          group_carry[group][offset]    = group_carry[group][offset] | ({9{reach[group][offset][next] & lane_stop[8*group + next]}} & lane_carry[8*group + next]);
          group_long[group][offset]     = group_long[group][offset] | (reach[group][offset][next] & lane_stop[8*group + next] & lane_long[8*group + next]);
          group_ended[group][offset]    = group_ended[group][offset] | (reach[group][offset][next] & lane_end[8*group + next]);
          group_named[group][offset]    = group_named[group][offset] | (reach[group][offset][next] & lane_end[8*group + next] & ~lane_limit[8*group + next]);
          group_done[group][offset]     = group_done[group][offset] | (reach[group][offset][next] & lane_end[8*group + next] & ~lane_limit[8*group + next] & done_at[8*group + next]);
          group_end_lane[group][offset] = group_end_lane[group][offset] | ({5{reach[group][offset][next] & lane_end[8*group + next]}} & 5'(8*group + next));
        end
      end
    end
  end

  // start lane
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      start[lane] = walking & (frame_first ? start_name[lane] : carry == 9'(lane));
    end
  end

  assign start_name   = w1_start_name;
  assign start_active = walking & (frame_first ? w1_start_near : (carry < 9'd32));

  // group entries of the chase
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      entry[group] = start[8*group +: 8];
      for (int lane = 0; lane < 8*group; lane++) begin
        entry[group] = entry[group] | ({8{start[lane]}} & w1_entry[lane][group]);
      end
      reached[8*group +: 8] = 8'd0;
      for (int offset = 0; offset < 8; offset++) begin
        reached[8*group +: 8] = reached[8*group +: 8] | ({8{entry[group][offset]}} & reach[group][offset]);
      end
    end
  end

  // chase outcome
  always_comb begin
    carry_walk = {9{~start_active}} & (carry_in - 9'd32);
    ended      = 1'b0;
    name_done  = 1'b0;
    too_long   = walking & ~start_active & carry_limit;
    question_done_walk = 1'b0;
    end_lane   = 5'd0;
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 8; offset++) begin
        carry_walk         = carry_walk | ({9{entry[group][offset]}} & group_carry[group][offset]);
        ended              = ended | (entry[group][offset] & group_ended[group][offset]);
        name_done          = name_done | (entry[group][offset] & group_named[group][offset]);
        too_long           = too_long | (entry[group][offset] & group_long[group][offset]);
        question_done_walk = question_done_walk | (entry[group][offset] & group_done[group][offset]);
        end_lane           = end_lane | ({5{entry[group][offset]}} & group_end_lane[group][offset]);
      end
    end
  end

  // chain end
  assign length_lanes = reached & w1_keep;
  assign end_hit      = reached & lane_end;
  assign end_next     = end_lane + 5'd1;
  assign end_tail     = end_lane + 5'd5;

  // name end, length limit and question tail
  assign terminator_now  = beat_base + 10'(end_lane);
  assign carry_high      = frame_beat + 5'(carry_in[8:5]);
  assign carry_limit     = (carry_high > limit_high) | ((carry_high == limit_high) & (carry_in[4:0] >= limit_low));
  assign name_first_here = name_start[8:5] == frame_beat[3:0] && ~frame_beat[4];
  assign name_here       = walking & (10'(name_start) < beat_base + 10'd32);
  assign tail_open       = (phase_in == PHASE_TAIL) & ~reported_in & ~frame_over;
  assign tail_here       = name_done | tail_open;
  assign length_base     = 8'(beat_base) + w1_length_offset;

  // name length at each end lane, so that a select replaces the adder after the chase
  always_comb begin
    name_length = ended ? 8'd0 : length_base;
    for (int lane = 0; lane < 32; lane++) begin
      lane_length[lane] = length_base + 8'(lane);
      name_length       = name_length | ({8{end_hit[lane]}} & lane_length[lane]);
    end
  end

  always_comb begin
    if (name_done) begin
      tail_end = 6'(end_lane) + 6'd5;
    end else if (tail_open) begin
      tail_end = 6'(carry_in);
    end else begin
      tail_end = 6'd0;
    end
  end

  always_comb begin
    if (name_done) begin
      question_end_now = {frame_beat[3:0] + 4'(|end_hit[31:27]), end_tail};
    end else if (tail_open) begin
      question_end_now = beat_base[8:0] + 9'(carry_in[5:0]);
    end else begin
      question_end_now = beat_base[8:0];
    end
  end

  assign question_done_here = question_done_walk | (tail_open & (6'(carry_in) <= 6'd32) & w1_keep[5'(6'(carry_in) - 6'd1)]);

  always_comb begin
    phase_next = phase_in;
    carry_next = carry_in;
    if (walking) begin
      carry_next = carry_walk;
      if (ended) begin
        phase_next = PHASE_TAIL;
      end
    end else if (tail_open) begin
      carry_next = 9'(carry_in[5:0]) - 9'd32;
    end
    if (question_done_here || too_long) begin
      phase_next = PHASE_DONE;
    end
  end

  // frame record
  // A name that passes the length limit ends the walk, and the verdict waits
  // for the last beat, so that a cut or a frame of more than 16 beats decides.
  always_comb begin
    record_valid  = 1'b0;
    record_status = STATUS_OK;
    if (frame_over) begin
      record_valid  = ~reported_in;
      record_status = STATUS_LENGTH;
    end else if (w1_last && frame_beat == 5'd0) begin
      record_valid  = 1'b1;
      record_status = STATUS_LENGTH;
    end else if (w1_last && !reported_in) begin
      record_valid  = 1'b1;
      if (name_long_in || too_long) begin
        record_status = STATUS_TOO_LONG;
      end else begin
        record_status = (phase_next == PHASE_DONE) ? STATUS_OK : STATUS_MALFORMED;
      end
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
      name_long     <= 1'b0;
      current_index <= '0;
      terminator    <= 9'd0;
    end else if (frame_valid) begin
      phase         <= phase_next;
      carry         <= carry_next;
      reported      <= reported_in | record_valid;
      name_long     <= name_long_in | too_long;
      current_index <= index_in;
      if (ended) begin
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
      walk_name_end           <= frame_valid & name_done;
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
    walk_name_length   <= name_length;
    walk_sum_low       <= sum_low;
    walk_sum_high      <= sum_high;
    walk_tail_start    <= ended ? {frame_beat[3:0] + 4'(end_hit[31]), end_next} : (terminator + 9'd1);
    walk_question_end  <= question_end_now;
    walk_cut_index     <= current_index;
    walk_record_index  <= index_in;
    walk_record_status <= record_status;
  end

endmodule
