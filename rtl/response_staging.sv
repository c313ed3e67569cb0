module response_staging #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [7:0]        buffer_landed,

  input  logic              head_valid,
  input  logic [IW-1:0]     head_index,
  input  logic              head_taken,
  input  logic [7:0]        head_buf_start,
  input  logic              head_frame_done,
  input  logic [4:0]        head_beat_count,
  input  logic              next_valid,
  input  logic [IW-1:0]     next_index,
  input  logic [7:0]        next_buf_start,
  input  logic              stage_next,

  input  logic              owner_active,
  input  logic [IW-1:0]     owner_index,
  input  logic [2:0]        consume,
  input  logic              owner_release,
  input  logic              drop_release,

  input  logic              stream_restart,
  input  logic [1:0]        stream_first,
  input  logic              stream_active,
  input  logic              stream_limit_valid,
  input  logic [4:0]        stream_limit,
  input  logic              stream_pop,

  output logic              qbuf_read_enable,
  output logic [6:0]        qbuf_read_addr,
  input  logic [255:0]      qbuf_read_data,

  output logic [2:0][255:0] slot_data,
  output logic [2:0]        slot_head,
  output logic [2:1]        slot_head_pending,
  output logic              slot_head_arrival,
  output logic [2:0]        slot_owned,
  output logic [255:0]      stream_data,
  output logic              stream_valid,
  output logic [4:0]        stream_next
);

  function automatic logic landed(input logic [7:0] count, input logic [7:0] position);
    logic [7:0] distance;
    distance = count - position;
    return (distance != 8'd0) && (distance <= 8'd128);
  endfunction

  logic [2:0]          slot_valid;
  logic [2:0][IW-1:0]  slot_owner;

  logic                pending_valid;
  logic                pending_stream;
  logic [1:0]          pending_slot;
  logic [IW-1:0]       pending_owner;

  logic [1:0]          stream_count;
  logic [255:0]        stream_first_entry;
  logic [255:0]        stream_second_entry;

  // slot views
  logic [2:0] slot_pending;
  logic [2:0] slot_legit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_pending[k] = pending_valid && !pending_stream && (pending_slot == k[1:0]);
      slot_head[k] = slot_valid[k] && !head_taken && (slot_owner[k] == head_index);
      slot_owned[k] = slot_valid[k] && owner_active && (slot_owner[k] == owner_index);
      slot_legit[k] = slot_head[k] || slot_owned[k] || (slot_valid[k] && head_taken && (slot_owner[k] == next_index));
    end
  end

  assign slot_head_pending[1] = slot_pending[1] && !head_taken && (pending_owner == head_index);
  assign slot_head_pending[2] = slot_pending[2] && !head_taken && (pending_owner == head_index);

  // stream fetch for the frame being sent
  logic       stream_inflight;
  logic       stream_room;
  logic       stream_request;
  logic [7:0] stream_position;

  assign stream_inflight = pending_valid && pending_stream;
  assign stream_room = ({1'b0, stream_count} + {2'd0, stream_inflight} - {2'd0, stream_pop}) <= 3'd1;
  assign stream_position = head_buf_start + {3'd0, stream_next};
  assign stream_request = stream_active && stream_room
                        && (!stream_limit_valid || (stream_next < stream_limit))
                        && landed(buffer_landed, stream_position);

  // staging fetch for the next frame to send
  logic          target_valid;
  logic [IW-1:0] target_index;
  logic [7:0]    target_start;
  logic          target_limited;
  logic [2:0]    slot_request;
  logic          stage_request;
  logic [1:0]    stage_slot;

  assign target_valid = stage_next ? next_valid : head_valid;
  assign target_index = stage_next ? next_index : head_index;
  assign target_start = stage_next ? next_buf_start : head_buf_start;
  assign target_limited = !stage_next && head_frame_done;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_request[k] = target_valid
                      && !(slot_valid[k] && (slot_owner[k] == target_index))
                      && !(slot_legit[k] && !consume[k])
                      && !slot_pending[k]
                      && landed(buffer_landed, target_start + 8'(k))
                      && !(target_limited && (5'(k) >= head_beat_count));
    end
    stage_request = |slot_request;
    if (slot_request[0]) begin
      stage_slot = 2'd0;
    end else if (slot_request[1]) begin
      stage_slot = 2'd1;
    end else begin
      stage_slot = 2'd2;
    end
  end

  // read port
  assign qbuf_read_enable = stream_request || stage_request;
  assign qbuf_read_addr = stream_request ? stream_position[6:0] : 7'(target_start + {6'd0, stage_slot});

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= qbuf_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    pending_stream <= stream_request;
    pending_slot <= stage_slot;
    pending_owner <= target_index;
  end

  always_ff @(posedge clk) begin
    if (rst || stream_restart) begin
      stream_next <= {3'd0, stream_first};
    end else if (stream_request) begin
      stream_next <= stream_next + 5'd1;
    end
  end

  // slot arrivals, consumption and release
  logic       arrival_accepted;
  logic       arrival_released;
  logic [2:0] slot_write;
  logic [2:0] slot_clear;

  assign arrival_accepted = (!head_taken && (pending_owner == head_index))
                          || (head_taken && (pending_owner == next_index))
                          || (owner_active && (pending_owner == owner_index));
  assign arrival_released = (owner_release && (pending_owner == owner_index))
                          || (drop_release && (pending_owner == head_index));

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_write[k] = slot_pending[k] && arrival_accepted;
      slot_clear[k] = consume[k]
                    || (owner_release && (slot_owner[k] == owner_index))
                    || (drop_release && (slot_owner[k] == head_index));
    end
  end

  assign slot_head_arrival = slot_write[1] && !arrival_released && !head_taken && (pending_owner == head_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (slot_write[k]) begin
          slot_valid[k] <= !arrival_released;
        end else if (slot_clear[k]) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (slot_write[k]) begin
        slot_owner[k] <= pending_owner;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic         slot_clk;
    logic [255:0] slot_store;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_store <= qbuf_read_data;
    end

    assign slot_data[k] = slot_store;
  end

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
