module register_block (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          cfg_reset,
  input  logic          init_active,

  input  logic          request_level,
  input  logic          request_write,
  input  logic [15:0]   request_address,
  input  logic [31:0]   request_write_data,
  output logic          acknowledge_level,
  output logic [31:0]   response_data,

  output logic          table_request,
  output logic          table_write,
  output logic          table_policy,
  output logic [11:0]   table_address,
  output logic [31:0]   table_write_data,
  input  logic          table_done,
  input  logic [31:0]   table_read_data,

  input  logic          verdict_valid,
  input  logic [1:0]    verdict_action,
  input  logic          verdict_over_limit,
  input  logic [2:0]    verdict_status,
  input  logic          event_start_of_frame,
  input  logic [10:0]   ms_count,

  output logic [2:0]    default_class,
  output logic [103:0]  rate_classes,

  input  logic [2:0]    sinkhole_select,
  output logic [31:0]   sinkhole_ipv4,
  output logic [127:0]  sinkhole_ipv6,
  output logic [31:0]   answer_ttl
);

  localparam logic [31:0] DEVICE_ID = 32'h52524C01;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;
  logic          request_sync;
  logic          discard;
  logic          write_q;
  logic [15:0]   address_q;
  logic [31:0]   write_data_q;

  logic          select_bucket;
  logic          select_policy;
  logic          register_write;
  logic          abandon;
  logic [31:0]   read_value;
  logic [31:0]   answer_ttl_value;
  logic [2:0]    config_class;
  logic          clear_received;
  logic          clear_forwarded;
  logic          clear_answered;
  logic          clear_truncated;
  logic          clear_dropped;
  logic          clear_over_limit;
  logic [3:0]    status_set;

  logic [3:0]    status;
  logic [31:0]   received_count;
  logic [31:0]   forwarded_count;
  logic [31:0]   answered_count;
  logic [31:0]   truncated_count;
  logic [31:0]   dropped_count;
  logic [31:0]   over_limit_count;
  logic [12:0]   rate_class [8];
  logic [31:0]   ipv4_entry [8];
  logic [127:0]  ipv6_entry [8];
  logic [95:0]   ipv6_shadow;
  logic          shadow_load;
  logic          shadow_clock;
  logic [1:0]    shadow_word;
  logic [7:0]    entry_load;
  logic [7:0]    entry_clock;

  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // access sequence
  assign select_bucket = address_q[15:12] == 4'h1;
  assign select_policy = address_q[15:10] == 6'b001000;
  assign abandon = discard || cfg_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      acknowledge_level <= 1'b0;
      discard <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          discard <= 1'b0;
          if (request_sync && !cfg_reset && !init_active) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (select_bucket || select_policy) begin
            access_state <= ACCESS_TABLE;
            discard <= cfg_reset;
          end else begin
            access_state <= ACCESS_ACK;
            acknowledge_level <= 1'b1;
          end
        end
        // A table access can wait longer than a cfg_clk reset lasts, so its
        // acknowledge is withheld if that reset came meanwhile.
        ACCESS_TABLE: begin
          if (cfg_reset) begin
            discard <= 1'b1;
          end
          if (table_done) begin
            if (abandon) begin
              access_state <= ACCESS_IDLE;
            end else begin
              access_state <= ACCESS_ACK;
              acknowledge_level <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            access_state <= ACCESS_IDLE;
            acknowledge_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields cross held stable and are captured once the request level has crossed
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && request_sync) begin
      write_q <= request_write;
      address_q <= request_address;
      write_data_q <= request_write_data;
    end
  end

  // table access path
  always_ff @(posedge clk) begin
    if (rst) begin
      table_request <= 1'b0;
    end else begin
      table_request <= access_state == ACCESS_DECODE && (select_bucket || select_policy);
    end
  end

  assign table_write = write_q;
  assign table_policy = select_policy;
  assign table_address = address_q[11:0];
  assign table_write_data = write_data_q;

  // read data
  always_comb begin
    read_value = 32'h0;
    if (address_q[15:7] == 9'h0) begin
      case (address_q[6:0]) inside
        7'h00: read_value = DEVICE_ID;
        7'h01: read_value = {29'h0, default_class};
        7'h02: read_value = {28'h0, status};
        7'h03: read_value = {21'h0, ms_count};
        7'h04: read_value = answer_ttl_value;
        7'h08: read_value = received_count;
        7'h09: read_value = forwarded_count;
        7'h0A: read_value = answered_count;
        7'h0B: read_value = truncated_count;
        7'h0C: read_value = dropped_count;
        7'h0D: read_value = over_limit_count;
        [7'h10:7'h17]: read_value = {18'h0, rate_class[address_q[2:0]][12:7], rate_class[address_q[2:0]][6:3], 1'b0, rate_class[address_q[2:0]][2:0]};
        [7'h20:7'h27]: read_value = ipv4_entry[address_q[2:0]];
        [7'h40:7'h5F]: read_value = ipv6_entry[address_q[4:2]][{~address_q[1:0], 5'd0} +: 32];
        default: read_value = 32'h0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_DECODE) begin
      response_data <= read_value;
    end else if (access_state == ACCESS_TABLE && table_done) begin
      response_data <= table_read_data;
    end
  end

  // register writes
  assign register_write = access_state == ACCESS_DECODE && write_q && address_q[15:7] == 9'h0;
  assign clear_received = register_write && address_q[6:0] == 7'h08;
  assign clear_forwarded = register_write && address_q[6:0] == 7'h09;
  assign clear_answered = register_write && address_q[6:0] == 7'h0A;
  assign clear_truncated = register_write && address_q[6:0] == 7'h0B;
  assign clear_dropped = register_write && address_q[6:0] == 7'h0C;
  assign clear_over_limit = register_write && address_q[6:0] == 7'h0D;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_class <= 3'd0;
      answer_ttl_value <= 32'h0000003C;
    end else if (register_write) begin
      if (address_q[6:0] == 7'h01) begin
        config_class <= write_data_q[2:0];
      end
      if (address_q[6:0] == 7'h04) begin
        answer_ttl_value <= write_data_q;
      end
    end
  end

  assign default_class = config_class;
  assign answer_ttl = answer_ttl_value;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        rate_class[c] <= 13'h0;
      end else if (register_write && address_q[6:0] == 7'h10 + 7'(c)) begin
        rate_class[c] <= {write_data_q[13:8], write_data_q[7:4], write_data_q[2:0]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      rate_classes[13*c +: 13] = rate_class[c];
    end
  end

  // status, set wins over a clear in the same cycle
  assign status_set[0] = verdict_valid && verdict_status == 3'd1;
  assign status_set[1] = verdict_valid && verdict_status == 3'd2;
  assign status_set[2] = verdict_valid && verdict_status == 3'd3;
  assign status_set[3] = event_start_of_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 4'h0;
    end else if (register_write && address_q[6:0] == 7'h02) begin
      status <= (status & ~write_data_q[3:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // counters, a clear and an event in the same cycle leave 1
  always_ff @(posedge clk) begin
    if (rst) begin
      received_count <= 32'h0;
      forwarded_count <= 32'h0;
      answered_count <= 32'h0;
      truncated_count <= 32'h0;
      dropped_count <= 32'h0;
      over_limit_count <= 32'h0;
    end else begin
      received_count <= (clear_received ? 32'h0 : received_count) + {31'h0, verdict_valid};
      forwarded_count <= (clear_forwarded ? 32'h0 : forwarded_count) + {31'h0, verdict_valid && verdict_action == 2'd0};
      dropped_count <= (clear_dropped ? 32'h0 : dropped_count) + {31'h0, verdict_valid && verdict_action == 2'd1};
      truncated_count <= (clear_truncated ? 32'h0 : truncated_count) + {31'h0, verdict_valid && verdict_action == 2'd2};
      answered_count <= (clear_answered ? 32'h0 : answered_count) + {31'h0, verdict_valid && verdict_action == 2'd3};
      over_limit_count <= (clear_over_limit ? 32'h0 : over_limit_count) + {31'h0, verdict_valid && verdict_over_limit};
    end
  end

  // sinkhole entries
  assign shadow_load = register_write && address_q[6:5] == 2'b10 && address_q[1:0] != 2'd3;
  assign shadow_word = 2'd2 - address_q[1:0];

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (rst || shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (rst) begin
      ipv6_shadow <= 96'h0;
    end else begin
      case (shadow_word)
        2'd0: ipv6_shadow[31:0] <= write_data_q;
        2'd1: ipv6_shadow[63:32] <= write_data_q;
        2'd2: ipv6_shadow[95:64] <= write_data_q;
      endcase
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         ipv4_load;
    logic         ipv6_load;
    logic [31:0]  ipv4_value;
    logic [127:0] ipv6_value;

    assign ipv4_load = register_write && address_q[6:0] == 7'h20 + 7'(i);
    assign ipv6_load = register_write && address_q[6:0] == 7'h43 + 7'(4*i);
    assign entry_load[i] = ipv4_load || ipv6_load;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst || entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      if (rst) begin
        ipv4_value <= 32'h0;
        ipv6_value <= 128'h0;
      end else if (ipv4_load) begin
        ipv4_value <= write_data_q;
      end else begin
        ipv6_value <= {ipv6_shadow, write_data_q};
      end
    end

    assign ipv4_entry[i] = ipv4_value;
    assign ipv6_entry[i] = ipv6_value;
  end

  assign sinkhole_ipv4 = ipv4_entry[sinkhole_select];
  assign sinkhole_ipv6 = ipv6_entry[sinkhole_select];

endmodule
