module response_staging #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [7:0]             buffer_landed,

  input  logic [2:0]             view_valid,
  input  logic [2:0][7:0]        view_start,
  input  logic [2:0][4:0]        view_beats,
  input  logic [2:0][IW:0]       view_index,
  input  logic                   head_bank,
  input  logic                   head_taken,
  input  logic                   take,
  input  logic                   drop,

  input  logic                   owner_active,
  input  logic [IW:0]            owner_index,
  input  logic                   owner_bank,
  input  logic [2:1]             consume,
  input  logic                   owner_release,

  input  logic                   stream_restart,
  input  logic [1:0]             stream_first,
  input  logic                   stream_active,
  input  logic                   stream_limit_valid,
  input  logic [4:0]             stream_limit,
  input  logic                   stream_pop,

  input  logic [IW:0]            pointer_index,
  input  logic                   pointer_bank,

  output logic                   qbuf_read_enable,
  output logic [6:0]             qbuf_read_addr,
  input  logic [255:0]           qbuf_read_data,

  output logic [1:0][1:0][255:0] slot_data,
  output logic [255:0]           slot2_data,
  output logic                   head_first,
  output logic                   head_second,
  output logic                   head_third,
  output logic                   owner_second,
  output logic                   owner_third,
  output logic                   pointer_first,
  output logic                   pointer_second,
  output logic                   pointer_arrival,
  output logic [255:0]           stream_data,
  output logic                   stream_valid,
  output logic [4:0]             stream_next
);

  typedef struct packed {
    logic          valid;
    logic          stream;
    logic [1:0]    slot;
    logic          bank;
    logic [IW:0]   owner;
    logic [6:0]    addr;
  } read_t;

  // slots 0 and 1 of each bank, indexed [bank][slot], and the single slot 2
  logic [1:0][1:0]         slot_valid;
  logic [1:0][1:0][IW:0]   slot_owner;
  logic                    slot2_valid;
  logic [IW:0]             slot2_owner;

  logic          pending_valid;
  logic          pending_stream;
  logic [1:0]    pending_slot;
  logic          pending_bank;
  logic [IW:0]   pending_owner;

  logic [1:0]    stream_count;
  logic [255:0]  stream_first_entry;
  logic [255:0]  stream_second_entry;

  // read in flight, by the slot it fills
  logic [1:0][1:0] pending_into;
  logic            pending_third;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 2; k++) begin
        pending_into[b][k] = pending_valid && !pending_stream && (pending_slot == 2'(k)) && (pending_bank == b[0]);
      end
    end
    pending_third = pending_valid && !pending_stream && (pending_slot == 2'd2);
  end

  // free slots from registered state; a beat step frees its slot in the same cycle
  logic [1:0] free_first;
  logic [1:0] free_second;
  logic       free_third;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free_first[b] = !slot_valid[b][0] && !pending_into[b][0];
      free_second[b] = (!slot_valid[b][1] && !pending_into[b][1]) || (consume[1] && (owner_bank == b[0]));
    end
    free_third = (!slot2_valid && !pending_third) || consume[2];
  end

  // buffer distance of each view: beat j has landed when the distance lies in j+1 to j+128
  logic [2:0][7:0] distance;
  logic [2:0][2:0] landed;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      distance[k] = buffer_landed - view_start[k];
      for (int j = 0; j < 3; j++) begin
        landed[k][j] = (distance[k] > 8'(j)) && (distance[k] <= 8'(128 + j));
      end
    end
  end

  // stream fetch for the frame being sent
  logic       stream_inflight;
  logic       stream_room;
  logic       stream_request;
  logic [7:0] stream_distance;
  logic [7:0] stream_position;

  assign stream_inflight = pending_valid && pending_stream;
  assign stream_room = ({1'b0, stream_count} + {2'd0, stream_inflight} - {2'd0, stream_pop}) <= 3'd1;
  assign stream_position = view_start[0] + {3'd0, stream_next};
  assign stream_distance = distance[0] - {3'd0, stream_next};
  assign stream_request = stream_active && stream_room
                        && (!stream_limit_valid || (stream_next < stream_limit))
                        && (stream_distance != 8'd0) && (stream_distance <= 8'd128);

  // Two complete read decisions from registered state, one with the head still to be taken
  // (targets head and head + 1) and one with the head taken or being taken (head + 1 and
  // head + 2). The take of this cycle only picks between them, because it arrives late.
  read_t [1:0] decision;

  for (genvar t = 0; t < 2; t++) begin : g_decision
    logic       older_bank;
    logic [1:0] free_older_first;
    logic [5:0]         request;
    logic [5:0][7:0]    position;
    logic [5:0][1:0]    slot;
    logic [5:0]         bank;
    logic [5:0][IW:0]   owner;

    always_comb begin
      older_bank = head_bank ^ t[0];

      // the head's slot 0 is free from the cycle in which the head is taken
      free_older_first = free_first;
      if (t == 1 && !head_taken) begin
        free_older_first[head_bank] = 1'b1;
      end

      // beats 0, 1 and 2 of the older target, then beats 0, 1 and 2 of the younger
      request[0] = view_valid[t] && free_older_first[older_bank] && landed[t][0];
      request[1] = view_valid[t] && (view_beats[t] > 5'd1) && free_second[older_bank] && landed[t][1];
      request[2] = view_valid[t] && (view_beats[t] > 5'd2) && free_third && landed[t][2];
      request[3] = view_valid[t + 1] && free_older_first[!older_bank] && landed[t + 1][0];
      request[4] = view_valid[t + 1] && (view_beats[t + 1] > 5'd1) && free_second[!older_bank] && landed[t + 1][1];
      request[5] = view_valid[t + 1] && (view_beats[t + 1] > 5'd2) && free_third && landed[t + 1][2];

      position[0] = view_start[t];
      position[1] = view_start[t] + 8'd1;
      position[2] = view_start[t] + 8'd2;
      position[3] = view_start[t + 1];
      position[4] = view_start[t + 1] + 8'd1;
      position[5] = view_start[t + 1] + 8'd2;
      slot = {2'd2, 2'd1, 2'd0, 2'd2, 2'd1, 2'd0};
      bank = {older_bank, !older_bank, !older_bank, older_bank, older_bank, older_bank};
      owner = {view_index[t + 1], view_index[t + 1], view_index[t + 1], view_index[t], view_index[t], view_index[t]};

      decision[t] = '0;
      for (int r = 5; r >= 0; r--) begin
        if (request[r]) begin
          decision[t].valid = 1'b1;
          decision[t].slot = slot[r];
          decision[t].bank = bank[r];
          decision[t].owner = owner[r];
          decision[t].addr = position[r][6:0];
        end
      end
    end
  end

  // read port
  read_t taken_read;
  read_t chosen;

  always_comb begin
    taken_read = decision[1];
    if (stream_request) begin
      taken_read.valid = 1'b1;
      taken_read.stream = 1'b1;
      taken_read.addr = stream_position[6:0];
    end
    chosen = (head_taken || take) ? taken_read : decision[0];
  end

  assign qbuf_read_enable = chosen.valid;
  assign qbuf_read_addr = chosen.addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_bank <= 1'b0;
    end else begin
      pending_valid <= chosen.valid;
      pending_bank <= chosen.bank;
    end
  end

  always_ff @(posedge clk) begin
    pending_stream <= chosen.stream;
    pending_slot <= chosen.slot;
    pending_owner <= chosen.owner;
  end

  always_ff @(posedge clk) begin
    if (rst || stream_restart) begin
      stream_next <= {3'd0, stream_first};
    end else if (stream_request) begin
      stream_next <= stream_next + 5'd1;
    end
  end

  // slot arrivals and release
  logic            arrival_released;
  logic [1:0][1:0] slot_write;
  logic [1:0][1:0] slot_clear;
  logic            slot2_write;
  logic            slot2_clear;

  assign arrival_released = (drop && (pending_owner == view_index[0]))
                          || (owner_release && (pending_owner == owner_index));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_write[b] = pending_into[b];
      slot_clear[b][0] = take && (head_bank == b[0]);
      slot_clear[b][1] = (consume[1] && (owner_bank == b[0]))
                       || (owner_release && (owner_bank == b[0]) && (slot_owner[b][1] == owner_index))
                       || (drop && (head_bank == b[0]) && (slot_owner[b][1] == view_index[0]));
    end
    slot2_write = pending_third;
    slot2_clear = consume[2]
                || (owner_release && (slot2_owner == owner_index))
                || (drop && (slot2_owner == view_index[0]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot2_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 2; k++) begin
          if (slot_write[b][k]) begin
            slot_valid[b][k] <= !arrival_released;
          end else if (slot_clear[b][k]) begin
            slot_valid[b][k] <= 1'b0;
          end
        end
      end
      if (slot2_write) begin
        slot2_valid <= !arrival_released;
      end else if (slot2_clear) begin
        slot2_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 2; k++) begin
        if (slot_write[b][k]) begin
          slot_owner[b][k] <= pending_owner;
        end
      end
    end
    if (slot2_write) begin
      slot2_owner <= pending_owner;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic         slot_clk;
      logic [255:0] slot_store;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[b][k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_store <= qbuf_read_data;
      end

      assign slot_data[b][k] = slot_store;
    end
  end

  logic slot2_clk;

  clock_gate u_gate_slot2 (
    .clk         (clk),
    .enable      (slot2_write),
    .test_enable (scan_en),
    .gated_clk   (slot2_clk)
  );

  always_ff @(posedge slot2_clk) begin
    slot2_data <= qbuf_read_data;
  end

  // staged beats of the head and of the precompute pointer
  assign head_first = slot_valid[head_bank][0] && (slot_owner[head_bank][0] == view_index[0]);
  assign head_second = (slot_valid[head_bank][1] && (slot_owner[head_bank][1] == view_index[0]))
                     || (pending_into[head_bank][1] && (pending_owner == view_index[0]));
  assign head_third = (slot2_valid && (slot2_owner == view_index[0]))
                    || (pending_third && (pending_owner == view_index[0]));
  assign owner_second = slot_valid[owner_bank][1] && (slot_owner[owner_bank][1] == owner_index);
  assign owner_third = slot2_valid && (slot2_owner == owner_index);
  assign pointer_first = slot_valid[pointer_bank][0] && (slot_owner[pointer_bank][0] == pointer_index);
  assign pointer_second = slot_valid[pointer_bank][1] && (slot_owner[pointer_bank][1] == pointer_index);
  assign pointer_arrival = pending_into[pointer_bank][1] && (pending_owner == pointer_index) && !arrival_released;

  // a staged beat belongs to the head, the two descriptors behind it or the frame being sent,
  // in the bank that the head's bank and its distance give
  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    for (genvar k = 0; k < 2; k++) begin : g_slot_check
      slot_belongs: assert property (@(posedge clk) disable iff (rst)
        slot_valid[b][k] |-> ((slot_owner[b][k] == view_index[0]) && (b[0] == head_bank))
                          || ((slot_owner[b][k] == view_index[1]) && (b[0] != head_bank))
                          || ((slot_owner[b][k] == view_index[2]) && (b[0] == head_bank))
                          || (owner_active && (slot_owner[b][k] == owner_index) && (b[0] == owner_bank)));
    end
  end

  slot2_belongs: assert property (@(posedge clk) disable iff (rst)
    slot2_valid |-> (slot2_owner == view_index[0]) || (slot2_owner == view_index[1]) || (slot2_owner == view_index[2])
                 || (owner_active && (slot2_owner == owner_index)));

  // a read in flight to a slot belongs to a view or to the frame being sent
  read_belongs: assert property (@(posedge clk) disable iff (rst)
    (pending_valid && !pending_stream) |-> (pending_owner == view_index[0]) || (pending_owner == view_index[1])
                                        || (pending_owner == view_index[2]) || (owner_active && (pending_owner == owner_index)));

  // stream fifo, two entries
  logic stream_push;
  logic first_load;
  logic second_load;
  logic first_clk;
  logic second_clk;

  assign stream_push = pending_valid && pending_stream;
  assign first_load = (stream_pop && (stream_count == 2'd2))
                    || (stream_push && ((stream_count == 2'd0) || ((stream_count == 2'd1) && stream_pop)));
  assign second_load = stream_push && (((stream_count == 2'd1) && !stream_pop) || ((stream_count == 2'd2) && stream_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_count <= 2'd0;
    end else begin
      stream_count <= stream_count + {1'b0, stream_push} - {1'b0, stream_pop};
    end
  end

  clock_gate u_gate_stream_first (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_gate_stream_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    stream_first_entry <= (stream_pop && (stream_count == 2'd2)) ? stream_second_entry : qbuf_read_data;
  end

  always_ff @(posedge second_clk) begin
    stream_second_entry <= qbuf_read_data;
  end

  assign stream_data = stream_first_entry;
  assign stream_valid = stream_count != 2'd0;

endmodule
