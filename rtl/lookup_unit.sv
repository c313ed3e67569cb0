module lookup_unit #(
  parameter int QUERIES_IN_FLIGHT = 24,
  localparam int IW = $clog2(QUERIES_IN_FLIGHT)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          tick_1ms,

  input  logic          request_valid,
  input  logic [IW-1:0] request_index,
  input  logic [2:0]    request_status,
  input  logic [11:0]   request_bucket,
  input  logic [4:0]    request_tag,
  input  logic [39:0]   request_fingerprint,
  output logic          ingress_hold,

  output logic          verdict_valid,
  output logic [IW-1:0] verdict_index,
  output logic [1:0]    verdict_action,
  output logic [2:0]    verdict_sinkhole,
  output logic          verdict_over_limit,
  output logic [2:0]    verdict_status,
  output logic          lookahead_valid,
  output logic [IW-1:0] lookahead_index,
  output logic [2:0]    lookahead_sinkhole,

  input  logic [2:0]    default_class,
  input  logic [103:0]  rate_classes,
  input  logic          table_request,
  input  logic          table_write,
  input  logic          table_policy,
  input  logic [11:0]   table_address,
  input  logic [31:0]   table_write_data,
  output logic          table_done,
  output logic [31:0]   table_read_data,
  output logic          init_active,
  output logic [10:0]   ms_count,

  output logic [7:0]    bank_ce,
  output logic [7:0]    bank_we,
  output logic [7:0]    bank_addr,
  output logic [63:0]   bank_wdata,
  input  logic [511:0]  bank_rdata,
  output logic [1:0]    policy_ce,
  output logic [1:0]    policy_we,
  output logic [15:0]   policy_addr,
  output logic [63:0]   policy_wdata,
  input  logic [127:0]  policy_rdata
);

  localparam logic [1:0] ACTION_RATE_LIMIT = 2'd0;
  localparam logic [1:0] ACTION_ALLOW = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;
  localparam logic [1:0] ACTION_SINKHOLE = 2'd3;

  localparam logic [1:0] VERDICT_FORWARD = 2'd0;
  localparam logic [1:0] VERDICT_DROP = 2'd1;
  localparam logic [1:0] VERDICT_TRUNCATE = 2'd2;
  localparam logic [1:0] VERDICT_ANSWER = 2'd3;

  function automatic logic [16:0] majority(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // parallel-prefix adder, because the refill sums sit on the bucket loop
  function automatic logic [16:0] prefix_add(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] carry_generate;
    logic [16:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      carry_generate = carry_generate | (carry_propagate & (carry_generate << distance));
      carry_propagate = carry_propagate & (carry_propagate << distance);
    end
    return a ^ b ^ {carry_generate[15:0], 1'b0};
  endfunction

  typedef struct packed {
    logic [IW-1:0] index;
    logic [2:0]    status;
    logic [11:0]   bucket;
    logic [4:0]    tag;
    logic [39:0]   fingerprint;
  } request_t;

  // slot phase 0 issues reads and computes L2, phase 1 computes L1 and writes back
  logic          slot_phase;
  logic [7:0]    init_count;
  logic          tick_seen;
  logic [2:0]    sweep_pending;
  logic [10:0]   sweep_pointer;
  logic [3:0]    hold_count;
  logic          table_pending;
  logic          slip;

  request_t      queue_entry [4];
  logic [1:0]    queue_read;
  logic [1:0]    queue_write;
  logic [2:0]    queue_level;
  request_t      incoming;
  request_t      head;
  logic          head_valid;
  logic          head_ok;
  logic          head_taken;
  logic          queue_push;
  logic          queue_pop;

  logic          issue_cycle;
  logic          queue_ready;
  request_t      stored;
  logic          stored_query;
  logic          incoming_query;
  logic          other_read;
  logic          other_table;
  logic [10:0]   other_bucket;
  logic [7:0]    early_bank_ce;
  logic [7:0]    early_bank_addr;
  logic [1:0]    early_policy_ce;
  logic [7:0]    early_policy_addr [2];
  logic          issue_sweep;
  logic          issue_table;
  logic          issue_query;
  logic [11:0]   issue_bucket;
  logic [7:0]    issue_policy_addr [2];
  logic          drain_error;

  logic          read_query;
  logic          read_table;
  logic          read_sweep;
  logic [IW-1:0] read_index;
  logic [11:0]   read_bucket;
  logic [4:0]    read_tag;
  logic [39:0]   read_fingerprint;
  logic [7:0]    read_policy_addr [2];

  logic [63:0]   bank_word;
  logic [63:0]   policy_entry [2];
  logic [1:0]    policy_hit;
  logic [1:0]    match_action;
  logic [2:0]    match_class;
  logic [2:0]    match_sinkhole;

  logic          l1_query;
  logic          l1_table;
  logic          l1_sweep;
  logic [IW-1:0] l1_index;
  logic [11:0]   l1_bucket;
  logic [4:0]    l1_tag;
  logic [1:0]    l1_action;
  logic [7:0]    l1_class_select;
  logic [2:0]    l1_sinkhole;
  logic [63:0]   l1_word_next;
  logic [63:0]   l1_word;
  logic [31:0]   l1_half;

  logic [63:0]   word;
  logic [31:0]   bucket;
  logic [12:0]   rate;
  logic [2:0]    mantissa;
  logic [3:0]    shift;
  logic [13:0]   burst_cap;
  logic          burst_nonzero;
  logic [13:0]   burst_debited;
  logic [13:0]   tokens;
  logic          start_full;
  logic [10:0]   elapsed;
  logic [13:0]   elapsed_shifted;
  logic [10:0]   overflow_mask [3];
  logic [13:0]   partial [3];
  logic [2:0]    partial_overflow;
  logic [16:0]   addend [4];
  logic [16:0]   first_sum;
  logic [16:0]   first_carry;
  logic [16:0]   save_sum;
  logic [16:0]   save_carry;
  logic [16:0]   margin_sum;
  logic [16:0]   margin_carry;
  logic [16:0]   debit_sum;
  logic [16:0]   debit_carry;
  // only the carry of the margin and the low bits of the sum and debit are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]   refill_sum;
  logic [16:0]   refill_margin;
  logic [16:0]   refill_debit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          refill_full;
  logic          refill_whole;
  logic          within_limit;
  logic [13:0]   tokens_new;
  logic [31:0]   bucket_new;
  logic          rate_limited;
  logic          over_limit;
  logic [1:0]    query_verdict;
  logic [31:0]   half_word [2];
  logic [10:0]   idle_time [2];
  logic [1:0]    aged_set;
  logic          table_half;
  logic [63:0]   word_new;
  logic          bucket_write;

  logic          l2_bucket_write;
  logic [1:0]    l2_policy_write;
  logic [10:0]   l2_address;
  logic [63:0]   l2_word;

  // slot phase and init sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= 1'b0;
      init_active <= 1'b1;
      init_count <= 8'd0;
    end else begin
      slot_phase <= !slot_phase;
      if (init_active) begin
        init_count <= init_count + 8'd1;
        if (init_count == 8'd255) begin
          init_active <= 1'b0;
        end
      end
    end
  end

  // millisecond counter
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_seen <= 1'b0;
      ms_count <= 11'd0;
    end else begin
      tick_seen <= tick_1ms && !init_active;
      ms_count <= ms_count + {10'd0, tick_seen};
    end
  end

  // sweep visits, table accesses and ingress hold
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 3'd0;
      sweep_pointer <= 11'd0;
      table_pending <= 1'b0;
      hold_count <= 4'd0;
    end else begin
      sweep_pending <= sweep_pending + (tick_seen ? 3'd2 : 3'd0) - {2'd0, issue_sweep};
      if (issue_sweep) begin
        sweep_pointer <= sweep_pointer + 11'd1;
      end
      if (table_request) begin
        table_pending <= 1'b1;
      end else if (issue_table) begin
        table_pending <= 1'b0;
      end
      hold_count <= hold_count - {3'd0, hold_count != 4'd0} + (tick_seen ? 4'd4 : 4'd0) + (table_request ? 4'd2 : 4'd0);
    end
  end

  assign ingress_hold = init_active || hold_count != 4'd0 || queue_level >= 3'd2;

  // request queue
  assign incoming = '{
    index:       request_index,
    status:      request_status,
    bucket:      request_bucket,
    tag:         request_tag,
    fingerprint: request_fingerprint
  };

  assign queue_ready = queue_level != 3'd0;
  assign stored = queue_entry[queue_read];
  assign head_valid = queue_ready || request_valid;
  assign head = queue_ready ? stored : incoming;
  assign head_ok = head.status == 3'd0;

  // Queries take a slot first. A sweep visit or table access waits for the
  // free slot that its own ingress hold makes, so the queue does not grow.
  assign issue_cycle = !slot_phase && !init_active;
  assign stored_query = issue_cycle && queue_ready && stored.status == 3'd0;
  assign incoming_query = issue_cycle && !queue_ready && request_valid && request_status == 3'd0;
  assign issue_query = stored_query || incoming_query;
  assign issue_sweep = issue_cycle && !issue_query && sweep_pending != 3'd0;
  assign issue_table = issue_cycle && !issue_query && sweep_pending == 3'd0 && table_pending;

  // Walker errors need no slot. They take the verdict register in any cycle in
  // which no query leaves L2, so back-to-back short frames drain one per cycle.
  assign drain_error = head_valid && !head_ok && !l1_query && !init_active;
  assign head_taken = issue_query || drain_error;
  assign queue_push = request_valid && !(queue_level == 3'd0 && head_taken);
  assign queue_pop = queue_level != 3'd0 && head_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_level <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_level <= queue_level + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= incoming;
    end
  end

  // read addresses
  always_comb begin
    if (issue_query) begin
      issue_bucket = head.bucket;
    end else if (issue_table) begin
      issue_bucket = table_address;
    end else begin
      issue_bucket = {1'b0, sweep_pointer};
    end
  end

  assign issue_policy_addr[0] = issue_query ? head.fingerprint[7:0] : table_address[8:1];
  assign issue_policy_addr[1] = issue_query ? head.fingerprint[15:8] : table_address[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_query <= 1'b0;
      read_table <= 1'b0;
      read_sweep <= 1'b0;
    end else begin
      read_query <= issue_query;
      read_table <= issue_table;
      read_sweep <= issue_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      read_index <= head.index;
      read_bucket <= issue_bucket;
      read_tag <= head.tag;
      read_fingerprint <= head.fingerprint;
      read_policy_addr[0] <= issue_policy_addr[0];
      read_policy_addr[1] <= issue_policy_addr[1];
    end
  end

  // L1: bank mux, forward, policy compare
  assign bank_word = bank_rdata[64*read_bucket[2:0] +: 64];

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign policy_entry[w] = l2_policy_write[w] && l2_address[7:0] == read_policy_addr[w] ? l2_word : policy_rdata[64*w +: 64];
    assign policy_hit[w] = policy_entry[w][63] && policy_entry[w][39:0] == read_fingerprint;
  end

  always_comb begin
    if (policy_hit[0]) begin
      match_action = policy_entry[0][41:40];
      match_class = policy_entry[0][44:42];
      match_sinkhole = policy_entry[0][47:45];
    end else if (policy_hit[1]) begin
      match_action = policy_entry[1][41:40];
      match_class = policy_entry[1][44:42];
      match_sinkhole = policy_entry[1][47:45];
    end else begin
      match_action = ACTION_RATE_LIMIT;
      match_class = default_class;
      match_sinkhole = 3'd0;
    end
  end

  // The bucket forward is taken in L1 rather than L2, because l2_word does not
  // change between the L1 and L2 cycles of a slot. The bucket half is also
  // selected here, so L2 starts from registered fields.
  always_comb begin
    if (read_table && table_policy) begin
      l1_word_next = policy_entry[table_address[9]];
    end else if (l2_bucket_write && l2_address == read_bucket[10:0]) begin
      l1_word_next = l2_word;
    end else begin
      l1_word_next = bank_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_query <= 1'b0;
      l1_table <= 1'b0;
      l1_sweep <= 1'b0;
    end else begin
      l1_query <= read_query;
      l1_table <= read_table;
      l1_sweep <= read_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase) begin
      l1_index <= read_index;
      l1_bucket <= read_bucket;
      l1_tag <= read_tag;
      l1_action <= match_action;
      l1_class_select <= 8'd1 << match_class;
      l1_sinkhole <= match_sinkhole;
      l1_word <= l1_word_next;
      l1_half <= read_bucket[11] ? l1_word_next[63:32] : l1_word_next[31:0];
    end
  end

  assign lookahead_valid = l1_query;
  assign lookahead_index = l1_index;
  assign lookahead_sinkhole = l1_sinkhole;

  // L2: refill, debit
  assign word = l1_word;
  assign bucket = l1_half;
  assign tokens = bucket[24:11];
  assign start_full = !bucket[31] || bucket[30];

  // class parameters
  always_comb begin
    rate = 13'd0;
    for (int c = 0; c < 8; c++) begin
      rate = rate | (l1_class_select[c] ? rate_classes[13*c +: 13] : 13'd0);
    end
  end
  assign mantissa = rate[2:0];
  assign shift = rate[6:3];
  assign burst_cap = {rate[12:7], 8'd0};
  assign burst_nonzero = rate[12:7] != 6'd0;
  assign burst_debited = burst_nonzero ? {rate[12:7] - 6'd1, 8'd0} : 14'd0;

  // Each set mantissa bit adds one copy of the shifted elapsed time. A copy
  // that reaches bit 14 saturates the refill on its own, so its overflow is
  // tested on the elapsed time against a mask, beside the shifter.
  assign elapsed = ms_count - bucket[10:0];
  assign elapsed_shifted = 14'({3'd0, elapsed} << shift);

  for (genvar i = 0; i < 3; i++) begin : g_partial
    for (genvar p = 0; p < 11; p++) begin : g_mask
      assign overflow_mask[i][p] = 5'(shift) + 5'(p + i) >= 5'd14;
    end
    assign partial[i] = mantissa[i] ? 14'(elapsed_shifted << i) : 14'd0;
    assign partial_overflow[i] = mantissa[i] && (elapsed & overflow_mask[i]) != 11'd0;
  end

  // sum, cap compare and debit test in parallel
  assign addend[0] = 17'(tokens);
  assign addend[1] = 17'(partial[0]);
  assign addend[2] = 17'(partial[1]);
  assign addend[3] = 17'(partial[2]);
  assign first_sum = addend[0] ^ addend[1] ^ addend[2];
  assign first_carry = majority(addend[0], addend[1], addend[2]) << 1;
  assign save_sum = first_sum ^ first_carry ^ addend[3];
  assign save_carry = majority(first_sum, first_carry, addend[3]) << 1;

  // The margin adds 2^16 - 1 - cap, so its carry into bit 16 is the cap
  // compare. The debit adds -256 modulo 2^17.
  assign margin_sum = save_sum ^ save_carry ^ {1'b0, 2'b11, ~burst_cap};
  assign margin_carry = majority(save_sum, save_carry, {1'b0, 2'b11, ~burst_cap}) << 1;
  assign debit_sum = save_sum ^ save_carry ^ 17'h1ff00;
  assign debit_carry = majority(save_sum, save_carry, 17'h1ff00) << 1;

  assign refill_sum = prefix_add(save_sum, save_carry);
  assign refill_margin = prefix_add(margin_sum, margin_carry);
  assign refill_debit = prefix_add(debit_sum, debit_carry);
  assign refill_whole = !refill_debit[16];
  assign refill_full = start_full || partial_overflow != 3'd0 || refill_margin[16];

  // A capped count holds a whole query exactly when the cap does, so the
  // limit decision does not wait for the cap compare.
  assign within_limit = burst_nonzero && (start_full || partial_overflow != 3'd0 || refill_whole);

  always_comb begin
    if (refill_full) begin
      tokens_new = burst_debited;
    end else if (refill_whole) begin
      tokens_new = refill_debit[13:0];
    end else begin
      tokens_new = refill_sum[13:0];
    end
  end

  assign bucket_new = {1'b1, 1'b0, l1_tag, tokens_new, ms_count};

  // verdict
  assign rate_limited = l1_action == ACTION_RATE_LIMIT || l1_action == ACTION_SINKHOLE;
  assign over_limit = rate_limited && !within_limit;

  always_comb begin
    if (l1_action == ACTION_ALLOW) begin
      query_verdict = VERDICT_FORWARD;
    end else if (l1_action == ACTION_DROP) begin
      query_verdict = VERDICT_DROP;
    end else if (over_limit) begin
      query_verdict = slip ? VERDICT_TRUNCATE : VERDICT_DROP;
    end else if (l1_action == ACTION_SINKHOLE) begin
      query_verdict = VERDICT_ANSWER;
    end else begin
      query_verdict = VERDICT_FORWARD;
    end
  end

  // new word
  assign half_word[0] = word[31:0];
  assign half_word[1] = word[63:32];
  assign table_half = table_policy ? table_address[0] : table_address[11];

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign idle_time[h] = ms_count - half_word[h][10:0];
    assign aged_set[h] = half_word[h][31] && !half_word[h][30] && idle_time[h][10];
  end

  // halves are written by name, because Yosys writes an indexed part-select on
  // the left as a select at a negative offset, which Verilator does not shift.
  always_comb begin
    word_new = word;
    if (l1_query) begin
      if (l1_bucket[11]) begin
        word_new[63:32] = bucket_new;
      end else begin
        word_new[31:0] = bucket_new;
      end
    end else if (l1_sweep) begin
      word_new[30] = word[30] || aged_set[0];
      word_new[62] = word[62] || aged_set[1];
    end else if (table_half) begin
      word_new[63:32] = table_write_data;
    end else begin
      word_new[31:0] = table_write_data;
    end
  end

  assign bucket_write = (l1_query && rate_limited) || l1_sweep || (l1_table && table_write && !table_policy);

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_bucket_write <= 1'b0;
      l2_policy_write <= 2'b00;
    end else if (!slot_phase) begin
      l2_bucket_write <= bucket_write;
      l2_policy_write[0] <= l1_table && table_write && table_policy && !table_address[9];
      l2_policy_write[1] <= l1_table && table_write && table_policy && table_address[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_phase) begin
      l2_address <= l1_table && table_policy ? {3'd0, table_address[8:1]} : l1_bucket[10:0];
      l2_word <= word_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slip <= 1'b0;
    end else if (l1_query && over_limit) begin
      slip <= !slip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      table_done <= 1'b0;
    end else begin
      verdict_valid <= l1_query || drain_error;
      table_done <= l1_table;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_query) begin
      verdict_index <= l1_index;
      verdict_action <= query_verdict;
      verdict_sinkhole <= l1_sinkhole;
      verdict_over_limit <= over_limit;
      verdict_status <= 3'd0;
    end else begin
      verdict_index <= head.index;
      verdict_action <= VERDICT_DROP;
      verdict_sinkhole <= 3'd0;
      verdict_over_limit <= 1'b0;
      verdict_status <= head.status;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_table) begin
      table_read_data <= table_policy ? (table_address[0] ? word[63:32] : word[31:0]) : bucket;
    end
  end

  // macro ports
  // Reads are issued in phase 0 and write-backs in phase 1, so a bank never
  // sees both. The init sequencer writes every macro in every cycle.
  // Only a query taken straight from the request port is late, so every other
  // source is resolved first and the request fields pass one mux to the pins.
  assign other_table = sweep_pending == 3'd0 && table_pending;
  assign other_read = sweep_pending != 3'd0 || (table_pending && !table_policy);
  assign other_bucket = other_table ? table_address[10:0] : sweep_pointer;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign early_bank_ce[b] = init_active
                           || (stored_query && stored.bucket[2:0] == 3'(b))
                           || (issue_cycle && !stored_query && other_read && other_bucket[2:0] == 3'(b))
                           || (slot_phase && l2_bucket_write && l2_address[2:0] == 3'(b));
    assign bank_ce[b] = incoming_query ? request_bucket[2:0] == 3'(b) : early_bank_ce[b];
    assign bank_we[b] = init_active || (slot_phase && l2_bucket_write && l2_address[2:0] == 3'(b));
  end

  always_comb begin
    if (init_active) begin
      early_bank_addr = init_count;
    end else if (slot_phase) begin
      early_bank_addr = l2_address[10:3];
    end else if (stored_query) begin
      early_bank_addr = stored.bucket[10:3];
    end else begin
      early_bank_addr = other_bucket[10:3];
    end
  end

  assign bank_addr = incoming_query ? request_bucket[10:3] : early_bank_addr;

  assign bank_wdata = init_active ? 64'd0 : l2_word;

  for (genvar w = 0; w < 2; w++) begin : g_policy_port
    assign early_policy_ce[w] = init_active
                             || stored_query
                             || (issue_cycle && !stored_query && other_table && table_policy && table_address[9] == 1'(w))
                             || (slot_phase && l2_policy_write[w]);
    assign policy_ce[w] = incoming_query || early_policy_ce[w];
    assign policy_we[w] = init_active || (slot_phase && l2_policy_write[w]);

    always_comb begin
      if (init_active) begin
        early_policy_addr[w] = init_count;
      end else if (slot_phase) begin
        early_policy_addr[w] = l2_address[7:0];
      end else if (stored_query) begin
        early_policy_addr[w] = stored.fingerprint[8*w +: 8];
      end else begin
        early_policy_addr[w] = table_address[8:1];
      end
    end

    assign policy_addr[8*w +: 8] = incoming_query ? request_fingerprint[8*w +: 8] : early_policy_addr[w];
  end

  assign policy_wdata = init_active ? 64'd0 : l2_word;

endmodule
