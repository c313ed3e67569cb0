module dunleer_rrl_tb;

  import rrl_model_pkg::*;
  import rrl_frame_pkg::*;

`include "rrl_cases.svh"
`include "rrl_mix_cases.svh"
`include "rrl_reuse_cases.svh"

  // clk edges between a query and a guarded tick on either side
  localparam int GUARD_CYCLES     = 12;
  // clk edges after rst_n falls before the ports must be quiet (two-flop synchronizer and output flop)
  localparam int RESET_LAG        = 4;
  localparam int INIT_CYCLES      = 256;
  // rising clk edge after rst_n rises at which s_axis_tready rises (synchronizer, init, ready register)
  localparam int READY_EDGE       = 259;
  // cfg_clk edges after cfg_rst_n falls before cfg_ack must be low (synchronizer and output flop)
  localparam int CFG_RESET_LAG    = 4;
  // clk edges before a clk reset must have reached cfg_ack
  localparam int CROSS_RESET_LAG  = 40;
  localparam int LATENCY_LIMIT    = 12;
  localparam int FLIGHT_LIMIT     = 34;
  localparam int BUFFER_LIMIT     = 136;
  localparam int MIN_RESET_PS     = 50000;
  // output delay of the synchronous register master after a rising cfg_clk edge
  localparam int MASTER_DRIVE_PS  = 300;
  // rst_n is swept over this many clk cycles after the rising cfg_clk edge that samples a register
  // request, which spans the clk side's access with more than a cfg_clk period on each side
  localparam int ACK_SWEEP_CYCLES = 32;

  // specified rates
  localparam real ANSWER_EGRESS_BEATS_PER_CYCLE  = 1.000;
  localparam int  TABLE_ACCESS_LOST_CYCLES       = 2;
  // the rates are given to three decimals from window counts (7 cycles per three queries reads 2.333),
  // so a measurement meets its figure within half a unit of the last digit
  localparam real RATE_ROUNDING = 0.0005;

  typedef struct {
    real cycles_per_query;
    real ingress_beats_per_cycle;
    real egress_beats_per_cycle;
  } mix_rate_t;

  mix_rate_t    mix_rates [string] = '{
    "answer_nodata_drop":  '{2.333, 0.857, 0.716},
    "answer_forward_drop": '{2.333, 0.857, 0.716},
    "nodata_drop":         '{2.000, 1.000, 0.501},
    "over_limit":          '{2.000, 1.000, 0.501}
  };

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [168:0] user;
  } beat_t;

  class expected_frame;
    octets_t  options[$];
    int       tags[$];
    verdict_e verdicts[$];
    int       frame_number;
    int       c0_cycle;
    verdict_e verdict;
    bit       ipv6;
    int       eth;
    bit       check_latency;
    bit       versioned;
    bit       branched;
    int       matched_tag;
  endclass

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [168:0] s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         tick_1ms = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dunleer_rrl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .tick_1ms      (tick_1ms),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string        test_name = "random";
  int           seed = 1;
  bit           trace_enabled = 1'b0;
  bit           frames_enabled = 1'b0;
  real          clk_period_ns = 1.111;
  int           clk_high_ps = 555;
  int           clk_low_ps = 556;
  int           cfg_high_ps = 5000;
  int           cfg_low_ps = 5000;
  int           cfg_phase_ps = 0;
  bit           clocks_started = 1'b0;
  longint       watchdog_cycles = 400000;

  rrl_random    content_rng;
  rrl_random    valid_rng;
  rrl_random    ready_rng;
  rrl_model     model;
  rrl_model     model_at_reset;
  octets_t      case_names [CASE_NAME_COUNT];

  // statistics
  int           cycle = 0;
  int           frames_queued = 0;
  int           frames_in = 0;
  int           frames_out = 0;
  int           checks = 0;
  int           verdict_count [6] = '{0, 0, 0, 0, 0, 0};
  int           last_progress = 0;
  int           queue_size = 0;

  // reset tracking
  int           reset_low_edges = 0;
  int           since_reset_rise = 0;
  bit           reset_has_acted = 1'b0;
  int           model_epoch = 0;
  int           cfg_reset_low_edges = 0;
  int           cfg_since_rise = 0;
  bit           cfg_ack_previous = 1'b0;
  bit           cfg_req_previous = 1'b0;

  // ingress driver
  beat_t        ingress_beats[$];
  int           ingress_numbers[$];
  beat_t        current_beat = '0;
  int           current_number = 0;
  bit           current_valid = 1'b0;
  int           valid_gap_percent = 0;
  int           pause_left = 0;
  int           tick_requests = 0;
  int           ticks_driven = 0;
  int           forced_tick_cycle = -1;
  int           forced_tick_offset = -1;
  int           frame_accept_cycles[$];
  int           beats_accepted = 0;
  int           frames_started = 0;
  bit           latency_check_armed = 1'b0;
  int           last_latency = 0;
  bit           tuser_noise = 1'b0;

  // egress monitor
  expected_frame expected_q[$];
  expected_frame out_frame;
  bit           out_alive[$];
  int           out_beat = 0;
  bit           first_valid_seen = 1'b0;
  int           ready_percent = 100;
  bit           stall_pending = 1'b0;
  logic [290:0] stall_value = '0;
  int           last_out_number = -1;
  int           beats_out = 0;
  octets_t      out_bytes;
  int           start_stall_step = -1;
  int           stall_low_first = -1;
  int           stall_low_last = -1;
  int           stall_windows = 0;

  // measurement window over frame numbers
  int           window_first = -1;
  int           window_last = -1;
  int           window_in_first = -1;
  int           window_in_last = -1;
  int           window_in_beats = 0;
  int           window_out_first = -1;
  int           window_out_last = -1;
  int           window_out_beats = 0;
  int           window_verdicts = 0;
  int           window_latency = 0;
  int           window_forwarded = 0;
  int           window_passes = 0;
  int           window_answers = 0;
  int           window_in_stalls = 0;
  int           window_kinds [6] = '{0, 0, 0, 0, 0, 0};

  // bucket value history of one index, for reads that race with queries
  int           history_index = -1;
  logic [31:0]  bucket_history[$];

  // sinkhole versions of one entry, for address writes under traffic
  bit           version_active = 1'b0;
  int           version_entry = 0;
  logic [31:0]  v4_versions[$];
  logic [127:0] v6_versions[$];
  int           v4_committed = 0;
  int           v6_committed = 0;
  int           v4_started = 0;
  int           v6_started = 0;
  int           v4_seen = 0;
  int           v6_seen = 0;
  int           version_answers = 0;

  // two outcomes of a query whose refill straddles a tick
  bit           branch_armed = 1'b0;
  rrl_model     branch_models [2];
  int           branch_matched = -1;

  // port trace
  logic [31:0]  trace_crc = 32'hFFFFFFFF;
  logic [31:0]  trace_table [256];

  function automatic void fail(string message);
    if (frames_enabled && out_bytes.size() > 0)
      print_frame("failed");
    $display("BENCH FAIL %s (cycle %0d, test %s)", message, cycle, test_name);
    $finish;
  endfunction

  // rate checks against the specified figures
  function automatic void rate_at_least(string figure, real measured, real bound);
    checks++;
    if (measured < bound - RATE_ROUNDING)
      fail($sformatf("%s %0.4f, below the specified %0.3f", figure, measured, bound));
  endfunction

  function automatic void rate_at_most(string figure, real measured, real bound);
    checks++;
    if (measured > bound + RATE_ROUNDING)
      fail($sformatf("%s %0.4f, above the specified %0.3f", figure, measured, bound));
  endfunction

  function automatic bit clk_domain_busy();
    return !rst_n || (reset_has_acted && since_reset_rise < INIT_CYCLES);
  endfunction

  // clocks
  initial begin : clk_generator
    wait (clocks_started);
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin : cfg_clk_generator
    wait (clocks_started);
    #(cfg_phase_ps * 1ps);
    forever begin
      #(cfg_low_ps * 1ps);
      cfg_clk = 1'b1;
      #(cfg_high_ps * 1ps);
      cfg_clk = 1'b0;
    end
  end

  // per-cycle work in a fixed order
  always @(posedge clk) begin
    if (clocks_started) begin
      reset_edge();
      ingress_edge();
      egress_edge();
      if (trace_enabled)
        trace_edge();
      if (cycle - last_progress > 30000)
        fail($sformatf("no progress for 30000 cycles (%0d frames expected, %0d beats queued, tready %0d, last out %0d)", expected_q.size(), ingress_beats.size(), s_axis_tready, last_out_number));
      if (cycle > watchdog_cycles)
        fail("watchdog");
      cycle++;
    end
  end

  // reset windows seen from the clk side
  function automatic void reset_edge();
    if (!rst_n) begin
      reset_low_edges++;
      since_reset_rise = 0;
      if (reset_low_edges == RESET_LAG)
        flush_for_reset();
      if (reset_low_edges >= RESET_LAG) begin
        if (s_axis_tready)
          fail("s_axis_tready high while rst_n is asserted");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while rst_n is asserted");
      end
    end else begin
      reset_low_edges = 0;
      if (since_reset_rise < 1000000)
        since_reset_rise++;
      if (reset_has_acted && since_reset_rise < INIT_CYCLES) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high %0d cycles after reset, before init ends", since_reset_rise));
        if (m_axis_tvalid)
          fail("m_axis_tvalid high after reset with nothing in flight");
      end
    end
  endfunction

  function automatic void flush_for_reset();
    if (frames_enabled && out_bytes.size() > 0)
      print_frame("cut");
    out_bytes.delete();
    model_at_reset = model.copy();
    model.reset();
    model_epoch++;
    reset_has_acted = 1'b1;
    expected_q.delete();
    out_beat = 0;
    first_valid_seen = 1'b0;
    stall_pending = 1'b0;
    frame_accept_cycles.delete();
    branch_armed = 1'b0;
    last_progress = cycle;
  endfunction

  // ingress
  function automatic void ingress_edge();
    bit tick_now;
    if (s_axis_tvalid && !s_axis_tready && window_in_first >= 0 && current_number >= window_first &&
        current_number <= window_last)
      window_in_stalls++;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!reset_has_acted)
        fail("ingress beat accepted before reset acted");
      accept_beat(current_beat, current_number);
      current_valid = 1'b0;
    end

    tick_now = 1'b0;
    if (pause_left > 0) begin
      pause_left--;
      if (pause_left == GUARD_CYCLES) begin
        tick_now = 1'b1;
        model_tick(model);
      end
    end else if (!current_valid && tick_requests > 0) begin
      tick_requests--;
      pause_left = 2 * GUARD_CYCLES + 1;
    end
    if (forced_tick_cycle == cycle) begin
      tick_now = 1'b1;
      forced_tick_cycle = -1;
      model_tick(model);
      if (branch_models[0] != null) begin
        model_tick(branch_models[0]);
        model_tick(branch_models[1]);
      end
    end

    if (!current_valid && pause_left == 0 && ingress_beats.size() > 0) begin
      if (valid_gap_percent == 0 || !valid_rng.chance(valid_gap_percent)) begin
        current_beat = ingress_beats.pop_front();
        current_number = ingress_numbers.pop_front();
        current_valid = 1'b1;
      end
    end

    s_axis_tvalid <= current_valid;
    if (current_valid) begin
      s_axis_tdata <= current_beat.data;
      s_axis_tkeep <= current_beat.keep;
      s_axis_tlast <= current_beat.last;
      s_axis_tuser <= current_beat.user;
    end
    tick_1ms <= tick_now;
    if (tick_now) begin
      ticks_driven++;
      last_progress = cycle;
    end
  endfunction

  function automatic void model_tick(rrl_model target);
    if (!clk_domain_busy())
      target.tick();
  endfunction

  function automatic void accept_beat(beat_t beat, int number);
    rrl_query done[$];
    last_progress = cycle;
    beats_accepted++;
    if (beat.user[168]) begin
      frames_started++;
      frame_accept_cycles.delete();
    end
    frame_accept_cycles.push_back(cycle);
    if (number >= window_first && number <= window_last) begin
      if (window_in_first < 0)
        window_in_first = cycle;
      window_in_last = cycle;
      window_in_beats++;
    end
    model.accept_beat(beat.data, beat.keep, beat.last, beat.user, done);
    foreach (done[i])
      handle_query(done[i], number);
    if (beat.last && forced_tick_offset >= 0) begin
      forced_tick_cycle = cycle + forced_tick_offset;
      forced_tick_offset = -1;
    end
  endfunction

  function automatic void handle_query(rrl_query query, int number);
    rrl_decision decision;
    rrl_decision alternative [2];
    expected_frame entry;
    frames_in++;

    if (branch_armed) begin
      branch_armed = 1'b0;
      branch_models[0] = model.copy();
      branch_models[1] = model.copy();
      alternative[0] = branch_models[0].decide(query, model.ms_count);
      alternative[1] = branch_models[1].decide(query, model.ms_count + 11'd1);
      decision = alternative[0];
    end else begin
      decision = model.decide(query, model.ms_count);
    end
    verdict_count[int'(decision.verdict)]++;
    if (number >= window_first && number <= window_last) begin
      window_verdicts++;
      window_kinds[int'(decision.verdict)]++;
      if (decision.verdict == VERDICT_FORWARD)
        window_forwarded++;
      if (decision.bucket_written && !decision.over_limit)
        window_passes++;
      if (decision.verdict == VERDICT_ANSWER_A || decision.verdict == VERDICT_ANSWER_AAAA)
        window_answers++;
    end
    if (decision.bucket_written && decision.bucket_index == history_index)
      bucket_history.push_back(model.get_bucket(history_index));
    if (decision.verdict == VERDICT_DROP)
      return;

    entry = new();
    entry.frame_number = number;
    entry.verdict = decision.verdict;
    entry.ipv6 = query.tuser[160];
    entry.eth = ethernet_length(query.tuser);
    entry.matched_tag = -1;
    entry.c0_cycle = frame_accept_cycles[(query.walk.question_end - 1) / 32];
    entry.check_latency = latency_check_armed;
    latency_check_armed = 1'b0;
    entry.versioned = 1'b0;
    entry.branched = 1'b0;
    if (branch_models[0] != null && alternative[0] != null) begin
      entry.branched = 1'b1;
      if (alternative[0].verdict == VERDICT_DROP || alternative[1].verdict == VERDICT_DROP)
        fail("tick test query must give an output in both outcomes");
      entry.options.push_back(alternative[0].output_bytes);
      entry.tags.push_back(0);
      entry.verdicts.push_back(alternative[0].verdict);
      entry.options.push_back(alternative[1].output_bytes);
      entry.tags.push_back(1);
      entry.verdicts.push_back(alternative[1].verdict);
    end else if (version_active && decision.sinkhole_index == version_entry &&
                 (decision.verdict == VERDICT_ANSWER_A || decision.verdict == VERDICT_ANSWER_AAAA)) begin
      entry.versioned = 1'b1;
      for (int version = (decision.verdict == VERDICT_ANSWER_A) ? v4_committed : v6_committed;
           version < v4_versions.size(); version++) begin
        entry.options.push_back(build_response(query, decision.verdict, v4_versions[version],
                                               v6_versions[version], model.answer_ttl));
        entry.tags.push_back(version);
        entry.verdicts.push_back(decision.verdict);
      end
    end else begin
      entry.options.push_back(decision.output_bytes);
      entry.tags.push_back(0);
      entry.verdicts.push_back(decision.verdict);
    end
    expected_q.push_back(entry);
  endfunction

  // egress
  function automatic void egress_edge();
    logic [290:0] now_value;
    bit ready_next;
    if (!reset_has_acted) begin
      m_axis_tready <= 1'b0;
      return;
    end
    now_value = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid};
    if (!rst_n) begin
      stall_pending = 1'b0;
    end else begin
      if (stall_pending && now_value != stall_value)
        fail("egress beat changed or withdrawn while m_axis_tready was low");
      stall_pending = m_axis_tvalid && !m_axis_tready;
      stall_value = now_value;
    end

    if (m_axis_tvalid && out_beat == 0 && !first_valid_seen && expected_q.size() > 0) begin
      first_valid_seen = 1'b1;
      note_first_valid(expected_q[0]);
      if (start_stall_step >= 0 && cycle >= stall_low_last)
        place_start_stall();
    end
    if (m_axis_tvalid && m_axis_tready)
      take_beat();

    if (ready_percent >= 100)
      ready_next = 1'b1;
    else if (ready_percent <= 0)
      ready_next = 1'b0;
    else
      ready_next = ready_rng.chance(ready_percent);
    if (cycle + 1 >= stall_low_first && cycle + 1 <= stall_low_last)
      ready_next = 1'b0;
    m_axis_tready <= ready_next;
  endfunction

  // m_axis_tready low for a window placed after the cycle in which a frame's first beat is seen
  function automatic void place_start_stall();
    int choice;
    choice = start_stall_step % CASE_STALL_COUNT;
    stall_low_first = cycle + 1 + case_stall_delay[choice];
    stall_low_last = stall_low_first + case_stall_length[choice] - 1;
    start_stall_step++;
    stall_windows++;
  endfunction

  function automatic void print_frame(string ending);
    string text;
    text = "";
    foreach (out_bytes[i])
      text = {text, $sformatf("%02h", out_bytes[i])};
    $display("FRAME %0d %0d %0d %s %s", frames_out, out_frame == null ? -1 : out_frame.frame_number, out_bytes.size(),
             ending, text);
  endfunction

  function automatic void note_first_valid(expected_frame entry);
    int latency;
    latency = cycle - entry.c0_cycle;
    last_latency = latency;
    if (entry.frame_number >= window_first && entry.frame_number <= window_last && latency > window_latency)
      window_latency = latency;
    if (entry.check_latency || (entry.frame_number >= window_first && entry.frame_number <= window_last && window_first >= 0)) begin
      checks++;
      if (entry.check_latency && latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles for frame %0d", latency, entry.frame_number));
    end
  endfunction

  function automatic void take_beat();
    int base;
    int length;
    bit match;
    bit any_alive;
    last_progress = cycle;
    beats_out++;
    if (out_beat == 0) begin
      if (expected_q.size() == 0)
        fail("egress frame that the model does not expect");
      out_frame = expected_q[0];
      out_alive.delete();
      foreach (out_frame.options[i])
        out_alive.push_back(1'b1);
      if (!m_axis_tuser)
        fail("first egress beat without m_axis_tuser");
    end else if (m_axis_tuser) begin
      fail("m_axis_tuser set past the first beat");
    end
    if (out_frame.frame_number >= window_first && out_frame.frame_number <= window_last) begin
      if (window_out_first < 0)
        window_out_first = cycle;
      window_out_last = cycle;
      window_out_beats++;
    end

    if (out_beat == 0)
      out_bytes.delete();
    for (int lane = 0; lane < 32; lane++)
      if (m_axis_tkeep[lane])
        out_bytes.push_back(m_axis_tdata[8 * lane +: 8]);

    base = 32 * out_beat;
    any_alive = 1'b0;
    foreach (out_frame.options[option]) begin
      if (out_alive[option]) begin
        length = out_frame.options[option].size();
        match = (m_axis_tlast == (base + 32 >= length));
        for (int lane = 0; lane < 32 && match; lane++) begin
          if (base + lane < length)
            match = m_axis_tkeep[lane] && m_axis_tdata[8 * lane +: 8] == out_frame.options[option][base + lane];
          else
            match = !m_axis_tkeep[lane];
        end
        out_alive[option] = match;
        any_alive |= match;
      end
    end
    if (!any_alive)
      report_mismatch();

    if (m_axis_tlast) begin
      if (frames_enabled)
        print_frame("last");
      out_bytes.delete();
      void'(expected_q.pop_front());
      for (int option = 0; option < out_alive.size(); option++) begin
        if (out_alive[option]) begin
          out_frame.matched_tag = out_frame.tags[option];
          break;
        end
      end
      finish_frame();
      out_beat = 0;
      first_valid_seen = 1'b0;
    end else begin
      out_beat++;
    end
  endfunction

  function automatic void report_mismatch();
    octets_t expected;
    int base;
    expected = out_frame.options[0];
    base = 32 * out_beat;
    $display("egress frame %0d, verdict %s, beat %0d: tkeep %h tlast %0d, expected %0d bytes",
             out_frame.frame_number, out_frame.verdict.name(), out_beat, m_axis_tkeep, m_axis_tlast, expected.size());
    for (int lane = 0; lane < 32; lane++) begin
      if (base + lane < expected.size() && m_axis_tdata[8 * lane +: 8] != expected[base + lane])
        $display("  byte %0d: got %h expected %h", base + lane, m_axis_tdata[8 * lane +: 8], expected[base + lane]);
    end
    foreach (expected_q[i]) begin
      bit same;
      same = 1'b1;
      for (int lane = 0; lane < 32; lane++)
        if (base + lane < expected_q[i].options[0].size() && m_axis_tdata[8 * lane +: 8] != expected_q[i].options[0][base + lane])
          same = 1'b0;
      if (same)
        $display("  the beat matches expected frame %0d, at position %0d in the queue", expected_q[i].frame_number, i);
    end
    fail("egress frame differs from the model");
  endfunction

  function automatic void finish_frame();
    string fault;
    octets_t frame;
    int matched;
    frames_out++;
    checks++;
    last_out_number = out_frame.frame_number;
    matched = 0;
    foreach (out_frame.tags[i])
      if (out_frame.tags[i] == out_frame.matched_tag)
        matched = i;
    if (out_frame.verdicts[matched] != VERDICT_FORWARD) begin
      frame = out_frame.options[matched];
      fault = response_fault(frame, out_frame.ipv6, out_frame.eth);
      checks++;
      if (fault != "")
        fail($sformatf("response of frame %0d: %s", out_frame.frame_number, fault));
    end
    if (out_frame.branched)
      branch_matched = out_frame.matched_tag;
    if (out_frame.versioned) begin
      version_answers++;
      checks++;
      if (out_frame.verdict == VERDICT_ANSWER_A) begin
        if (out_frame.matched_tag < v4_seen || out_frame.matched_tag > v4_started)
          fail($sformatf("A answer carries address version %0d after %0d, with %0d started",
                         out_frame.matched_tag, v4_seen, v4_started));
        v4_seen = out_frame.matched_tag;
      end else begin
        if (out_frame.matched_tag < v6_seen || out_frame.matched_tag > v6_started)
          fail($sformatf("AAAA answer carries address version %0d after %0d, with %0d started",
                         out_frame.matched_tag, v6_seen, v6_started));
        v6_seen = out_frame.matched_tag;
      end
    end
  endfunction

  // port trace, crc-32 of every port in every clk cycle
  function automatic void trace_edge();
    logic [863:0] ports;
    ports = {5'h0, rst_n, s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser, s_axis_tvalid, s_axis_tready,
             tick_1ms, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid, m_axis_tready,
             cfg_rst_n, cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, scan_en, scan_in, scan_out};
    for (int i = 0; i < 108; i++)
      trace_crc = trace_table[trace_crc[7:0] ^ ports[8 * i +: 8]] ^ (trace_crc >> 8);
    if (cycle % 256 == 255)
      $display("PORTS %0d %08h", cycle, ~trace_crc);
  endfunction

  // register port checks on the cfg_clk side
  always @(posedge cfg_clk) begin
    if (clocks_started) begin
      if (!cfg_rst_n) begin
        cfg_reset_low_edges++;
        cfg_since_rise = 0;
      end else begin
        cfg_reset_low_edges = 0;
        if (cfg_since_rise < 1000000)
          cfg_since_rise++;
      end
      if (cfg_reset_low_edges >= CFG_RESET_LAG && cfg_ack)
        fail("cfg_ack high while cfg_rst_n is asserted");
      if (cfg_ack && ((!rst_n && reset_low_edges >= CROSS_RESET_LAG) ||
                      (rst_n && reset_has_acted && since_reset_rise < INIT_CYCLES)))
        fail("cfg_ack high while the clk domain is in reset or init");
      if (cfg_since_rise > CFG_RESET_LAG && reset_has_acted) begin
        if (cfg_ack && !cfg_ack_previous && !cfg_req_previous)
          fail("cfg_ack rose without a request");
        if (!cfg_ack && cfg_ack_previous && cfg_req_previous && rst_n && since_reset_rise > INIT_CYCLES + 64)
          fail("cfg_ack fell while cfg_req was high");
      end
      cfg_ack_previous = cfg_ack;
      cfg_req_previous = cfg_req;
    end
  end

  // driven and sampled on the falling edge, because Verilator lets a task's drive after a rising edge reach the design in that same edge
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit stale);
    int waited;
    int epoch;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("cfg_ack never rose for address %h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    // an acknowledge still crossing when rst_n fell, or one taken just before it, belongs to the state that the reset wiped
    stale = clk_domain_busy();
    epoch = model_epoch;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 4000)
        fail("cfg_ack never fell");
    end while (cfg_ack !== 1'b0);
    @(negedge clk);
    stale |= epoch != model_epoch;
    last_progress = cycle;
  endtask

  // one process owns the register port, so that each access site stays small
  class cfg_request;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          stale;
    bit          apply;
    bit          compare;
  endclass

  cfg_request cfg_queue[$];
  int         cfg_submitted = 0;
  int         cfg_served = 0;

  initial begin : cfg_server
    cfg_request request;
    logic [31:0] expected;
    forever begin
      wait (cfg_submitted > cfg_served);
      request = cfg_queue.pop_front();
      cfg_access(request.write, request.address, request.data, request.read_data, request.stale);
      if (request.write && request.apply && !request.stale)
        model.reg_write(request.address, request.data);
      if (request.compare) begin
        expected = request.stale ? model_at_reset.reg_read(request.address) : model.reg_read(request.address);
        checks++;
        if (request.read_data !== expected)
          fail($sformatf("register %h reads %h, model %h", request.address, request.read_data, expected));
      end
      cfg_served++;
    end
  end

  // test sequences live in a class so that each one compiles as its own method
  class bench_runner;

    task cfg_submit(bit write, logic [15:0] address, logic [31:0] data, bit apply, bit compare,
                              output logic [31:0] read_data, output bit stale);
      cfg_request request;
      int ticket;
      request = new();
      request.write = write;
      request.address = address;
      request.data = data;
      request.apply = apply;
      request.compare = compare;
      cfg_queue.push_back(request);
      ticket = ++cfg_submitted;
      wait (cfg_served >= ticket);
      read_data = request.read_data;
      stale = request.stale;
    endtask

    task reg_write(logic [15:0] address, logic [31:0] data);
      logic [31:0] unused;
      bit stale;
      cfg_submit(1'b1, address, data, 1'b1, 1'b0, unused, stale);
    endtask

    task reg_read(logic [15:0] address, output logic [31:0] data);
      bit stale;
      cfg_submit(1'b0, address, 32'h0, 1'b0, 1'b0, data, stale);
    endtask

    task reg_expect(logic [15:0] address);
      logic [31:0] unused;
      bit stale;
      cfg_submit(1'b0, address, 32'h0, 1'b0, 1'b1, unused, stale);
    endtask

    task check_registers();
      reg_expect(REG_STATUS);
      for (logic [15:0] address = REG_RECEIVED; address <= REG_OVER_LIMIT; address++)
        reg_expect(address);
      reg_expect(REG_MS_COUNT);
      reg_expect(REG_CONFIG);
      checks++;
      if (model.counters[COUNT_RECEIVED] != model.counters[COUNT_FORWARDED] + model.counters[COUNT_ANSWERED] +
                                           model.counters[COUNT_TRUNCATED] + model.counters[COUNT_DROPPED])
        fail("model counters out of balance");
    endtask

    // test threads move on the falling edge, so that the per-cycle block never races them
    task wait_cycles(int count);
      repeat (count)
        @(negedge clk);
    endtask

    task wait_idle();
      int start;
      start = cycle;
      while (ingress_beats.size() > 0 || current_valid || expected_q.size() > 0 || out_beat != 0 ||
             pause_left > 0 || tick_requests > 0 || forced_tick_cycle >= 0) begin
        @(negedge clk);
        if (cycle - start > 60000)
          fail($sformatf("design did not drain: %0d frames expected, %0d beats queued", expected_q.size(), ingress_beats.size()));
      end
      wait_cycles(48);
    endtask

    task wait_domain_ready();
      while (!(rst_n && reset_has_acted && since_reset_rise > INIT_CYCLES + 40))
        @(negedge clk);
    endtask

    // stimulus
    function int queue_frame(octets_t bytes, logic [168:0] tuser, bit start_flag, bit last_flag);
      beat_t beat;
      int beats;
      int number;
      number = frames_queued++;
      beats = (bytes.size() + 31) / 32;
      for (int index = 0; index < beats; index++) begin
        for (int lane = 0; lane < 32; lane++) begin
          if (32 * index + lane < bytes.size()) begin
            beat.data[8 * lane +: 8] = bytes[32 * index + lane];
            beat.keep[lane] = 1'b1;
          end else begin
            beat.data[8 * lane +: 8] = 8'(content_rng.below(256));
            beat.keep[lane] = 1'b0;
          end
        end
        beat.last = last_flag && index == beats - 1;
        if (index == 0) begin
          beat.user = tuser;
          beat.user[168] = start_flag;
        end else if (tuser_noise) begin
          beat.user = {1'b0, content_rng.word32(), content_rng.next(), content_rng.next()};
        end else begin
          beat.user = '0;
        end
        ingress_beats.push_back(beat);
        ingress_numbers.push_back(number);
      end
      return number;
    endfunction

    function int queue_spec(query_spec spec);
      return queue_frame(spec.frame(), spec.tuser(), 1'b1, 1'b1);
    endfunction

    function logic [127:0] client_of(int index, bit ipv6);
      if (ipv6)
        return {16'h2001, 16'h0db8, 16'(16'h0010 + index / 3), 8'(8'h30 + index), 8'h00, 64'(index + 1) * 64'h9E3779B97F4A7C15};
      return {96'h0, (index % 3 == 0) ? 8'd192 : (index % 3 == 1) ? 8'd198 : 8'd203,
              (index % 3 == 0) ? 8'd0 : (index % 3 == 1) ? 8'd51 : 8'd0,
              8'(index / 6), 8'(10 + index)};
    endfunction

    function octets_t edns_record();
      octets_t record;
      record = '{8'h00, 8'h00, 8'h29, 8'h10, 8'h00, 8'h00, 8'h00, 8'h80, 8'h00, 8'h00, 8'h00};
      return record;
    endfunction

    function query_spec random_spec(int known_percent, int client_count);
      query_spec spec;
      int pick;
      spec = new();
      spec.ipv6 = content_rng.chance(35);
      spec.vlan = content_rng.chance(30);
      spec.vlan_tci = 16'(content_rng.below(4096));
      spec.client_mac = {16'h0200, content_rng.word32()};
      spec.server_mac = {16'h0200, content_rng.word32()};
      spec.client_addr = client_of(content_rng.below(client_count), spec.ipv6);
      spec.server_addr = {content_rng.next(), content_rng.next()};
      spec.client_port = 16'(content_rng.range(1024, 65535));
      spec.ip_tos = 8'(content_rng.below(256));
      spec.ip_identification = 16'(content_rng.below(65536));
      spec.ip_ttl = 8'(content_rng.range(1, 255));
      spec.ip6_first_word = {4'h6, 28'(content_rng.word32())};
      spec.dns_id = 16'(content_rng.below(65536));
      spec.dns_flags = {1'b0, 4'(content_rng.chance(90) ? 0 : content_rng.below(6)), 1'(content_rng.below(2)),
                        1'(content_rng.below(2)), 1'(content_rng.below(2)), 1'b0, 1'(content_rng.below(2)),
                        1'(content_rng.below(2)), 1'(content_rng.below(2)), 4'(content_rng.below(16))};
      if (content_rng.chance(known_percent))
        spec.name = case_names[content_rng.below(CASE_NAME_COUNT)];
      else
        spec.name = content_rng.name(content_rng.chance(85) ? content_rng.range(1, 40) : content_rng.range(41, 200),
                                63, 30);
      pick = content_rng.below(10);
      spec.qtype = (pick < 4) ? 16'd1 : (pick < 7) ? 16'd28 : (pick < 8) ? 16'd15 : (pick < 9) ? 16'd255 : 16'(content_rng.below(65536));
      spec.qclass = content_rng.chance(90) ? 16'd1 : 16'(content_rng.below(5));
      if (content_rng.chance(25)) begin
        spec.trailer = edns_record();
        spec.arcount = 16'd1;
      end else if (content_rng.chance(10)) begin
        repeat (content_rng.range(1, 60))
          spec.trailer.push_back(8'(content_rng.below(256)));
      end
      while (spec.full_length() > 512)
        void'(spec.trailer.pop_back());
      return spec;
    endfunction

    // a frame that the walker or the ingress rejects, or a valid one
    function int queue_random(int known_percent, int client_count, int error_percent);
      query_spec spec;
      octets_t frame;
      int cut_beats;
      spec = random_spec(known_percent, client_count);
      if (!content_rng.chance(error_percent))
        return queue_spec(spec);
      case (content_rng.below(6))
        0: begin
          frame = spec.frame();
          cut_beats = (frame.size() + 31) / 32;
          if (cut_beats > 2)
            cut_beats = content_rng.range(2, cut_beats);
          while (frame.size() > 32 * cut_beats)
            void'(frame.pop_back());
          return queue_frame(frame, spec.tuser(), 1'b1, 1'b0);
        end
        1: return queue_frame(spec.frame(), spec.tuser(), 1'b0, 1'b1);
        2: begin
          spec.name = content_rng.name(content_rng.range(256, 300), 63, 30);
          spec.trailer = {};
        end
        3: spec.cut_length = spec.full_length() - spec.trailer.size() - content_rng.range(1, 4);
        4: spec.cut_length = content_rng.range(8, 32);
        default: begin
          spec.trailer = {};
          repeat (content_rng.range(513, 600) - spec.full_length())
            spec.trailer.push_back(8'(content_rng.below(256)));
        end
      endcase
      return queue_spec(spec);
    endfunction

    function query_spec minimum_spec(octets_t name, logic [127:0] client);
      query_spec spec;
      spec = new();
      spec.name = name;
      spec.client_addr = client;
      spec.dns_id = 16'(content_rng.below(65536));
      spec.client_port = 16'(content_rng.range(1024, 65535));
      return spec;
    endfunction

    // configuration helpers
    task set_rate_class(int index, int mantissa, int shift, int burst);
      reg_write(REG_RATE_CLASS + 16'(index), {18'h0, 6'(burst), 4'(shift), 1'b0, 3'(mantissa)});
    endtask

    function logic [63:0] policy_entry(logic [39:0] fingerprint, int action, int rate_class, int sinkhole,
                                                 logic [14:0] reserved);
      return {1'b1, reserved, 3'(sinkhole), 3'(rate_class), 2'(action), fingerprint};
    endfunction

    task set_policy(int way, int index, logic [63:0] entry);
      logic [15:0] address;
      address = REG_POLICY + 16'(2 * (256 * way + index));
      reg_write(address, entry[31:0]);
      reg_write(address + 16'd1, entry[63:32]);
    endtask

    task install_name(octets_t name, int action, int rate_class, int sinkhole);
      logic [39:0] fingerprint;
      int way;
      fingerprint = name_fingerprint(name);
      if (!model.policy_mem[0][fingerprint[7:0]][63] || model.policy_mem[0][fingerprint[7:0]][39:0] == fingerprint)
        way = 0;
      else if (!model.policy_mem[1][fingerprint[15:8]][63] || model.policy_mem[1][fingerprint[15:8]][39:0] == fingerprint)
        way = 1;
      else
        way = 0;
      set_policy(way, way == 0 ? int'(fingerprint[7:0]) : int'(fingerprint[15:8]),
                 policy_entry(fingerprint, action, rate_class, sinkhole, 15'(content_rng.below(32768))));
    endtask

    task set_sinkhole(int index, logic [31:0] v4_address, logic [127:0] v6_address);
      reg_write(REG_SINKHOLE_V4 + 16'(index), v4_address);
      for (int word = 0; word < 4; word++)
        reg_write(REG_SINKHOLE_V6 + 16'(4 * index + word), v6_address[127 - 32 * word -: 32]);
    endtask

    task random_sinkholes();
      for (int index = 0; index < 8; index++)
        set_sinkhole(index, content_rng.word32(), {content_rng.next(), content_rng.next()});
    endtask

    function int bucket_of(octets_t name, logic [127:0] client, bit ipv6);
      logic [31:0] crc;
      crc = bucket_crc_of(name_crc_of(name), client, ipv6);
      return int'(crc[11:0]);
    endfunction

    function logic [4:0] tag_of(octets_t name, logic [127:0] client, bit ipv6);
      logic [31:0] crc;
      crc = bucket_crc_of(name_crc_of(name), client, ipv6);
      return crc[16:12];
    endfunction

    // an IPv4 client whose bucket for name has the given index bits
    function logic [127:0] find_client(octets_t name, int index, int index_mask, int avoid_tag, int start);
      logic [31:0] name_crc;
      logic [31:0] crc;
      logic [127:0] client;
      name_crc = name_crc_of(name);
      for (int candidate = start; candidate < start + 65536; candidate++) begin
        client = {96'h0, 8'd10, 8'(candidate >> 8), 8'(candidate), 8'd7};
        crc = bucket_crc_of(name_crc, client, 1'b0);
        if ((int'(crc[11:0]) & index_mask) == (index & index_mask) && (avoid_tag < 0 || int'(crc[16:12]) != avoid_tag))
          return client;
      end
      fail("no client found for the requested bucket");
      return '0;
    endfunction

    function longint now_ps();
      return longint'($realtime / 1ps);
    endfunction

    // true when a cfg_clk edge falls on this picosecond
    function bit on_cfg_edge(longint time_ps);
      longint first;
      longint offset;
      first = longint'(cfg_phase_ps + cfg_low_ps);
      if (time_ps < first)
        return 1'b0;
      offset = (time_ps - first) % longint'(cfg_low_ps + cfg_high_ps);
      return offset == 0 || offset == longint'(cfg_high_ps);
    endfunction

    // reset pins change between clock edges only, so that no flop samples them in the same time step
    task reset_point(int delay_ps);
      @(negedge clk);
      #((10 + delay_ps % 520) * 1ps);
      if (on_cfg_edge(now_ps()))
        #1ps;
    endtask

    task power_on();
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      clocks_started = 1'b1;
      #(MIN_RESET_PS * 1ps);
      reset_point(content_rng.below(520));
      rst_n = 1'b1;
      reset_point(content_rng.below(520));
      cfg_rst_n = 1'b1;
      wait_domain_ready();
      reg_expect(REG_ID);
    endtask

    task finish_run();
      wait_idle();
      check_registers();
      if (trace_enabled)
        $display("PORTS %0d %08h", cycle, ~trace_crc);
      $display("SUMMARY %s: frames in %0d, frames out %0d, checks %0d, cycles %0d, ticks %0d",
               test_name, frames_in, frames_out, checks, cycle, ticks_driven);
      $display("verdicts: forward %0d, drop %0d, truncated %0d, A %0d, AAAA %0d, NODATA %0d",
               verdict_count[VERDICT_FORWARD], verdict_count[VERDICT_DROP], verdict_count[VERDICT_TRUNCATED],
               verdict_count[VERDICT_ANSWER_A], verdict_count[VERDICT_ANSWER_AAAA], verdict_count[VERDICT_ANSWER_NODATA]);
      $display("BENCH PASS");
      $finish;
    endtask

    task model_self_test();
      octets_t text;
      octets_t header;
      octets_t segment;
      logic [31:0] sum;
      rrl_query query;
      walk_t walk;
      query_spec spec;
      string fault;
      string check_text;
      int position;

      check_text = "123456789";

      // crc-32c: the standard check value relates to the zero-init variant through init and final xor
      for (int i = 0; i < check_text.len(); i++)
        text.push_back(check_text[i]);
      if ((crc32c(text, 32'hFFFFFFFF) ^ 32'hFFFFFFFF) != CASE_CRC_CHECK_STANDARD)
        fail("model crc-32c misses the standard check value");
      if (crc32c(text, 32'h0) != CASE_CRC_CHECK_ZERO_INIT)
        fail("model crc-32c with zero init misses its vector");

      for (int i = 0; i < CASE_NAME_COUNT; i++) begin
        case_names[i] = name_from_text(case_name_text[i]);
        if (case_names[i].size() != case_name_length[i] || name_crc_of(case_names[i]) != case_name_crc[i])
          fail($sformatf("model name crc of \"%s\"", case_name_text[i]));
        if (bucket_crc_of(case_name_crc[i], {96'h0, 32'hC0000263}, 1'b0) != case_bucket_crc_v4[i])
          fail($sformatf("model IPv4 bucket crc of \"%s\"", case_name_text[i]));
        if (bucket_crc_of(case_name_crc[i], 128'h20010db8001234AB_0123456789ABCDEF, 1'b1) != case_bucket_crc_v6[i])
          fail($sformatf("model IPv6 bucket crc of \"%s\"", case_name_text[i]));
        spec = new();
        spec.name = case_names[i];
        spec.ipv6 = i[0];
        spec.vlan = i[1];
        spec.client_addr = i[0] ? 128'h20010db8001234AB_0123456789ABCDEF : {96'h0, 32'hC00002F0};
        text = spec.frame();
        walk = walk_question(text, spec.tuser(), 1'b0);
        if (walk.status != WALK_OK || walk.fingerprint != {8'(case_name_length[i]), case_name_crc[i]} ||
            walk.bucket_crc != (i[0] ? case_bucket_crc_v6[i] : case_bucket_crc_v4[i]) ||
            walk.question_end != text.size())
          fail($sformatf("model walk of \"%s\"", case_name_text[i]));
        checks += 4;
      end

      // checksums against worked examples
      header = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                 8'h00, 8'h00, 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
      if (~fold_sum(ones_sum(header, 0, 20, 32'h0)) != CASE_IPV4_HEADER_SUM || ~sum_words(header, 0, 20, 32'h0) != CASE_IPV4_HEADER_SUM)
        fail("ipv4 header checksum example");
      segment = '{8'h00, 8'h35, 8'h9C, 8'h40, 8'h00, 8'h0B, 8'h00, 8'h00, 8'h61, 8'h62, 8'h63};
      header = '{8'hC0, 8'h00, 8'h02, 8'h01, 8'hC6, 8'h33, 8'h64, 8'h07};
      sum = ones_sum(header, 0, 8, 32'h0) + 32'd17 + 32'd11;
      if (~fold_sum(ones_sum(segment, 0, 11, sum)) != CASE_UDP4_CHECKSUM)
        fail("udp over ipv4 checksum example");
      header = '{8'h20, 8'h01, 8'h0D, 8'hB8, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
                 8'h20, 8'h01, 8'h0D, 8'hB8, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02};
      sum = ones_sum(header, 0, 32, 32'h0) + 32'd17 + 32'd11;
      if (~fold_sum(ones_sum(segment, 0, 11, sum)) != CASE_UDP6_CHECKSUM)
        fail("udp over ipv6 checksum example");

      // responses of the model verified by the bench's own checker
      for (int variant = 0; variant < 16; variant++) begin
        spec = random_spec(50, 4);
        spec.ipv6 = variant[0];
        spec.vlan = variant[1];
        spec.client_addr = client_of(variant, spec.ipv6);
        query = new();
        query.bytes = spec.frame();
        query.tuser = spec.tuser();
        query.beats = (query.bytes.size() + 31) / 32;
        query.frame_error = FRAME_OK;
        query.walk = walk_question(query.bytes, query.tuser, 1'b0);
        text = build_response(query, verdict_e'(int'(VERDICT_TRUNCATED) + variant[3:2]), content_rng.word32(),
                              {content_rng.next(), content_rng.next()}, content_rng.word32());
        fault = response_fault(text, spec.ipv6, spec.ethernet_length());
        if (fault != "")
          fail($sformatf("model response fails the bench checker: %s", fault));
        checks++;

        // the checker itself must reject a response with one bit of its checksums flipped
        position = spec.ethernet_length() + (spec.ipv6 ? 46 : 26);
        text[position] = text[position] ^ 8'h01;
        if (response_fault(text, spec.ipv6, spec.ethernet_length()) == "")
          fail("bench checker accepted a corrupted udp checksum");
        text[position] = text[position] ^ 8'h01;
        if (!spec.ipv6) begin
          position = spec.ethernet_length() + 10;
          text[position] = text[position] ^ 8'h80;
          if (response_fault(text, spec.ipv6, spec.ethernet_length()) == "")
            fail("bench checker accepted a corrupted ipv4 header checksum");
        end
        checks++;
      end
      $display("model checks passed");
    endtask

    // tests
    task set_window(int first, int count);
      window_first = first;
      window_last = first + count - 1;
      window_in_first = -1;
      window_in_last = -1;
      window_in_beats = 0;
      window_out_first = -1;
      window_out_last = -1;
      window_out_beats = 0;
      window_verdicts = 0;
      window_latency = 0;
      window_forwarded = 0;
      window_passes = 0;
      window_answers = 0;
      window_in_stalls = 0;
      foreach (window_kinds[i])
        window_kinds[i] = 0;
    endtask

    task clear_window();
      window_first = -1;
      window_last = -1;
    endtask

    function void retarget(query_spec spec, bit ipv6, bit vlan, int client_count);
      spec.ipv6 = ipv6;
      spec.vlan = vlan;
      spec.client_addr = client_of(content_rng.below(client_count), ipv6);
    endfunction

    task check_counters();
      for (logic [15:0] address = REG_RECEIVED; address <= REG_OVER_LIMIT; address++)
        reg_expect(address);
    endtask

    task quiet_ticks(int count, int spacing);
      wait_idle();
      for (int i = 0; i < count; i++) begin
        forced_tick_cycle = cycle;
        wait_cycles(spacing);
      end
    endtask

    function bit on_clk_edge(longint time_ps);
      longint offset;
      offset = time_ps % longint'(clk_low_ps + clk_high_ps);
      return offset == 0 || offset == longint'(clk_low_ps);
    endfunction

    // a reset held for its minimum length, released away from every clock edge
    task hold_reset(int extra_ps);
      #((MIN_RESET_PS + extra_ps) * 1ps);
      while (on_clk_edge(now_ps()) || on_cfg_edge(now_ps()))
        #1ps;
    endtask

    task test_workload();
      query_spec spec;
      int warmup;
      int sustained;
      int verdicts;
      real cycles_per_verdict;
      real ingress_rate;
      real egress_rate;

      set_rate_class(0, 7, 15, 63);
      ready_percent = 100;
      valid_gap_percent = 0;

      // sustained two-beat queries, all forwarded
      warmup = 16;
      sustained = 1000;
      set_window(frames_queued + warmup, sustained - warmup);
      for (int i = 0; i < sustained; i++) begin
        spec = minimum_spec(content_rng.name(content_rng.range(1, 6), 63, 30), {96'h0, content_rng.word32()});
        void'(queue_spec(spec));
      end
      wait_idle();
      verdicts = sustained - warmup;
      checks++;
      if (window_verdicts != verdicts || window_forwarded != verdicts || window_in_beats != 2 * verdicts ||
          window_out_beats != 2 * verdicts)
        fail($sformatf("sustained phase: %0d verdicts, %0d forwarded, %0d beats in, %0d beats out",
                       window_verdicts, window_forwarded, window_in_beats, window_out_beats));
      cycles_per_verdict = real'(window_in_last - window_in_first + 1) / real'(verdicts);
      ingress_rate = real'(window_in_beats) / real'(window_in_last - window_in_first + 1);
      egress_rate = real'(window_out_beats) / real'(window_out_last - window_out_first + 1);
      $display("FIGURE cycles_per_verdict %0.4f", cycles_per_verdict);
      $display("FIGURE ingress_beats_per_cycle %0.4f", ingress_rate);
      $display("FIGURE egress_beats_per_cycle %0.4f", egress_rate);
      $display("FIGURE latency_cycles %0d", window_latency);
      clear_window();

      // realistic mix for activity
      set_rate_class(1, 1, 6, 4);
      set_rate_class(2, 0, 0, 0);
      set_rate_class(3, 5, 10, 20);
      reg_write(REG_ANSWER_TTL, 32'd300);
      random_sinkholes();
      for (int i = 2; i < 20; i++)
        install_name(case_names[i], i % 4, 1 + i % 3, i % 8);
      tuser_noise = 1'b1;
      ready_percent = 90;
      valid_gap_percent = 5;
      for (int i = 0; i < 600; i++)
        void'(queue_random(60, 12, 2));
      while (ingress_beats.size() > 0) begin
        wait_cycles(content_rng.range(200, 500));
        tick_requests++;
      end
      wait_idle();
    endtask

    task test_answer_rate();
      query_spec spec;
      octets_t names[$];
      octets_t name;
      logic [39:0] fingerprint;
      bit fresh;
      int kind;
      int kind_count [4] = '{0, 0, 0, 0};
      int warmup;
      int measured;
      int tail;
      int answers;
      int in_cycles;
      int out_cycles;
      int in_idle;
      real egress_rate;
      real stall_share;
      real ingress_rate;
      real cycles_per_answer;

      set_rate_class(0, 7, 15, 63);
      reg_write(REG_ANSWER_TTL, content_rng.word32());
      random_sinkholes();

      // short sinkhole names, each in a policy slot of its own
      while (names.size() < 8) begin
        name = content_rng.name(content_rng.range(3, 6), 63, 30);
        fingerprint = name_fingerprint(name);
        fresh = !model.policy_mem[0][fingerprint[7:0]][63] || !model.policy_mem[1][fingerprint[15:8]][63];
        foreach (names[i])
          if (name_fingerprint(names[i]) == fingerprint)
            fresh = 1'b0;
        if (fresh) begin
          install_name(name, ACTION_SINKHOLE, 0, names.size());
          names.push_back(name);
        end
      end

      // back-to-back A and AAAA questions over both families, two beats over IPv4 and three over IPv6
      ready_percent = 100;
      valid_gap_percent = 0;
      warmup = 16;
      measured = 320;
      tail = 16;
      set_window(frames_queued + warmup, measured);
      for (int i = 0; i < warmup + measured + tail; i++) begin
        kind = content_rng.below(4);
        spec = minimum_spec(names[content_rng.below(names.size())], {96'h0, content_rng.word32()});
        spec.ipv6 = kind[1];
        spec.qtype = kind[0] ? 16'd28 : 16'd1;
        if (spec.ipv6) begin
          spec.client_addr = {content_rng.next(), content_rng.next()};
          spec.server_addr = {content_rng.next(), content_rng.next()};
        end
        if (i >= warmup && i < warmup + measured)
          kind_count[kind]++;
        void'(queue_spec(spec));
      end
      wait_idle();

      answers = window_answers;
      in_cycles = window_in_last - window_in_first + 1;
      out_cycles = window_out_last - window_out_first + 1;
      in_idle = in_cycles - window_in_beats - window_in_stalls;
      checks++;
      if (window_verdicts != measured || answers != measured)
        fail($sformatf("answer phase: %0d verdicts, %0d answers of %0d queries", window_verdicts, answers, measured));
      foreach (kind_count[i])
        if (kind_count[i] == 0)
          fail("answer phase has no query of one family and question type");
      $display("answer phase: %0d answers (IPv4 A %0d, IPv4 AAAA %0d, IPv6 A %0d, IPv6 AAAA %0d)",
               answers, kind_count[0], kind_count[1], kind_count[2], kind_count[3]);
      $display("answer phase: %0d beats in over %0d cycles (%0d waiting, %0d idle), %0d beats out over %0d cycles",
               window_in_beats, in_cycles, window_in_stalls, in_idle, window_out_beats, out_cycles);
      egress_rate = real'(window_out_beats) / real'(out_cycles);
      stall_share = real'(window_in_stalls) / real'(in_cycles);
      ingress_rate = real'(window_in_beats) / real'(in_cycles);
      cycles_per_answer = real'(out_cycles) / real'(answers);
      $display("FIGURE answer_egress_beats_per_cycle %0.4f", egress_rate);
      $display("FIGURE answer_ingress_stall_share %0.4f", stall_share);
      $display("FIGURE answer_ingress_beats_per_cycle %0.4f", ingress_rate);
      $display("FIGURE answer_cycles_per_answer %0.4f", cycles_per_answer);
      $display("FIGURE answer_egress_beats_per_answer %0.4f", real'(window_out_beats) / real'(answers));
      // the stall share, ingress rate and cycles per answer follow the traffic's share of three-beat IPv6
      // queries, which differs between builds of the same seed, so they stay figures
      rate_at_least("answer egress beats per cycle", egress_rate, ANSWER_EGRESS_BEATS_PER_CYCLE);
      clear_window();
    endtask

    // a name whose fingerprint has a free policy slot and differs from every name in taken
    task install_fresh_name(int shortest, int longest, int action, int rate_class, int sinkhole, ref octets_t taken[$],
                            output octets_t name);
      logic [39:0] fingerprint;
      bit fresh;
      do begin
        name = content_rng.name(content_rng.range(shortest, longest), 63, 30);
        fingerprint = name_fingerprint(name);
        fresh = !model.policy_mem[0][fingerprint[7:0]][63] || !model.policy_mem[1][fingerprint[15:8]][63];
        foreach (taken[i])
          if (name_fingerprint(taken[i]) == fingerprint)
            fresh = 1'b0;
      end while (!fresh);
      install_name(name, action, rate_class, sinkhole);
      taken.push_back(name);
    endtask

    task install_short_name(int action, int rate_class, int sinkhole, ref octets_t taken[$], output octets_t name);
      install_fresh_name(3, 6, action, rate_class, sinkhole, taken, name);
    endtask

    task test_response_rate();
      query_spec spec;
      octets_t taken[$];
      octets_t sinkhole_names[4];
      octets_t forward_name;
      octets_t drop_name;
      octets_t over_name;
      string pattern;
      int expected_kinds [6];
      verdict_e verdict;
      int warmup;
      int measured;
      int tail;
      int repeats;
      int in_cycles;
      int out_cycles;
      real ingress_rate;
      real egress_rate;
      real cycles_per_query;
      mix_rate_t specified;

      set_rate_class(0, 7, 15, 63);
      set_rate_class(1, 0, 0, 0);
      reg_write(REG_ANSWER_TTL, content_rng.word32());
      random_sinkholes();
      foreach (sinkhole_names[i])
        install_short_name(ACTION_SINKHOLE, 0, i, taken, sinkhole_names[i]);
      install_short_name(ACTION_ALLOW, 0, 0, taken, forward_name);
      install_short_name(ACTION_DROP, 0, 0, taken, drop_name);
      install_short_name(ACTION_RATE_LIMIT, 1, 0, taken, over_name);
      ready_percent = 100;
      valid_gap_percent = 0;

      // back-to-back answers with m_axis_tready low around each start, over IPv4, IPv6 and both
      set_window(frames_queued, 480);
      stall_windows = 0;
      for (int family = 0; family < 3; family++) begin
        start_stall_step = 0;
        for (int i = 0; i < 160; i++) begin
          spec = minimum_spec(sinkhole_names[content_rng.below(4)], {96'h0, content_rng.word32()});
          spec.ipv6 = (family == 2) ? content_rng.chance(50) : family == 1;
          spec.qtype = content_rng.chance(50) ? 16'd28 : 16'd1;
          if (spec.ipv6) begin
            spec.client_addr = {content_rng.next(), content_rng.next()};
            spec.server_addr = {content_rng.next(), content_rng.next()};
          end
          void'(queue_spec(spec));
        end
        wait_idle();
        start_stall_step = -1;
      end
      checks++;
      if (window_answers != 480 || stall_windows < 240)
        fail($sformatf("start back-pressure: %0d answers of 480, %0d stall windows", window_answers, stall_windows));
      $display("start back-pressure: %0d answers, %0d windows of m_axis_tready low", window_answers, stall_windows);
      clear_window();

      // repeated mixes at line rate, each measured over a whole number of patterns
      foreach (case_mix_pattern[mix]) begin
        pattern = case_mix_pattern[mix];
        warmup = 192;
        measured = 384;
        tail = 24;
        repeats = measured / pattern.len();
        foreach (expected_kinds[kind])
          expected_kinds[kind] = 0;
        for (int i = 0; i < pattern.len(); i++) begin
          case (pattern.substr(i, i))
            "A": expected_kinds[VERDICT_ANSWER_A] += repeats;
            "N": expected_kinds[VERDICT_ANSWER_NODATA] += repeats;
            "F": expected_kinds[VERDICT_FORWARD] += repeats;
            "D": expected_kinds[VERDICT_DROP] += repeats;
            default: begin
              expected_kinds[VERDICT_DROP] += repeats / 2;
              expected_kinds[VERDICT_TRUNCATED] += repeats / 2;
            end
          endcase
        end
        set_window(frames_queued + warmup, measured);
        for (int i = 0; i < warmup + measured + tail; i++) begin
          case (pattern.substr(i % pattern.len(), i % pattern.len()))
            "A": spec = minimum_spec(sinkhole_names[content_rng.below(4)], {96'h0, content_rng.word32()});
            "N": begin
              spec = minimum_spec(sinkhole_names[content_rng.below(4)], {96'h0, content_rng.word32()});
              spec.qtype = 16'd15;
            end
            "F": spec = minimum_spec(forward_name, {96'h0, content_rng.word32()});
            "D": spec = minimum_spec(drop_name, {96'h0, content_rng.word32()});
            default: spec = minimum_spec(over_name, {96'h0, content_rng.word32()});
          endcase
          void'(queue_spec(spec));
        end
        wait_idle();

        checks++;
        if (window_verdicts != measured)
          fail($sformatf("mix %s: %0d verdicts of %0d queries", case_mix_name[mix], window_verdicts, measured));
        foreach (expected_kinds[kind]) begin
          checks++;
          verdict = verdict_e'(kind);
          if (window_kinds[kind] != expected_kinds[kind])
            fail($sformatf("mix %s: %0d verdicts %s, %0d expected", case_mix_name[mix], window_kinds[kind],
                           verdict.name(), expected_kinds[kind]));
        end

        in_cycles = window_in_last - window_in_first + 1;
        out_cycles = window_out_last - window_out_first + 1;
        $display("mix %s: %0d queries, %0d beats in over %0d cycles (%0d waiting), %0d beats out over %0d cycles",
                 case_mix_name[mix], measured, window_in_beats, in_cycles, window_in_stalls, window_out_beats, out_cycles);
        ingress_rate = real'(window_in_beats) / real'(in_cycles);
        egress_rate = real'(window_out_beats) / real'(out_cycles);
        cycles_per_query = real'(in_cycles) / real'(measured);
        $display("FIGURE %s_ingress_beats_per_cycle %0.4f", case_mix_name[mix], ingress_rate);
        $display("FIGURE %s_egress_beats_per_cycle %0.4f", case_mix_name[mix], egress_rate);
        $display("FIGURE %s_cycles_per_query %0.4f", case_mix_name[mix], cycles_per_query);
        checks++;
        if (!mix_rates.exists(case_mix_name[mix])) begin
          fail($sformatf("mix %s has no specified rate", case_mix_name[mix]));
        end else begin
          specified = mix_rates[case_mix_name[mix]];
          rate_at_most({"mix ", case_mix_name[mix], " cycles per query"}, cycles_per_query, specified.cycles_per_query);
          rate_at_least({"mix ", case_mix_name[mix], " ingress beats per cycle"}, ingress_rate,
                        specified.ingress_beats_per_cycle);
          rate_at_least({"mix ", case_mix_name[mix], " egress beats per cycle"}, egress_rate,
                        specified.egress_beats_per_cycle);
        end
        clear_window();
      end
    endtask

    task test_random();
      logic [39:0] fingerprint;
      logic [31:0] bucket;
      int ready_choices [4] = '{100, 70, 35, 90};
      int touched[$];

      set_rate_class(0, 3, 6, 8);
      set_rate_class(1, 1, 2, 2);
      set_rate_class(2, 0, 0, 0);
      set_rate_class(3, 7, 15, 63);
      for (int c = 4; c < 8; c++)
        set_rate_class(c, content_rng.below(8), content_rng.below(16), content_rng.below(64));
      reg_write(REG_CONFIG, 32'(content_rng.below(8)));
      reg_write(REG_ANSWER_TTL, content_rng.word32());
      random_sinkholes();
      for (int i = 2; i < CASE_NAME_COUNT; i++)
        install_name(case_names[i], i % 4, content_rng.below(8), content_rng.below(8));

      // way 0 wins when both ways hit, and an entry without its valid bit misses
      fingerprint = name_fingerprint(case_names[0]);
      set_policy(0, int'(fingerprint[7:0]), policy_entry(fingerprint, ACTION_ALLOW, 3, 0, '0));
      set_policy(1, int'(fingerprint[15:8]), policy_entry(fingerprint, ACTION_DROP, 3, 0, '0));
      fingerprint = name_fingerprint(case_names[1]);
      set_policy(0, int'(fingerprint[7:0]), policy_entry(fingerprint, ACTION_DROP, 3, 0, '0) & ~(64'h1 << 63));

      tuser_noise = 1'b1;
      valid_gap_percent = 10;
      for (int i = 0; i < 1200; i++)
        void'(queue_random(50, 12, 4));
      while (ingress_beats.size() > 0) begin
        wait_cycles(content_rng.range(150, 600));
        tick_requests++;
        ready_percent = ready_choices[content_rng.below(4)];
      end
      ready_percent = 100;
      wait_idle();

      // table contents after the traffic
      for (int index = 0; index < 4096; index++) begin
        bucket = model.get_bucket(index);
        if (bucket[31])
          touched.push_back(index);
      end
      for (int i = 0; i < 24 && touched.size() > 0; i++)
        reg_expect(REG_BUCKET + 16'(touched[content_rng.below(touched.size())]));
      for (int i = 0; i < 8; i++)
        reg_expect(REG_POLICY + 16'(content_rng.below(1024)));
    endtask

    // one query whose refill can see the count before or after a tick driven offset cycles after its last beat
    task tick_trial(octets_t name, logic [127:0] client, int offset, octets_t over_name,
                              logic [127:0] over_client, output int outcome);
      int index;
      index = bucket_of(name, client, 1'b0);
      wait_idle();
      reg_write(REG_BUCKET + 16'(index), {1'b1, 1'b0, tag_of(name, client, 1'b0), 14'd0, model.ms_count});
      while (!model.slip) begin
        void'(queue_spec(minimum_spec(over_name, over_client)));
        wait_idle();
      end
      branch_armed = 1'b1;
      branch_matched = -1;
      forced_tick_offset = offset;
      void'(queue_spec(minimum_spec(name, client)));
      wait_idle();
      if (branch_matched < 0)
        fail("tick test query gave no output");
      model = branch_models[branch_matched];
      branch_models[0] = null;
      branch_models[1] = null;
      reg_expect(REG_BUCKET + 16'(index));
      outcome = branch_matched;
    endtask

    task test_buckets();
      octets_t tight_name;
      octets_t refill_name;
      octets_t slow_name;
      octets_t consume_name;
      octets_t tick_name;
      octets_t over_name;
      logic [127:0] client_a;
      logic [127:0] client_b;
      logic [127:0] client_c;
      logic [127:0] client_d;
      logic [127:0] client_s;
      logic [127:0] client_t;
      logic [127:0] over_client;
      logic [127:0] sweep_clients[$];
      int index_a;
      int index_d;
      int index_s;
      int tag_a;
      int outcome;
      int distance;
      int refill_steps [4] = '{1, 2, 3, 6};
      string side [2] = '{"before", "after"};

      tight_name = case_names[3];
      refill_name = case_names[4];
      slow_name = case_names[5];
      consume_name = case_names[6];
      tick_name = case_names[7];
      over_name = case_names[8];
      set_rate_class(1, 1, 4, 3);
      set_rate_class(2, 1, 8, 4);
      set_rate_class(3, 1, 0, 1);
      set_rate_class(4, 0, 0, 40);
      set_rate_class(5, 1, 8, 1);
      set_rate_class(6, 0, 0, 0);
      install_name(tight_name, ACTION_RATE_LIMIT, 1, 0);
      install_name(refill_name, ACTION_RATE_LIMIT, 2, 0);
      install_name(slow_name, ACTION_RATE_LIMIT, 3, 0);
      install_name(consume_name, ACTION_RATE_LIMIT, 4, 0);
      install_name(tick_name, ACTION_RATE_LIMIT, 5, 0);
      install_name(over_name, ACTION_RATE_LIMIT, 6, 0);
      ready_percent = 100;
      valid_gap_percent = 0;

      // back-to-back queries on one bucket
      client_a = client_of(0, 1'b0);
      index_a = bucket_of(tight_name, client_a, 1'b0);
      tag_a = int'(tag_of(tight_name, client_a, 1'b0));
      repeat (12)
        void'(queue_spec(minimum_spec(tight_name, client_a)));
      wait_idle();
      reg_expect(REG_BUCKET + 16'(index_a));

      // both halves of one word, alternating at line rate
      client_b = find_client(tight_name, index_a ^ 32'h800, 32'hFFF, -1, 0);
      reg_write(REG_BUCKET + 16'(index_a), 32'h0);
      for (int i = 0; i < 16; i++)
        void'(queue_spec(minimum_spec(tight_name, i[0] ? client_b : client_a)));
      wait_idle();
      reg_expect(REG_BUCKET + 16'(index_a));
      reg_expect(REG_BUCKET + 16'(index_a ^ 32'h800));

      // two flows on one index with different tags, both over the limit
      client_c = find_client(tight_name, index_a, 32'hFFF, tag_a, 0);
      reg_write(REG_BUCKET + 16'(index_a), 32'h0);
      set_window(frames_queued, 20);
      for (int i = 0; i < 20; i++)
        void'(queue_spec(minimum_spec(tight_name, i[0] ? client_c : client_a)));
      wait_idle();
      checks++;
      if (window_passes > 3)
        fail($sformatf("colliding flows passed %0d queries against a burst of 3", window_passes));
      $display("colliding tags: %0d of 20 alternating queries passed, burst 3", window_passes);
      clear_window();
      reg_expect(REG_BUCKET + 16'(index_a));

      // refill over time
      client_d = client_of(1, 1'b0);
      index_d = bucket_of(refill_name, client_d, 1'b0);
      repeat (6)
        void'(queue_spec(minimum_spec(refill_name, client_d)));
      wait_idle();
      foreach (refill_steps[step]) begin
        tick_requests = refill_steps[step];
        wait_idle();
        repeat (6)
          void'(queue_spec(minimum_spec(refill_name, client_d)));
        wait_idle();
        reg_expect(REG_BUCKET + 16'(index_d));
      end

      // a tick in the cycle of the refill, with the word away from the sweep pointer
      client_t = '0;
      for (int candidate = 0; candidate < 4096; candidate++) begin
        client_t = {96'h0, 8'd10, 8'd200, 8'(candidate >> 8), 8'(candidate)};
        distance = (bucket_of(tick_name, client_t, 1'b0) - int'(model.sweep_ptr)) & 32'h7FF;
        if (distance > 64 && distance < 1900)
          break;
      end
      over_client = client_of(2, 1'b0);
      for (int offset = 2; offset <= 9; offset++) begin
        tick_trial(tick_name, client_t, offset, over_name, over_client, outcome);
        $display("tick driven %0d cycles after the last question beat: refill used the count %s it",
                 offset, side[outcome]);
        checks++;
        // the tick is high in cycle offset + 1, counted from the acceptance cycle
        if (offset + 1 <= 5 && outcome != 1)
          fail($sformatf("a tick in cycle %0d did not count for the refill", offset + 1));
        if (offset + 1 >= 7 && outcome != 0)
          fail($sformatf("a tick in cycle %0d counted for the refill", offset + 1));
      end

      // sweep visits next to queries on the same words
      for (int j = 0; j < 8; j++)
        sweep_clients.push_back(find_client(consume_name, int'(model.sweep_ptr + 11'(j)), 32'h7FF, -1, 1000 * j));
      for (int i = 0; i < 64; i++)
        void'(queue_spec(minimum_spec(consume_name, sweep_clients[i % 8])));
      for (int t = 0; t < 4; t++) begin
        wait_cycles(30);
        forced_tick_cycle = cycle;
      end
      wait_idle();
      foreach (sweep_clients[j])
        void'(queue_spec(minimum_spec(consume_name, sweep_clients[j])));
      wait_idle();
      foreach (sweep_clients[j])
        reg_expect(REG_BUCKET + 16'(bucket_of(consume_name, sweep_clients[j], 1'b0)));

      // aging sweep, and a client slower than the stamp wrap
      client_s = '0;
      for (int candidate = 0; candidate < 4096; candidate++) begin
        client_s = {96'h0, 8'd10, 8'd201, 8'(candidate >> 8), 8'(candidate)};
        distance = (bucket_of(slow_name, client_s, 1'b0) - int'(model.sweep_ptr)) & 32'h7FF;
        if (distance > 8 && distance < 2000)
          break;
      end
      index_s = bucket_of(slow_name, client_s, 1'b0);
      void'(queue_spec(minimum_spec(slow_name, client_s)));
      void'(queue_spec(minimum_spec(slow_name, client_s)));
      quiet_ticks(1100, 10);
      reg_expect(REG_BUCKET + 16'(index_s));
      quiet_ticks(1000, 10);
      reg_expect(REG_BUCKET + 16'(index_s));
      for (int round = 0; round < 2; round++) begin
        set_window(frames_queued, 1);
        void'(queue_spec(minimum_spec(slow_name, client_s)));
        wait_idle();
        checks++;
        if (window_passes != 1)
          fail("a query 2100 ms after the last one on a slow class did not pass");
        clear_window();
        if (round == 0) begin
          quiet_ticks(2100, 10);
          reg_expect(REG_BUCKET + 16'(index_s));
        end
      end
      $display("stamp wrap: queries 2100 ms apart on a class of one token per 256 ms passed");
    endtask

    task test_answers();
      query_spec spec;
      octets_t long_names[$];
      int long_lengths [7] = '{255, 254, 253, 200, 171, 128, 64};
      int largest_latency;
      int pick;

      set_rate_class(0, 7, 15, 63);
      set_rate_class(1, 0, 0, 0);
      reg_write(REG_ANSWER_TTL, content_rng.word32());
      random_sinkholes();
      for (int index = 0; index < 8; index++)
        install_name(case_names[10 + index], ACTION_SINKHOLE, 0, index);
      install_name(case_names[18], ACTION_SINKHOLE, 1, 3);
      install_name(case_names[19], ACTION_RATE_LIMIT, 1, 0);
      foreach (long_lengths[i]) begin
        long_names.push_back(content_rng.name(long_lengths[i], 63, 40));
        install_name(long_names[i], ACTION_SINKHOLE, 0, i);
      end

      // the IPv6 shadow is shared, and word 3 commits to its own entry
      for (int word = 0; word < 3; word++)
        reg_write(REG_SINKHOLE_V6 + 16'(4 * 2 + word), content_rng.word32());
      reg_write(REG_SINKHOLE_V6 + 16'(4 * 6 + 3), content_rng.word32());
      for (int word = 0; word < 4; word++) begin
        reg_expect(REG_SINKHOLE_V6 + 16'(4 * 2 + word));
        reg_expect(REG_SINKHOLE_V6 + 16'(4 * 6 + word));
      end

      // every response type alone, for both families, with and without a tag
      ready_percent = 100;
      valid_gap_percent = 0;
      largest_latency = 0;
      for (int family = 0; family < 2; family++) begin
        for (int with_tag = 0; with_tag < 2; with_tag++) begin
          for (int kind = 0; kind < 6; kind++) begin
            spec = random_spec(0, 4);
            retarget(spec, family[0], with_tag[0], 4);
            spec.trailer = {};
            spec.name = case_names[10 + content_rng.below(8)];
            spec.qclass = 16'd1;
            case (kind)
              0: spec.qtype = 16'd1;
              1: spec.qtype = 16'd28;
              2: spec.qtype = 16'd15;
              3: spec.qclass = 16'd3;
              4: spec.name = case_names[18];
              default: spec.name = case_names[19];
            endcase
            while (kind >= 4 && !model.slip) begin
              void'(queue_spec(minimum_spec(case_names[19], client_of(5, 1'b0))));
              wait_idle();
            end
            latency_check_armed = 1'b1;
            void'(queue_spec(spec));
            wait_idle();
            if (last_latency > largest_latency)
              largest_latency = last_latency;
          end
        end
      end
      $display("single responses: largest latency %0d cycles", largest_latency);

      // answers whose udp sum makes a zero checksum, which goes out as 0xFFFF
      for (int family = 0; family < 2; family++) begin
        spec = random_spec(0, 4);
        retarget(spec, family[0], content_rng.chance(50), 4);
        spec.trailer = {};
        spec.name = case_names[12];
        spec.qtype = family[0] ? 16'd28 : 16'd1;
        spec.qclass = 16'd1;
        spec.dns_id = 16'h0;
        spec.dns_id = response_checksum(spec, family[0] ? VERDICT_ANSWER_AAAA : VERDICT_ANSWER_A, 2);
        checks++;
        if (response_checksum(spec, family[0] ? VERDICT_ANSWER_AAAA : VERDICT_ANSWER_A, 2) != 16'hFFFF)
          fail("no zero-sum answer could be built");
        void'(queue_spec(spec));
        wait_idle();
      end

      // long names, trailers and flags under back-pressure
      ready_percent = 80;
      tuser_noise = 1'b1;
      for (int i = 0; i < 160; i++) begin
        spec = random_spec(0, 12);
        pick = content_rng.below(10);
        spec.name = (pick < 7) ? long_names[content_rng.below(long_names.size())] : case_names[10 + content_rng.below(10)];
        while (spec.full_length() > 512)
          void'(spec.trailer.pop_back());
        void'(queue_spec(spec));
      end
      wait_idle();

      // sinkhole address writes between answers
      version_entry = 5;
      v4_versions = {model.sinkhole_v4[5]};
      v6_versions = {model.sinkhole_v6[5]};
      for (int version = 1; version <= 6; version++) begin
        v4_versions.push_back(content_rng.word32());
        v6_versions.push_back({content_rng.next(), content_rng.next()});
      end
      v4_committed = 0;
      v6_committed = 0;
      v4_started = 0;
      v6_started = 0;
      v4_seen = 0;
      v6_seen = 0;
      version_answers = 0;
      version_active = 1'b1;
      ready_percent = 75;
      for (int version = 1; version <= 6; version++) begin
        for (int i = 0; i < 100; i++) begin
          spec = random_spec(0, 12);
          spec.name = case_names[15];
          spec.qclass = 16'd1;
          spec.qtype = content_rng.chance(50) ? 16'd1 : 16'd28;
          void'(queue_spec(spec));
        end
        wait_cycles(content_rng.range(20, 80));
        for (int word = 0; word < 3; word++)
          reg_write(REG_SINKHOLE_V6 + 16'(4 * 5 + word), v6_versions[version][127 - 32 * word -: 32]);
        v6_started = version;
        reg_write(REG_SINKHOLE_V6 + 16'(4 * 5 + 3), v6_versions[version][31:0]);
        v6_committed = version;
        v4_started = version;
        reg_write(REG_SINKHOLE_V4 + 16'd5, v4_versions[version]);
        v4_committed = version;
      end
      wait_idle();
      version_active = 1'b0;
      checks++;
      if (v4_seen == 0 || v6_seen == 0)
        fail("no answer carried a rewritten sinkhole address");
      $display("sinkhole writes under traffic: %0d answers, last versions A %0d, AAAA %0d", version_answers, v4_seen, v6_seen);
    endtask

    task clear_status();
      reg_write(REG_STATUS, 32'h1F);
    endtask

    function logic [15:0] response_checksum(query_spec spec, verdict_e verdict, int sinkhole);
      rrl_query query;
      octets_t response;
      int udp;
      query = new();
      query.bytes = spec.frame();
      query.tuser = spec.tuser();
      query.beats = (query.bytes.size() + 31) / 32;
      query.frame_error = FRAME_OK;
      query.walk = walk_question(query.bytes, query.tuser, 1'b0);
      response = build_response(query, verdict, model.sinkhole_v4[sinkhole], model.sinkhole_v6[sinkhole], model.answer_ttl);
      udp = spec.ethernet_length() + (spec.ipv6 ? 40 : 20);
      return {response[udp + 6], response[udp + 7]};
    endfunction

    function query_spec plain_spec(int client_index);
      query_spec spec;
      spec = random_spec(0, 8);
      spec.trailer = {};
      spec.arcount = 16'd0;
      spec.client_addr = client_of(client_index, spec.ipv6);
      return spec;
    endfunction

    // wire-format name from the offsets of its length bytes, the last offset holding the zero
    function octets_t name_of_stops(int stops[$], bit zero_data);
      octets_t encoded;
      int label_length;
      for (int i = 0; i + 1 < stops.size(); i++) begin
        label_length = stops[i + 1] - stops[i] - 1;
        encoded.push_back(8'(label_length));
        repeat (label_length)
          encoded.push_back(zero_data ? 8'h00 : content_rng.name_byte(30));
      end
      encoded.push_back(8'h00);
      return encoded;
    endfunction

    // labels of 1 to 63 bytes up to a stop at offset, which is at least 2 past the last stop
    function void fill_stops(ref int stops[$], input int offset);
      int gap;
      while (offset - stops[$] > 64) begin
        gap = content_rng.range(2, 64);
        if (offset - stops[$] - gap < 2)
          gap = offset - stops[$] - 2;
        stops.push_back(stops[$] + gap);
      end
      stops.push_back(offset);
    endfunction

    function void expect_walk(query_spec spec, bit too_long);
      octets_t frame;
      walk_t walk;
      frame = spec.frame();
      walk = walk_question(frame, spec.tuser(), 1'b0);
      checks++;
      if (too_long && walk.status != WALK_NAME_TOO_LONG)
        fail($sformatf("model does not drop a %0d-byte name as too long", spec.name.size()));
      if (!too_long && (walk.status != WALK_OK || walk.name_length != spec.name.size()))
        fail($sformatf("model does not end a %0d-byte name within the limit", spec.name.size()));
    endfunction

    task test_name_limits();
      query_spec spec;
      query_spec queries[$];
      int stops[$];
      int tail[$];
      int lanes[$];
      int start;
      int limit_lane;
      int block;
      int position;
      int base;
      int entry_lane;
      int landing;
      int sinkhole;

      set_rate_class(0, 7, 15, 63);
      random_sinkholes();
      ready_percent = 100;
      valid_gap_percent = 0;
      clear_status();
      sinkhole = 0;

      // length limit crossed at and around its lane in every layout
      // The limit lane is fixed by the DNS offset (21, 25, 9 or 13), so each tail is
      // given from lane 0 of the limit's beat (block). A tail that ends below offset 255
      // gives a name of at most 255 bytes, which is answered. The others are too long.
      for (int layout = 0; layout < 4; layout++) begin
        for (int kind = 0; kind < 13; kind++) begin
          spec = plain_spec(kind);
          spec.ipv6 = layout[1];
          spec.vlan = layout[0];
          spec.client_addr = client_of(kind, spec.ipv6);
          start = spec.dns_offset() + 12;
          limit_lane = (start + 255) % 32;
          block = 255 - limit_lane;
          case (kind)
            0:  tail = '{block - 20, block, 254};
            1:  tail = '{block - 30, 254};
            2:  tail = '{block - 10, block + limit_lane / 2, 254};
            3:  tail = '{block - 3, block + limit_lane - 3, 254};
            4:  tail = '{block + 5, 254};
            5:  tail = '{block - 7, 253};
            6:  tail = '{block + 2, 255};
            7:  tail = '{block - 12, 255};
            8:  tail = '{block + 1, block + 31};
            9:  tail = '{block - 2, block + 31};
            10: tail = '{block + 3, 256, block + 31};
            11: tail = '{block + 4, block + 32};
            default: tail = '{block - 25, block + 32};
          endcase
          stops = '{0};
          fill_stops(stops, tail[0]);
          for (int i = 1; i < tail.size(); i++)
            stops.push_back(tail[i]);
          spec.name = name_of_stops(stops, 1'b0);
          spec.qtype = content_rng.chance(50) ? 16'd1 : 16'd28;
          spec.qclass = 16'd1;
          expect_walk(spec, tail[$] >= 255);
          if (tail[$] < 255)
            install_name(spec.name, ACTION_SINKHOLE, 0, sinkhole++ % 8);
          queries.push_back(spec);
        end
      end

      // every lane of the beat before the limit's beat jumping below, at or past the limit
      for (int layout = 0; layout < 4; layout++) begin
        for (int lane = 0; lane < 32; lane++) begin
          for (int past = 0; past < 2; past++) begin
            spec = plain_spec(lane);
            spec.ipv6 = layout[1];
            spec.vlan = layout[0];
            spec.client_addr = client_of(lane, spec.ipv6);
            start = spec.dns_offset() + 12;
            limit_lane = (start + 255) % 32;
            block = 255 - limit_lane;
            landing = (past == 1) ? limit_lane + lane % (33 - limit_lane) : lane % limit_lane;
            if (landing == limit_lane - 2)
              landing = limit_lane - 1;
            stops = '{0};
            fill_stops(stops, block - 32 + lane);
            stops.push_back(block + landing);
            if (block + landing < 254)
              stops.push_back(254);
            spec.name = name_of_stops(stops, lane[0]);
            expect_walk(spec, past == 1);
            queries.push_back(spec);
          end
        end
      end

      // a zero past the limit reached inside the limit's beat, from each earlier lane of its group
      for (int layout = 0; layout < 4; layout++) begin
        spec = plain_spec(0);
        spec.ipv6 = layout[1];
        spec.vlan = layout[0];
        start = spec.dns_offset() + 12;
        limit_lane = (start + 255) % 32;
        block = 255 - limit_lane;
        for (int zero_lane = limit_lane; zero_lane < 32; zero_lane++) begin
          for (int entry_lane = 8 * (zero_lane / 8); entry_lane <= zero_lane - 2; entry_lane++) begin
            spec = plain_spec(entry_lane);
            spec.ipv6 = layout[1];
            spec.vlan = layout[0];
            spec.client_addr = client_of(entry_lane, spec.ipv6);
            stops = '{0};
            fill_stops(stops, block + content_rng.range(0, 6));
            stops.push_back(block + entry_lane);
            stops.push_back(block + zero_lane);
            spec.name = name_of_stops(stops, 1'b0);
            expect_walk(spec, 1'b1);
            queries.push_back(spec);
          end
        end
      end

      // zero bytes in every lane behind a label, entered by the carry alone and after a hop
      for (int layout = 0; layout < 4; layout++) begin
        for (int hop = 0; hop < 2; hop++) begin
          lanes = {};
          for (int lane = 0; lane < 32; lane++)
            lanes.push_back(lane);
          while (lanes.size() > 0) begin
            spec = plain_spec(lanes[0]);
            spec.ipv6 = layout[1];
            spec.vlan = layout[0];
            spec.client_addr = client_of(lanes[0], spec.ipv6);
            start = spec.dns_offset() + 12;
            position = start;
            stops = '{0};

            // room for one more beat and the zero
            while (lanes.size() > 0 && position - start <= 150) begin
              base = (position / 32 + 1) * 32;
              entry_lane = (hop == 1 && lanes[0] >= 2) ? content_rng.range(0, lanes[0] - 2) : lanes[0];
              if (base + entry_lane - position < 2)
                base += 32;
              stops.push_back(base + entry_lane - start);
              if (entry_lane != lanes[0])
                stops.push_back(base + lanes[0] - start);
              position = base + lanes.pop_front();
            end
            stops.push_back(position + content_rng.range(2, 40) - start);
            spec.name = name_of_stops(stops, 1'b1);
            spec.qtype = content_rng.chance(50) ? 16'd1 : 16'd28;
            spec.qclass = 16'd1;
            expect_walk(spec, 1'b0);
            install_name(spec.name, ACTION_SINKHOLE, 0, sinkhole++ % 8);
            queries.push_back(spec);
          end
        end
      end

      foreach (queries[i])
        void'(queue_spec(queries[i]));
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();
    endtask

    // names of 256 to 295 bytes whose walk passes the limit in beat 9 or 10, in a frame that a new
    // start of frame cuts and in one of seventeen beats
    task test_long_name_frames();
      query_spec spec;
      int stops[$];
      int limit_beat;
      int first_past;
      int previous;
      int beats_seen [2];
      logic [31:0] status;
      logic [31:0] received;
      logic [31:0] dropped;
      logic [31:0] received_now;
      logic [31:0] dropped_now;
      logic [31:0] expected;
      string frame_kind;

      set_rate_class(0, 7, 15, 63);
      install_name(case_names[11], ACTION_ALLOW, 0, 0);
      ready_percent = 100;
      valid_gap_percent = 0;
      beats_seen = '{0, 0};
      reg_read(REG_RECEIVED, received);
      reg_read(REG_DROPPED, dropped);

      for (int length = 256; length <= 295; length++) begin
        for (int cut = 1; cut >= 0; cut--) begin
          spec = plain_spec(length % 12);
          spec.ipv6 = 1'b0;
          spec.vlan = 1'b0;
          spec.client_addr = client_of(length % 12, 1'b0);

          // first length byte at or past name offset 255, in beat 9 (offsets up to 265) or beat 10
          limit_beat = (length < 269 || (length + cut) % 2 == 0) ? 9 : 10;
          do begin
            if (limit_beat == 9)
              first_past = content_rng.range(255, length - 1 < 265 ? length - 1 : 265);
            else
              first_past = content_rng.range(266, length - 1);
          end while (first_past == length - 2);
          previous = content_rng.range(first_past - 64, (first_past - 2 < 254) ? first_past - 2 : 254);
          stops = '{0};
          fill_stops(stops, previous);
          stops.push_back(first_past);
          if (first_past < length - 1)
            fill_stops(stops, length - 1);
          spec.name = name_of_stops(stops, 1'b0);
          expect_walk(spec, 1'b1);
          checks++;
          if (spec.name.size() != length || (spec.dns_offset() + 12 + first_past) / 32 != limit_beat)
            fail($sformatf("long name of %0d bytes is built wrong", length));
          beats_seen[limit_beat - 9]++;

          clear_status();
          if (cut) begin
            while (spec.full_length() % 32 != 0)
              spec.trailer.push_back(8'(content_rng.below(256)));
            void'(queue_frame(spec.frame(), spec.tuser(), 1'b1, 1'b0));
            void'(queue_spec(minimum_spec(case_names[11], client_of(length % 12, 1'b0))));
          end else begin
            repeat (17 * 32 - spec.full_length())
              spec.trailer.push_back(8'(content_rng.below(256)));
            void'(queue_spec(spec));
          end
          wait_idle();

          // STATUS and counters checked apart from the model as well
          if (cut) begin
            expected = 32'h0000_000A;
            frame_kind = "in a cut frame";
          end else begin
            expected = 32'h0000_0004;
            frame_kind = "in a seventeen-beat frame";
          end
          reg_read(REG_STATUS, status);
          reg_read(REG_RECEIVED, received_now);
          reg_read(REG_DROPPED, dropped_now);
          checks++;
          if (status !== expected)
            fail($sformatf("%0d-byte name %s, limit passed in beat %0d: STATUS reads %h, expected %h", length,
                           frame_kind, limit_beat, status, expected));
          checks++;
          if (received_now - received != 32'(cut + 1) || dropped_now - dropped != 32'd1)
            fail($sformatf("%0d-byte name %s: RECEIVED rose by %0d and DROPPED by %0d", length, frame_kind,
                           received_now - received, dropped_now - dropped));
          received = received_now;
          dropped = dropped_now;
          reg_expect(REG_STATUS);
        end
      end
      check_counters();
      $display("long names: %0d cases passing the limit in beat 9, %0d in beat 10", beats_seen[0], beats_seen[1]);
    endtask

    task test_malformed();
      query_spec spec;
      octets_t frame;
      octets_t name;
      int index;
      int too_long [4] = '{256, 257, 300, 400};
      int length_case;

      set_rate_class(0, 7, 15, 63);
      set_rate_class(1, 1, 0, 1);
      set_rate_class(2, 0, 0, 0);
      install_name(case_names[3], ACTION_RATE_LIMIT, 1, 0);
      install_name(case_names[4], ACTION_RATE_LIMIT, 2, 0);
      ready_percent = 100;
      valid_gap_percent = 0;

      // names over 255 bytes, and one of exactly 255
      clear_status();
      foreach (too_long[i]) begin
        spec = plain_spec(i);
        spec.name = content_rng.name(too_long[i], 63, 30);
        void'(queue_spec(spec));
      end
      spec = plain_spec(4);
      spec.name = content_rng.name(255, 63, 30);
      void'(queue_spec(spec));
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();

      // name end missing, and the question running past the frame end
      clear_status();
      spec = plain_spec(5);
      spec.name = content_rng.name(100, 20, 30);
      spec.cut_length = spec.dns_offset() + 12 + 50;
      void'(queue_spec(spec));
      spec = plain_spec(6);
      spec.name = {8'd48};
      repeat (10)
        spec.name.push_back(8'h61);
      spec.qtype = 16'h6161;
      spec.qclass = 16'h6161;
      void'(queue_spec(spec));
      for (int missing = 1; missing <= 4; missing++) begin
        spec = plain_spec(7);
        spec.name = case_names[2 + missing];
        spec.cut_length = spec.full_length() - missing;
        void'(queue_spec(spec));
      end
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();

      // name end in every lane, and the last QCLASS byte cut off
      // An IPv4 name without a tag starts at lane 22 of beat 1, so lengths 11 to 42 put
      // its zero byte in lanes 0 to 31 of beat 2, and each cut drops the byte at lane + 4.
      clear_status();
      for (int length = 11; length <= 42; length++) begin
        spec = plain_spec(7);
        spec.ipv6 = 1'b0;
        spec.vlan = 1'b0;
        spec.client_addr = client_of(7, 1'b0);
        spec.name = content_rng.name(length, 63, 30);
        spec.cut_length = spec.full_length() - 1;
        void'(queue_spec(spec));
      end
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();

      // one-beat, seventeen-beat and twenty-beat frames, and a legal sixteen-beat one
      clear_status();
      for (int i = 0; i < 3; i++) begin
        spec = plain_spec(8);
        spec.cut_length = 20 + 6 * i;
        void'(queue_spec(spec));
      end
      spec = plain_spec(9);
      spec.ipv6 = 1'b0;
      spec.client_addr = client_of(9, 1'b0);
      spec.name = case_names[3];
      index = bucket_of(case_names[3], spec.client_addr, 1'b0);
      foreach (too_long[length_case]) begin
        spec.trailer = {};
        repeat ((length_case < 2 ? 17 * 32 - 16 * length_case : 20 * 32) - spec.full_length())
          spec.trailer.push_back(8'(content_rng.below(256)));
        void'(queue_spec(spec));
      end
      wait_idle();
      reg_expect(REG_BUCKET + 16'(index));
      spec.trailer = {};
      repeat (512 - spec.full_length())
        spec.trailer.push_back(8'(content_rng.below(256)));
      void'(queue_spec(spec));
      wait_idle();
      reg_expect(REG_BUCKET + 16'(index));
      reg_expect(REG_STATUS);
      check_counters();

      // beats without a start of frame
      clear_status();
      spec = plain_spec(10);
      void'(queue_frame(spec.frame(), spec.tuser(), 1'b0, 1'b1));
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();
      void'(queue_spec(plain_spec(11)));
      wait_idle();

      // a start of frame inside an open frame, after and before the question end
      clear_status();
      spec = plain_spec(12);
      spec.ipv6 = 1'b0;
      spec.vlan = 1'b0;
      spec.client_addr = client_of(12, 1'b0);
      spec.name = case_names[21];
      repeat (60)
        spec.trailer.push_back(8'(content_rng.below(256)));
      frame = spec.frame();
      while (frame.size() > 64)
        void'(frame.pop_back());
      void'(queue_frame(frame, spec.tuser(), 1'b1, 1'b0));
      void'(queue_spec(plain_spec(13)));
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();
      clear_status();
      spec = plain_spec(14);
      spec.name = content_rng.name(120, 30, 30);
      frame = spec.frame();
      while (frame.size() > 64)
        void'(frame.pop_back());
      void'(queue_frame(frame, spec.tuser(), 1'b1, 1'b0));
      void'(queue_spec(plain_spec(15)));
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();

      // length bytes with the top bits set are ordinary labels in this revision
      clear_status();
      spec = plain_spec(16);
      spec.name = case_names[25];
      void'(queue_spec(spec));
      spec = plain_spec(17);
      name = {8'hC0};
      repeat (192)
        name.push_back(8'h62);
      name.push_back(8'h00);
      spec.name = name;
      void'(queue_spec(spec));
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();

      // walker and frame errors leave the slip alone
      clear_status();
      for (int i = 0; i < 3; i++) begin
        void'(queue_spec(minimum_spec(case_names[4], client_of(18, 1'b0))));
        spec = plain_spec(19);
        spec.name = content_rng.name(270, 63, 30);
        void'(queue_spec(spec));
        spec = plain_spec(20);
        spec.cut_length = 30;
        void'(queue_spec(spec));
      end
      wait_idle();
      reg_expect(REG_STATUS);
      check_counters();

      // status bits clear one at a time
      reg_write(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS);
      reg_write(REG_STATUS, 32'hFFFF_FFE0);
      reg_expect(REG_STATUS);
      reg_write(REG_STATUS, 32'h1E);
      reg_expect(REG_STATUS);
    endtask

    task test_backpressure();
      query_spec spec;
      int started_before;
      int out_before;
      int beats_in_before;
      int beats_out_before;
      int in_flight;
      int ready_choices [3] = '{100, 50, 20};

      set_rate_class(0, 7, 15, 63);
      set_rate_class(1, 0, 0, 0);
      random_sinkholes();
      for (int i = 2; i < 14; i++)
        install_name(case_names[i], i % 4, (i % 5 == 0) ? 1 : 0, i % 8);
      valid_gap_percent = 0;

      // descriptor queue full of two-beat frames
      ready_percent = 0;
      started_before = frames_started;
      out_before = frames_out;
      for (int i = 0; i < 200; i++)
        void'(queue_spec(minimum_spec(content_rng.name(content_rng.range(1, 6), 63, 30), {96'h0, content_rng.word32()})));
      wait_cycles(1500);
      in_flight = frames_started - started_before - (frames_out - out_before);
      checks++;
      if (in_flight > FLIGHT_LIMIT || in_flight < 8)
        fail($sformatf("%0d two-beat frames taken in while the egress was stopped", in_flight));

      // the bench may not read the parameter, so the queue size is taken from this count. It is one more
      // than QUERIES_IN_FLIGHT, because two frames have left the queue for the egress and the registered
      // s_axis_tready keeps one entry free.
      queue_size = in_flight - 1;
      $display("egress stopped: %0d two-beat frames taken in, descriptor queue of %0d entries", in_flight, queue_size);
      checks++;
      if (queue_size < 16 || queue_size > 32)
        fail($sformatf("descriptor queue of %0d entries, outside 16 to 32", queue_size));
      ready_percent = 100;
      wait_idle();

      // query buffer full of sixteen-beat frames
      ready_percent = 0;
      beats_in_before = beats_accepted;
      beats_out_before = beats_out;
      for (int i = 0; i < 40; i++) begin
        spec = minimum_spec(case_names[20 + i % 4], {96'h0, content_rng.word32()});
        repeat (512 - spec.full_length())
          spec.trailer.push_back(8'(content_rng.below(256)));
        void'(queue_spec(spec));
      end
      wait_cycles(1500);
      in_flight = beats_accepted - beats_in_before - (beats_out - beats_out_before);
      $display("egress stopped: %0d beats taken in", in_flight);
      checks++;
      if (in_flight > BUFFER_LIMIT || in_flight < 64)
        fail($sformatf("%0d beats taken in while the egress was stopped", in_flight));
      ready_percent = 100;
      wait_idle();

      // long stalls with a mix of frames
      tuser_noise = 1'b1;
      for (int i = 0; i < 600; i++)
        void'(queue_random(50, 12, 4));
      while (ingress_beats.size() > 0) begin
        ready_percent = 0;
        wait_cycles(content_rng.range(100, 1200));
        ready_percent = ready_choices[content_rng.below(3)];
        wait_cycles(content_rng.range(50, 400));
      end
      ready_percent = 100;
      wait_idle();

      test_descriptor_reuse();
    endtask

    // a forwarded frame of the given length
    function query_spec padded_spec(octets_t name, int bytes);
      query_spec spec;
      spec = minimum_spec(name, {96'h0, content_rng.word32()});
      repeat (bytes - spec.full_length())
        spec.trailer.push_back(8'(content_rng.below(256)));
      return spec;
    endfunction

    task test_descriptor_reuse();
      octets_t taken[$];
      octets_t forward_name;
      octets_t drop_name;
      octets_t answer_name;
      string selected;

      if (!$value$plusargs("reuse_case=%s", selected))
        selected = "";
      install_short_name(ACTION_ALLOW, 0, 0, taken, forward_name);
      install_short_name(ACTION_DROP, 0, 0, taken, drop_name);
      install_short_name(ACTION_SINKHOLE, 0, 1, taken, answer_name);
      foreach (case_reuse_name[which])
        if (selected == "" || selected == case_reuse_name[which])
          reuse_case(which, taken, forward_name, drop_name, answer_name);
    endtask

    task reuse_case(int which, ref octets_t taken[$], input octets_t forward_name, input octets_t drop_name,
                    input octets_t answer_name);
      query_spec spec;
      octets_t long_name;
      string kind;
      int held;
      int behind;
      int landing;
      int admitted;
      int filled;
      int started_before;
      int out_before;
      int accepted_before;
      int waited;
      int quiet;

      wait_idle();
      out_before = frames_out;
      started_before = frames_started + ((case_reuse_lead[which] > 0) ? 2 : 1);
      ready_percent = (case_reuse_sent[which] > 0) ? 100 : 0;

      // held frame, and the frame before it when there is one
      if (case_reuse_lead[which] > 0)
        void'(queue_spec(padded_spec(forward_name, case_reuse_lead[which])));
      if (case_reuse_held[which] == "A") begin
        // an IPv4 A answer is 74 bytes longer than its name
        install_fresh_name(case_reuse_bytes[which] - 74, case_reuse_bytes[which] - 74, ACTION_SINKHOLE, 0, 2, taken,
                           long_name);
        spec = minimum_spec(long_name, {96'h0, content_rng.word32()});
      end else begin
        spec = padded_spec(forward_name, case_reuse_bytes[which]);
      end
      held = queue_spec(spec);

      // queries behind it, at the ingress rate
      behind = case_reuse_rounds[which] * queue_size + case_reuse_offset[which];
      landing = case_reuse_landing_rounds[which] * queue_size + case_reuse_landing_offset[which];
      for (int position = 1; position <= behind; position++) begin
        kind = (position == landing) ? case_reuse_kind[which] : "D";
        case (kind)
          "A": spec = minimum_spec(answer_name, {96'h0, content_rng.word32()});
          "F": spec = minimum_spec(forward_name, {96'h0, content_rng.word32()});
          default: spec = minimum_spec(drop_name, {96'h0, content_rng.word32()});
        endcase
        void'(queue_spec(spec));
      end

      // m_axis_tready is set one edge ahead, so it falls one beat after this
      if (case_reuse_sent[which] > 0) begin
        while (!(out_frame != null && out_frame.frame_number == held && out_beat == case_reuse_sent[which] - 1))
          wait_cycles(1);
        ready_percent = 0;
      end

      // hold until every query behind the frame is taken in, or the ingress stops
      waited = 0;
      quiet = 0;
      while ((ingress_beats.size() > 0 || current_valid) && quiet < 200) begin
        accepted_before = beats_accepted;
        wait_cycles(1);
        quiet = (beats_accepted == accepted_before) ? quiet + 1 : 0;
        if (++waited > 2000)
          fail($sformatf("reuse case %s: ingress still busy behind the held frame", case_reuse_name[which]));
      end
      wait_cycles(64);
      checks++;
      if (frames_out != out_before)
        fail($sformatf("reuse case %s: a frame ended while m_axis_tready was held low", case_reuse_name[which]));

      // Twice the queue size less five drops leave behind the held frame, and the queue then
      // fills to one entry short, as with the two-beat frames above. Every query up to that
      // count must be taken in, and none beyond it.
      admitted = frames_started - started_before;
      filled = 3 * queue_size - 6;
      $display("reuse case %s: %0d of %0d queries taken in behind the held frame", case_reuse_name[which], admitted,
               behind);
      checks++;
      if (admitted != ((behind < filled) ? behind : filled))
        fail($sformatf("reuse case %s: %0d queries taken in behind the held frame, expected %0d",
                       case_reuse_name[which], admitted, (behind < filled) ? behind : filled));

      ready_percent = 100;
      for (int i = 0; i < 4; i++)
        void'(queue_spec(minimum_spec(forward_name, {96'h0, content_rng.word32()})));
      wait_idle();
      check_counters();
      $display("reuse case %s: %0d queries behind a held %0d-byte frame", case_reuse_name[which], behind,
               case_reuse_bytes[which]);
    endtask

    task test_tables();
      octets_t flow_names[8];
      octets_t short_names[8];
      logic [127:0] flow_clients[8];
      bit used_word [2048];
      bit used_policy [2][256];
      logic [39:0] fingerprint;
      logic [63:0] entry;
      logic [31:0] data;
      logic [15:0] unmapped [10] = '{16'h0005, 16'h0007, 16'h000E, 16'h0018, 16'h0028, 16'h0060, 16'h0FFF, 16'h2400, 16'h8000, 16'hFFFF};
      octets_t hot_name;
      logic [127:0] hot_client;
      int hot_index;
      int index;
      int way;
      int first;
      int last;
      int accesses;
      int lost;
      bit stale;
      bit found;

      set_rate_class(0, 7, 15, 63);
      set_rate_class(1, 0, 0, 63);
      ready_percent = 100;
      valid_gap_percent = 0;

      // first sweep visits after reset, on words 0 and 1 of bank 0
      reg_write(REG_BUCKET + 16'd0, 32'h80000400);
      reg_write(REG_BUCKET + 16'd8, 32'h80000400);
      quiet_ticks(1, 10);
      wait_idle();
      reg_expect(REG_BUCKET + 16'd0);
      reg_expect(REG_BUCKET + 16'd8);

      // quiet reads and writes of both halves and both policy words
      for (int i = 0; i < 16; i++) begin
        index = content_rng.below(4096);
        reg_write(REG_BUCKET + 16'(index), content_rng.word32());
        reg_write(REG_BUCKET + 16'(index ^ 32'h800), content_rng.word32());
        reg_expect(REG_BUCKET + 16'(index));
        reg_expect(REG_BUCKET + 16'(index ^ 32'h800));
      end
      for (int i = 0; i < 12; i++) begin
        way = content_rng.below(2);
        index = content_rng.below(256);
        set_policy(way, index, {content_rng.next()});
        reg_expect(REG_POLICY + 16'(2 * (256 * way + index)));
        reg_expect(REG_POLICY + 16'(2 * (256 * way + index) + 1));
      end

      // unmapped, read-only and reserved bits
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], content_rng.word32());
        reg_expect(unmapped[i]);
      end
      reg_write(REG_ID, content_rng.word32());
      reg_expect(REG_ID);
      reg_write(REG_MS_COUNT, content_rng.word32());
      reg_expect(REG_MS_COUNT);
      reg_write(REG_RATE_CLASS + 16'd6, 32'hFFFF_FFFF);
      reg_expect(REG_RATE_CLASS + 16'd6);
      reg_write(REG_CONFIG, 32'hFFFF_FFF8);
      reg_expect(REG_CONFIG);
      reg_write(REG_SINKHOLE_V4 + 16'd7, content_rng.word32());
      reg_expect(REG_SINKHOLE_V4 + 16'd7);

      // flows whose entries the accesses below must not touch
      for (int f = 0; f < 8; f++) begin
        flow_names[f] = case_names[2 + f];
        flow_clients[f] = client_of(f, 1'b0);
        install_name(flow_names[f], f < 4 ? ACTION_RATE_LIMIT : ACTION_ALLOW, 0, 0);
      end
      hot_name = case_names[10];
      hot_client = client_of(9, 1'b0);
      install_name(hot_name, ACTION_RATE_LIMIT, 1, 0);
      hot_index = bucket_of(hot_name, hot_client, 1'b0);
      for (int f = 0; f < 9; f++) begin
        index = (f < 8) ? bucket_of(flow_names[f], flow_clients[f], 1'b0) : hot_index;
        used_word[index & 32'h7FF] = 1'b1;
        fingerprint = name_fingerprint(f < 8 ? flow_names[f] : hot_name);
        used_policy[0][fingerprint[7:0]] = 1'b1;
        used_policy[1][fingerprint[15:8]] = 1'b1;
      end

      // accesses to other entries during line-rate traffic
      for (int i = 0; i < 600; i++)
        void'(queue_spec(minimum_spec(flow_names[i % 8], flow_clients[i % 8])));
      wait_cycles(40);
      for (int i = 0; i < 24; i++) begin
        if (ingress_beats.size() < 600)
          for (int j = 0; j < 200; j++)
            void'(queue_spec(minimum_spec(flow_names[j % 8], flow_clients[j % 8])));
        if (content_rng.chance(60)) begin
          do
            index = content_rng.below(4096);
          while (used_word[index & 32'h7FF]);
          if (content_rng.chance(50))
            reg_write(REG_BUCKET + 16'(index), content_rng.word32());
          reg_expect(REG_BUCKET + 16'(index));
        end else begin
          do begin
            way = content_rng.below(2);
            index = content_rng.below(256);
          end while (used_policy[way][index]);
          if (content_rng.chance(50))
            reg_write(REG_POLICY + 16'(2 * (256 * way + index) + content_rng.below(2)), content_rng.word32());
          reg_expect(REG_POLICY + 16'(2 * (256 * way + index)));
        end
      end
      checks++;
      if (ingress_beats.size() == 0)
        fail("traffic ended before the table accesses");
      wait_idle();
      for (int f = 0; f < 4; f++)
        reg_expect(REG_BUCKET + 16'(bucket_of(flow_names[f], flow_clients[f], 1'b0)));

      // writes to the other half of a word that queries update, and reads racing them
      history_index = hot_index;
      bucket_history = {model.get_bucket(hot_index)};
      for (int i = 0; i < 60; i++)
        void'(queue_spec(minimum_spec(hot_name, hot_client)));
      wait_cycles(10);
      for (int i = 0; i < 6; i++) begin
        while (ingress_beats.size() < 450)
          void'(queue_spec(minimum_spec(hot_name, hot_client)));
        reg_write(REG_BUCKET + 16'(hot_index ^ 32'h800), {1'b1, 1'b0, 5'(content_rng.below(32)), 14'(content_rng.below(16384)), 11'(content_rng.below(2048))});
        first = bucket_history.size() - 1;
        cfg_submit(1'b0, REG_BUCKET + 16'(hot_index), 32'h0, 1'b0, 1'b0, data, stale);
        last = bucket_history.size() - 1;
        found = 1'b0;
        for (int h = first; h <= last; h++)
          found |= bucket_history[h] == data;
        checks++;
        if (!found)
          fail($sformatf("bucket read under traffic returned %h, no state between query %0d and %0d", data, first, last));
      end
      checks++;
      if (ingress_beats.size() == 0)
        fail("traffic ended before the accesses to the busy word");
      wait_idle();
      history_index = -1;
      reg_expect(REG_BUCKET + 16'(hot_index));
      reg_expect(REG_BUCKET + 16'(hot_index ^ 32'h800));

      // same word, ordered by the handshake: access acknowledged before the query is sent
      reg_write(REG_BUCKET + 16'(hot_index), {1'b1, 1'b0, tag_of(hot_name, hot_client, 1'b0), 14'd256, model.ms_count});
      repeat (2)
        void'(queue_spec(minimum_spec(hot_name, hot_client)));
      wait_idle();
      reg_expect(REG_BUCKET + 16'(hot_index));

      // and query verdict seen before the access starts
      index = bucket_of(flow_names[0], flow_clients[0], 1'b0);
      reg_write(REG_BUCKET + 16'(index), {1'b1, 1'b0, tag_of(flow_names[0], flow_clients[0], 1'b0), 14'd2048, model.ms_count});
      for (int round = 0; round < 4; round++) begin
        first = queue_spec(minimum_spec(flow_names[0], flow_clients[0]));
        while (last_out_number != first)
          wait_cycles(1);
        reg_expect(REG_BUCKET + 16'(index));
        reg_write(REG_BUCKET + 16'(index), {1'b1, 1'b0, tag_of(flow_names[0], flow_clients[0], 1'b0), 14'(256 * (round + 1)), model.ms_count});
      end
      void'(queue_spec(minimum_spec(flow_names[0], flow_clients[0])));
      wait_idle();
      reg_expect(REG_BUCKET + 16'(index));

      // throughput lost per table access at line rate
      for (int f = 0; f < 8; f++) begin
        short_names[f] = content_rng.name(content_rng.range(3, 6), 63, 30);
        install_name(short_names[f], ACTION_ALLOW, 0, 0);
        used_word[bucket_of(short_names[f], flow_clients[f], 1'b0) & 32'h7FF] = 1'b1;
      end
      set_window(frames_queued, 2400);
      for (int i = 0; i < 2400; i++)
        void'(queue_spec(minimum_spec(short_names[i % 8], flow_clients[i % 8])));
      while (window_in_beats < 200)
        wait_cycles(1);
      accesses = 0;
      for (int i = 0; i < 16; i++) begin
        do
          index = content_rng.below(4096);
        while (used_word[index & 32'h7FF]);
        reg_expect(REG_BUCKET + 16'(index));
        accesses++;
      end
      checks++;
      if (ingress_beats.size() == 0)
        fail("traffic ended before the throughput accesses");
      wait_idle();
      lost = (window_in_last - window_in_first + 1) - window_in_beats;
      $display("FIGURE cycles_lost_per_table_access %0.4f", real'(lost) / real'(accesses));
      checks++;
      if (lost > TABLE_ACCESS_LOST_CYCLES * accesses)
        fail($sformatf("%0d cycles lost to %0d table accesses, %0d specified for each", lost, accesses,
                       TABLE_ACCESS_LOST_CYCLES));
      clear_window();
    endtask

    task configure_for_resets();
      set_rate_class(0, 7, 15, 63);
      set_rate_class(1, 0, 0, 0);
      reg_write(REG_ANSWER_TTL, content_rng.word32());
      random_sinkholes();
      for (int i = 2; i < 14; i++)
        install_name(case_names[i], i % 4, (i % 5 == 0) ? 1 : 0, i % 8);
    endtask

    // known names only, so that a bucket outside their set is never raced by a query
    function void queue_traffic(int count);
      for (int i = 0; i < count; i++)
        void'(queue_random(100, 12, 3));
    endfunction

    function int bucket_outside_traffic();
      bit used [2048];
      for (int i = 0; i < CASE_NAME_COUNT; i++)
        for (int client = 0; client < 12; client++)
          for (int family = 0; family < 2; family++)
            used[bucket_of(case_names[i], client_of(client, family[0]), family[0]) & 32'h7FF] = 1'b1;
      for (int index = 2047; index > 0; index--)
        if (!used[index])
          return index;
      fail("every bucket word is used by the traffic");
      return 0;
    endfunction

    function int free_policy_index();
      for (int index = 255; index > 0; index--)
        if (!model.policy_mem[0][index][63])
          return index;
      fail("no free policy entry");
      return 0;
    endfunction

    task test_resets();
      int waited;
      int unused_bucket;
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] data;
      bit stale;

      configure_for_resets();
      tuser_noise = 1'b1;
      ready_percent = 80;
      unused_bucket = bucket_outside_traffic();

      // rst_n alone at its minimum length, mid-frame on both streams
      queue_traffic(200);
      waited = 0;
      while (!(out_beat > 0 && current_valid && !current_beat.user[168])) begin
        wait_cycles(1);
        if (++waited > 20000)
          fail("no point with both streams mid-frame");
      end
      reset_point(content_rng.below(520));
      rst_n = 1'b0;
      forced_tick_cycle = cycle + 20;
      hold_reset(0);
      rst_n = 1'b1;
      fork
        reg_expect(REG_ID);
        begin
          wait_cycles(100);
          forced_tick_cycle = cycle;
        end
      join
      wait_idle();
      check_registers();

      // a frame and a register access in the first cycle after rst_n ends, and requests held across it
      for (int step = 0; step < 8; step++) begin
        configure_for_resets();
        address = (step % 2 == 0) ? REG_RATE_CLASS + 16'd7 : REG_BUCKET + 16'(unused_bucket);
        value = content_rng.word32();
        fork
          begin
            cfg_submit(1'b1, address, value, 1'b0, 1'b0, data, stale);
            if (!stale)
              model.reg_write(address, value);
          end
          begin
            @(posedge cfg_req);
            #((step * 7000 + content_rng.below(3000)) * 1ps);
            reset_point(content_rng.below(520));
            rst_n = 1'b0;
            wait_cycles(8);
            void'(queue_spec(random_spec(100, 12)));
            hold_reset(content_rng.below(2000));
            rst_n = 1'b1;
          end
        join
        reg_expect(address);
        wait_idle();
        check_registers();
      end

      // cfg_rst_n alone during traffic, swept across a register transfer
      configure_for_resets();
      queue_traffic(400);
      for (int step = 0; step < 24; step++) begin
        case (step % 4)
          0: address = REG_RATE_CLASS + 16'd7;
          1: address = REG_BUCKET + 16'(unused_bucket);
          2: address = REG_POLICY + 16'(2 * free_policy_index());
          default: address = REG_ID;
        endcase
        value = content_rng.word32();
        fork
          begin
            cfg_submit(step % 4 != 3, address, value, 1'b0, 1'b0, data, stale);
            if (step % 4 != 3)
              model.reg_write(address, value);
            else begin
              checks++;
              if (data !== ID_VALUE)
                fail($sformatf("ID read across cfg_rst_n returned %h", data));
            end
          end
          begin
            @(posedge cfg_req);
            #((step * 5000 + content_rng.below(5000)) * 1ps);
            reset_point(content_rng.below(520));
            cfg_rst_n = 1'b0;
            hold_reset(content_rng.below(2000));
            cfg_rst_n = 1'b1;
          end
        join
        reg_expect(address);
        if (step % 6 == 5) begin
          reset_point(content_rng.below(520));
          cfg_rst_n = 1'b0;
          hold_reset(0);
          cfg_rst_n = 1'b1;
          reg_expect(REG_CONFIG);
        end
        if (ingress_beats.size() < 100)
          queue_traffic(100);
      end
      wait_idle();
      check_registers();

      // cfg_rst_n in the cycles where a table write waits for its slot at line rate
      ready_percent = 100;
      valid_gap_percent = 0;
      for (int step = 0; step < 24; step++) begin
        if (ingress_beats.size() < 300)
          queue_traffic(100);
        value = content_rng.word32();
        fork
          begin
            cfg_submit(1'b1, REG_BUCKET + 16'(unused_bucket), value, 1'b0, 1'b0, data, stale);
            model.reg_write(REG_BUCKET + 16'(unused_bucket), value);
          end
          begin
            @(posedge cfg_req);
            #((3000 + step * 600) * 1ps);
            reset_point(content_rng.below(520));
            cfg_rst_n = 1'b0;
            hold_reset(0);
            cfg_rst_n = 1'b1;
          end
        join
        reg_expect(REG_BUCKET + 16'(unused_bucket));
      end
      ready_percent = 80;
      wait_idle();
      check_registers();

      // both resets together from a random state
      for (int round = 0; round < 3; round++) begin
        configure_for_resets();
        queue_traffic(150);
        value = content_rng.word32();
        fork
          begin
            wait_cycles(content_rng.range(20, 600));
            cfg_submit(1'b1, REG_RATE_CLASS + 16'd7, value, 1'b0, 1'b0, data, stale);
            if (!stale)
              model.reg_write(REG_RATE_CLASS + 16'd7, value);
          end
          begin
            wait_cycles(content_rng.range(20, 700));
            reset_point(content_rng.below(520));
            rst_n = 1'b0;
            #(content_rng.below(20000) * 1ps);
            while (on_clk_edge(now_ps()) || on_cfg_edge(now_ps()))
              #1ps;
            cfg_rst_n = 1'b0;
            hold_reset(content_rng.below(3000));
            if (content_rng.chance(50)) begin
              rst_n = 1'b1;
              hold_reset(0);
              cfg_rst_n = 1'b1;
            end else begin
              cfg_rst_n = 1'b1;
              hold_reset(0);
              rst_n = 1'b1;
            end
          end
        join
        reg_expect(REG_ID);
        reg_expect(REG_RATE_CLASS + 16'd7);
        wait_idle();
        check_registers();
      end
    endtask

    // a request waits through rst_n and init and is abandoned in a cfg_rst_n whose edge A
    // falls before or after the end of init. cfg_rst_n falls at a falling cfg_clk edge, so
    // edge A is the second rising edge after it.
    task test_cfg_reset();
      logic [15:0] addresses [4];
      logic [15:0] address;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] unchanged;
      logic [31:0] changed;
      rrl_model probe;
      bit before_init_end;
      bit performed;
      string outcome;
      longint clk_period;
      longint cfg_period;
      longint release_ps;
      longint ready_predicted;
      longint ready_ps;
      longint edge_a;
      int edges_after;
      int taken_before = 0;
      int dropped_after = 0;
      int open_window = 0;

      clk_period = longint'(clk_low_ps + clk_high_ps);
      cfg_period = longint'(cfg_low_ps + cfg_high_ps);
      addresses = '{REG_ANSWER_TTL, REG_RATE_CLASS + 16'd7, REG_BUCKET + 16'(content_rng.below(4096)),
                    REG_POLICY + 16'(2 * content_rng.below(512))};

      for (int round = 0; round < 18; round++) begin
        before_init_end = round < 9;
        address = addresses[round % 4];

        // clk reset with a write raised behind it
        reset_point(content_rng.below(520));
        rst_n = 1'b0;
        wait_cycles(RESET_LAG + 2);
        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_we = 1'b1;
        cfg_addr = address;
        cfg_wdata = content_rng.word32();
        value = cfg_wdata;
        unchanged = model.reg_read(address);
        probe = model.copy();
        probe.reg_write(address, value);
        changed = probe.reg_read(address);
        if (changed === unchanged)
          fail($sformatf("write of %h to %h changes nothing", value, address));

        // init ends a different number of clk cycles into the cfg_clk period in each round
        hold_reset(int'((round % 9) * clk_period));
        rst_n = 1'b1;
        release_ps = now_ps();
        ready_predicted = ((release_ps - longint'(clk_low_ps)) / clk_period + READY_EDGE) * clk_period + longint'(clk_low_ps);

        fork
          begin
            do
              @(negedge clk);
            while (s_axis_tready !== 1'b1);
            ready_ps = now_ps() - longint'(clk_high_ps);
          end
          begin
            // the last edge A before the predicted end of init, or the first after it
            forever begin
              @(negedge cfg_clk);
              edge_a = now_ps() + longint'(cfg_low_ps) + cfg_period;
              if (before_init_end ? edge_a + cfg_period >= ready_predicted : edge_a > ready_predicted)
                break;
            end
            cfg_rst_n = 1'b0;
            cfg_req = 1'b0;
            hold_reset(0);
            cfg_rst_n = 1'b1;
          end
        join

        // read back in the first cfg_clk cycle after the reset
        reg_read(address, data);
        performed = data === changed;
        if (!performed && data !== unchanged)
          fail($sformatf("register %h reads %h after an abandoned write of %h, model %h", address, data, value, unchanged));
        edges_after = ready_ps > edge_a ? int'((ready_ps - edge_a + clk_period - 1) / clk_period) : 0;
        outcome = performed ? "performed" : "dropped";
        $display("cfg_rst_n round %0d: address %h, init ends %0d clk edges after edge A, write %s",
                 round, address, edges_after, outcome);
        checks++;
        if (edges_after == 0 && !performed)
          fail($sformatf("a write taken at the end of init %0d ps before edge A was lost", edge_a - ready_ps));
        if (edges_after >= 4 && performed)
          fail($sformatf("a write abandoned in cfg_rst_n was performed when init ended %0d clk edges after edge A", edges_after));
        if (edges_after == 0)
          taken_before++;
        else if (edges_after >= 4)
          dropped_after++;
        else
          open_window++;
        if (performed)
          model.reg_write(address, value);
        wait_cycles(20);
      end

      $display("cfg_rst_n rounds: %0d taken before edge A, %0d dropped, %0d within three clk edges of it", taken_before, dropped_after, open_window);
      checks++;
      if (taken_before < 6 || dropped_after < 5)
        fail("the rounds missed the cases either side of edge A");

      test_abandoned_request();
    endtask

    // register master that drives just after a rising cfg_clk edge and takes cfg_ack as that edge
    // samples it. cfg_ack changes only after rising edges, so its value at the falling edge before
    // is the sampled one.
    bit          master_ack;
    bit          master_ack_last;
    bit          master_request_last;
    logic [31:0] master_read_data;

    task master_edge();
      bit request;
      @(negedge cfg_clk);
      master_ack = cfg_ack;
      master_read_data = cfg_rdata;
      request = cfg_req;
      @(posedge cfg_clk);
      #(MASTER_DRIVE_PS * 1ps);
      if (master_ack && !master_ack_last && !master_request_last)
        fail("cfg_ack rose while cfg_req was low");
      master_ack_last = master_ack;
      master_request_last = request;
    endtask

    task master_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
      int waited;
      master_edge();
      cfg_req = 1'b1;
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      waited = 0;
      do begin
        master_edge();
        if (++waited > 400)
          fail($sformatf("cfg_ack never rose for address %h", address));
      end while (!master_ack);
      read_data = master_read_data;
      cfg_req = 1'b0;
      do begin
        master_edge();
        if (++waited > 800)
          fail("cfg_ack never fell");
      end while (master_ack);
    endtask

    task master_expect(logic [15:0] address);
      logic [31:0] data;
      master_access(1'b0, address, 32'h0, data);
      checks++;
      if (data !== model.reg_read(address))
        fail($sformatf("register %h reads %h, model %h", address, data, model.reg_read(address)));
    endtask

    // a write of ANSWER_TTL meets rst_n at offset clk cycles after the first rising cfg_clk edge that
    // samples its request. After cfg_ack, the requester goes idle (continuation 0), raises a read of ID
    // (1) or a write of SINKHOLE_V4[5] (2) during init, or keeps its request up (3).
    task reset_at_acknowledge_round(int continuation, int offset, output bit acknowledged_before);
      logic [31:0] value;
      logic [31:0] next_value;
      logic [31:0] next_read;
      logic [15:0] next_address;
      bit next_write;
      bit released;
      bit ready;
      int phase;
      int edges;
      int since_release;
      int raise_edge;
      int quiet_edges;

      value = content_rng.word32();
      if (value == TTL_RESET)
        value = ~value;
      next_write = continuation == 2;
      next_address = next_write ? REG_SINKHOLE_V4 + 16'd5 : REG_ID;
      next_value = next_write ? content_rng.word32() | 32'h1 : 32'h0;
      raise_edge = content_rng.range(1, 16);
      acknowledged_before = 1'b0;
      released = 1'b0;

      master_edge();
      master_ack_last = master_ack;
      master_request_last = 1'b0;
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = REG_ANSWER_TTL;
      cfg_wdata = value;
      fork
        begin
          @(posedge cfg_clk);
          wait_cycles(offset);
          reset_point(content_rng.below(520));
          rst_n = 1'b0;
          hold_reset(content_rng.below(2000));
          rst_n = 1'b1;
          released = 1'b1;
        end
        begin
          phase = 0;
          edges = 0;
          since_release = 0;
          quiet_edges = 0;
          while (phase < 4) begin
            master_edge();
            ready = released && s_axis_tready === 1'b1;
            if (released)
              since_release++;
            if (++edges > 400)
              fail($sformatf("register round at clk cycle %0d stuck in phase %0d", offset, phase));
            case (phase)
              // the write until its acknowledge, which the held request ignores before the reset ends
              0: if (master_ack && (continuation != 3 || released)) begin
                acknowledged_before = !released;
                cfg_req = 1'b0;
                // half of the requesters put the next access on the bus at once, the others keep the write
                if ((continuation == 1 || continuation == 2) && offset % 2 == 1) begin
                  cfg_we = next_write;
                  cfg_addr = next_address;
                  cfg_wdata = next_value;
                end
                phase = (continuation == 1 || continuation == 2) ? 1 : 3;
              end
              // next access raised during init, or after the acknowledge when that came after init
              1: if (!master_ack && released && (since_release >= raise_edge || ready)) begin
                cfg_req = 1'b1;
                cfg_we = next_write;
                cfg_addr = next_address;
                cfg_wdata = next_value;
                phase = 2;
              end
              2: if (master_ack) begin
                next_read = master_read_data;
                cfg_req = 1'b0;
                phase = 3;
              end
              // no acknowledge with cfg_req low for a while after init
              default: begin
                if (ready)
                  quiet_edges++;
                if (quiet_edges >= 12) begin
                  if (master_ack)
                    fail("cfg_ack stayed high after cfg_req fell");
                  phase = 4;
                end
              end
            endcase
          end
        end
      join

      // a request still held when the reset ended is served once after init
      if (!acknowledged_before || continuation == 3)
        model.reg_write(REG_ANSWER_TTL, value);
      master_expect(REG_ANSWER_TTL);
      if (continuation == 1) begin
        checks++;
        if (next_read !== ID_VALUE)
          fail($sformatf("ID read raised during init returned %h (rst_n at clk cycle %0d)", next_read, offset));
      end
      if (continuation == 2) begin
        model.reg_write(next_address, next_value);
        master_expect(next_address);
      end
    endtask

    // rst_n swept over the clk cycles around the clk side's part of a register access
    task test_reset_at_acknowledge();
      int served_before [4];
      int served_after [4];
      bit acknowledged_before;

      wait_idle();
      wait_domain_ready();
      served_before = '{0, 0, 0, 0};
      served_after = '{0, 0, 0, 0};
      for (int offset = 0; offset < ACK_SWEEP_CYCLES; offset++) begin
        for (int continuation = 0; continuation < 4; continuation++) begin
          reset_at_acknowledge_round(continuation, offset, acknowledged_before);
          if (acknowledged_before)
            served_before[continuation]++;
          else
            served_after[continuation]++;
        end
      end
      $display("register rounds in rst_n: acknowledged before the reset %0d %0d %0d %0d, served after init %0d %0d %0d %0d",
               served_before[0], served_before[1], served_before[2], served_before[3],
               served_after[0], served_after[1], served_after[2], served_after[3]);
      for (int continuation = 0; continuation < 3; continuation++) begin
        checks++;
        if (served_before[continuation] < 8 || served_after[continuation] < 4)
          fail("the rst_n sweep missed one side of the acknowledge");
      end
      wait_domain_ready();
      check_registers();
    endtask

    function logic [31:0] changing_value(logic [15:0] address);
      rrl_model probe;
      logic [31:0] value;
      do begin
        value = content_rng.word32();
        probe = model.copy();
        probe.reg_write(address, value);
      end while (probe.reg_read(address) === model.reg_read(address));
      return value;
    endfunction

    // a write that edge S samples meets a cfg_rst_n that falls before edge S + 1, so edge A is S + 2.
    // The requester gives it up just after edge S (one sample of cfg_req) or just after edge S + 1
    // (two samples) and puts a write of another register on the bus as it lowers cfg_req.
    task abandoned_request_round(bit held, logic [15:0] address, logic [15:0] other_address);
      logic [31:0] value;
      logic [31:0] other_value;
      logic [31:0] data;
      longint edge_ps;
      int fall_ps;
      bit watching;

      value = changing_value(address);
      other_value = changing_value(other_address);
      wait_domain_ready();
      @(posedge cfg_clk);
      #(MASTER_DRIVE_PS * 1ps);
      cfg_req = 1'b1;
      cfg_we = 1'b1;
      cfg_addr = address;
      cfg_wdata = value;

      watching = 1'b1;
      fork
        begin
          @(posedge cfg_clk);
          edge_ps = now_ps();
          if (held)
            fall_ps = 10 + content_rng.below(cfg_high_ps + cfg_low_ps - 500);
          else
            fall_ps = 10 + content_rng.below(MASTER_DRIVE_PS - 40);
          #(fall_ps * 1ps);
          while (on_clk_edge(now_ps()) || on_cfg_edge(now_ps()))
            #1ps;
          cfg_rst_n = 1'b0;
          if (held) begin
            @(posedge cfg_clk);
            edge_ps = now_ps();
          end
          #((edge_ps + MASTER_DRIVE_PS - now_ps()) * 1ps);
          cfg_req = 1'b0;
          cfg_addr = other_address;
          cfg_wdata = other_value;
          hold_reset(0);
          cfg_rst_n = 1'b1;
          repeat (8)
            @(posedge cfg_clk);
          watching = 1'b0;
        end
        while (watching) begin
          @(negedge cfg_clk);
          if (cfg_ack !== 1'b0)
            fail($sformatf("cfg_ack rose for a write of %h abandoned in cfg_rst_n", address));
        end
      join

      // two samples before edge A take the write, one does not
      if (held)
        model.reg_write(address, value);
      reg_read(address, data);
      checks++;
      if (data !== model.reg_read(address))
        fail($sformatf("register %h reads %h after a write of %h abandoned after %0d samples of cfg_req, model %h",
                       address, data, value, held ? 2 : 1, model.reg_read(address)));
      reg_read(other_address, data);
      checks++;
      if (data !== model.reg_read(other_address))
        fail($sformatf("register %h reads %h after its write was put on the bus with cfg_req low, model %h",
                       other_address, data, model.reg_read(other_address)));

      // a second issue of the abandoned write would undo this one
      reg_write(address, changing_value(address));
      wait_cycles(100);
      reg_expect(address);
      $display("abandoned write: register %h after %0d samples of cfg_req, cfg_rst_n %0d ps after edge S, register %h unchanged",
               address, held ? 2 : 1, fall_ps, other_address);
    endtask

    task test_abandoned_request();
      for (int round = 0; round < 6; round++) begin
        if ((round / 2) % 2 == 0)
          abandoned_request_round(round % 2 == 1, REG_ANSWER_TTL, REG_RATE_CLASS + 16'd7);
        else
          abandoned_request_round(round % 2 == 1, REG_RATE_CLASS + 16'd7, REG_ANSWER_TTL);
      end
    endtask

  endclass

  initial begin : main
    int period_ps;
    bench_runner runner;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_enabled = $test$plusargs("trace");
    frames_enabled = $test$plusargs("frames");
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      period_ps = int'(clk_period_ns * 1000.0);
    else
      period_ps = 1111;
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;

    // cfg_clk within 0.4% of 10 ns, with a seed-dependent period and phase so that it drifts against clk
    content_rng = new(seed);
    valid_rng = new(seed * 7919 + 1);
    ready_rng = new(seed * 104729 + 2);
    cfg_high_ps = 4980 + content_rng.below(41);
    cfg_low_ps = 4980 + content_rng.below(41);
    cfg_phase_ps = content_rng.below(10000);
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = 32'(i);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      trace_table[i] = value;
    end
    model = new();
    model_at_reset = new();
    $display("RUN %s seed %0d, clk %0d ps, cfg_clk %0d ps", test_name, seed, period_ps, cfg_high_ps + cfg_low_ps);
    runner = new();
    runner.model_self_test();
    runner.power_on();

    case (test_name)
      "workload":     runner.test_workload();
      "random":       runner.test_random();
      "buckets":      runner.test_buckets();
      "answers":      runner.test_answers();
      // the bench takes at most 12 runs, so the mixes, the name limits, the long names and the reset rounds follow other runs
      "answer_rate":  begin
        runner.test_answer_rate();
        runner.test_response_rate();
      end
      "response_rate": runner.test_response_rate();
      "malformed":    begin
        runner.test_malformed();
        runner.test_name_limits();
        runner.test_long_name_frames();
      end
      "name_limits":  runner.test_name_limits();
      "long_name_frames": runner.test_long_name_frames();
      "backpressure": runner.test_backpressure();
      "tables":       runner.test_tables();
      "resets":       begin
        runner.test_resets();
        runner.test_cfg_reset();
        runner.test_reset_at_acknowledge();
      end
      "cfg_reset":    runner.test_cfg_reset();
      "reset_at_acknowledge": runner.test_reset_at_acknowledge();
      default:        fail({"unknown test ", test_name});
    endcase
    runner.finish_run();
  end

endmodule
