// Mannheim-BPU testbench

module mannheim_bpu_tb;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic        rst_n;
  logic        req_valid;
  logic [41:0] req_addr;
  logic [5:0]  req_tag;
  logic        req_flush;
  logic [5:0]  req_flush_tag;
  logic        upd_valid;
  logic [1:0]  upd_op;
  logic [41:0] upd_addr;
  logic [15:0] upd_br_mask;
  logic [15:0] upd_taken_mask;
  logic        upd_mispred;
  logic [3:0]  upd_mispred_slot;
  logic [23:0] upd_meta;
  logic        redir_valid;
  logic [5:0]  redir_tag;
  logic        redir_taken;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;

  logic        req_ready;
  logic        fast_valid;
  logic [5:0]  fast_tag;
  logic [15:0] fast_dir;
  logic        fast_taken;
  logic [3:0]  fast_slot;
  logic        tage_valid;
  logic [5:0]  tage_tag;
  logic [15:0] tage_dir;
  logic        tage_redirect;
  logic [23:0] tage_meta;
  logic        upd_ready;
  logic        redir_ready;
  logic [7:0]  scan_out;

  logic        exp_req_ready;
  logic        exp_fast_valid;
  logic [5:0]  exp_fast_tag;
  logic [15:0] exp_fast_dir;
  logic        exp_fast_taken;
  logic [3:0]  exp_fast_slot;
  logic        exp_tage_valid;
  logic [5:0]  exp_tage_tag;
  logic [15:0] exp_tage_dir;
  logic        exp_tage_redirect;
  logic [23:0] exp_tage_meta;
  logic        exp_upd_ready;
  logic        exp_redir_ready;
  logic [7:0]  exp_scan_out;
  logic        exp_fast_known;
  logic        exp_tage_known;

  mannheim_bpu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_tag          (req_tag),
    .req_flush        (req_flush),
    .req_flush_tag    (req_flush_tag),
    .req_ready        (req_ready),
    .fast_valid       (fast_valid),
    .fast_tag         (fast_tag),
    .fast_dir         (fast_dir),
    .fast_taken       (fast_taken),
    .fast_slot        (fast_slot),
    .tage_valid       (tage_valid),
    .tage_tag         (tage_tag),
    .tage_dir         (tage_dir),
    .tage_redirect    (tage_redirect),
    .tage_meta        (tage_meta),
    .upd_valid        (upd_valid),
    .upd_op           (upd_op),
    .upd_addr         (upd_addr),
    .upd_br_mask      (upd_br_mask),
    .upd_taken_mask   (upd_taken_mask),
    .upd_mispred      (upd_mispred),
    .upd_mispred_slot (upd_mispred_slot),
    .upd_meta         (upd_meta),
    .upd_ready        (upd_ready),
    .redir_valid      (redir_valid),
    .redir_tag        (redir_tag),
    .redir_taken      (redir_taken),
    .redir_ready      (redir_ready),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  bpu_model model (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_tag          (req_tag),
    .req_flush        (req_flush),
    .req_flush_tag    (req_flush_tag),
    .req_ready        (exp_req_ready),
    .fast_valid       (exp_fast_valid),
    .fast_tag         (exp_fast_tag),
    .fast_dir         (exp_fast_dir),
    .fast_taken       (exp_fast_taken),
    .fast_slot        (exp_fast_slot),
    .tage_valid       (exp_tage_valid),
    .tage_tag         (exp_tage_tag),
    .tage_dir         (exp_tage_dir),
    .tage_redirect    (exp_tage_redirect),
    .tage_meta        (exp_tage_meta),
    .upd_valid        (upd_valid),
    .upd_op           (upd_op),
    .upd_addr         (upd_addr),
    .upd_br_mask      (upd_br_mask),
    .upd_taken_mask   (upd_taken_mask),
    .upd_mispred      (upd_mispred),
    .upd_mispred_slot (upd_mispred_slot),
    .upd_meta         (upd_meta),
    .upd_ready        (exp_upd_ready),
    .redir_valid      (redir_valid),
    .redir_tag        (redir_tag),
    .redir_taken      (redir_taken),
    .redir_ready      (exp_redir_ready),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_out         (exp_scan_out),
    .fast_known       (exp_fast_known),
    .tage_known       (exp_tage_known)
  );

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int FUNCTIONS = 40;
  localparam int TRACE_SIZE = 1024;

  // Run control
  string  test_name;
  string  current_test;
  int     seed;
  longint now;
  longint check_from;
  int     mismatches;
  longint first_mismatch;
  int     bench_errors;
  logic   finishing;

  // Random numbers, one stream for traffic and one for the program
  longint unsigned traffic_state;
  longint unsigned program_state;

  function automatic longint unsigned mix64(longint unsigned x);
    x = x + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned random32();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state[47:16];
  endfunction

  function automatic int unsigned program_random32();
    program_state = program_state ^ (program_state << 13);
    program_state = program_state ^ (program_state >> 7);
    program_state = program_state ^ (program_state << 17);
    return program_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic chance(int percent);
    return below(1000) < percent * 10;
  endfunction

  function automatic logic permille(int value);
    return below(1000) < value;
  endfunction

  function automatic logic [41:0] random_addr();
    return {random32()[9:0], random32()};
  endfunction

  // Traffic settings of the running phase
  int     req_percent;
  logic   use_trace;
  int     random_addr_percent;
  logic   reuse_newest;
  int     flush_percent;
  int     flush_late_percent;
  logic   flush_wrong_only;
  int     stray_flush_permille;
  int     update_percent;
  logic   update_slots;
  int     update_slot_phase;
  int     retire_percent;
  int     backlog_limit;
  int     redirect_permille;
  int     config_permille;
  int     clear_permille;
  int     none_percent;
  int     stale_percent;
  int     burst_permille;
  logic   random_fields;
  logic   update_newest;
  int     second_redirect_percent;
  logic   hold_valids;
  logic   noisy_program;
  int     base_disable_percent;
  int     function_limit;

  // Program of sequential blocks joined by taken branches
  logic [41:0] function_base [FUNCTIONS];
  int          function_length [FUNCTIONS];
  int          trace_function;
  int          trace_offset;
  logic [15:0] path_bits;
  int          trace_generated;
  logic [41:0] trace_addr [TRACE_SIZE];
  logic [15:0] trace_branches [TRACE_SIZE];
  logic [15:0] trace_taken [TRACE_SIZE];
  int          trace_next;
  int          trace_retired;

  // Blocks by tag
  logic        block_live [64];
  logic [41:0] block_addr [64];
  longint      block_accept [64];
  longint      block_sequence [64];
  int          block_position [64];
  logic [15:0] block_tage_dir [64];
  logic [23:0] block_meta [64];
  logic        block_answered [64];
  logic        block_pending [64];
  longint      tag_free_from [64];
  int          free_tags [$];
  int          in_flight [$];
  int          answered [$];
  longint      sequence_count;
  longint      newest_retired_sequence;

  // Tags used before the last reset
  logic        tag_used [64];
  int          stale_tags [$];
  logic [23:0] stale_meta [64];

  // Transfers planned by a directed sequence for the next cycle
  logic        direct_mode;
  logic        plan_request;
  logic [41:0] plan_request_addr;
  logic [5:0]  plan_request_tag;
  logic        plan_update;
  logic [1:0]  plan_update_op;
  logic [41:0] plan_update_addr;
  logic [15:0] plan_update_branches;
  logic [15:0] plan_update_taken;
  logic        plan_update_mispred;
  logic [3:0]  plan_update_slot;
  logic [5:0]  plan_update_tag;
  int          plan_update_block;
  logic        plan_flush;
  logic [5:0]  plan_flush_tag;
  logic        plan_redirect;
  logic [5:0]  plan_redirect_tag;
  logic        plan_redirect_taken;
  logic        plan_redirect_unwritten;

  // Tags whose checkpoints a directed sequence still needs
  logic        tag_reserved [64];

  // Tag kept from every lookup of the window cases, so that an update naming it is dropped
  localparam int UNWRITTEN_TAG = 63;

  // Offers held on the channels
  logic        update_offered;
  logic        update_forced;
  int          update_block;
  logic        redirect_offered;
  int          redirect_block;
  logic        flush_due;
  logic        redirect_on_answer;
  logic        update_on_answer;
  logic        pressure_armed;
  int          younger_tags [$];
  longint      second_redirect_cycle;
  int          pressure_left;
  longint      pressure_answer;
  logic [5:0]  flush_due_tag;
  longint      burst_until;

  // Reset tracking
  longint      reset_fall;
  longint      reset_rise;
  int          reset_left;
  longint      wipe_cycle;
  int          reset_lead;
  int          clear_lead;

  // Configuration register as the testbench predicts it
  typedef struct {
    logic [1:0] op;
    logic [2:0] value;
    longint     ready;
    logic       probe;
  } queued_packet_t;

  logic           track_setting;
  logic           setting_tracked;
  logic [2:0]     setting_value;
  logic [2:0]     setting_latest;
  longint         change_from [$];
  logic [2:0]     change_value [$];
  queued_packet_t queued_packets [$];
  longint         queue_last_decision;

  // Boundary probe, hits by new bit 2, queue position and select cycle
  logic           probe_armed;
  int             probe_position;
  longint         probe_decision;
  logic [2:0]     probe_old;
  logic [2:0]     probe_new;
  int             boundary_hits [2][4][2];

  // Disagreements by provider and setting
  longint         held_base;
  longint         redirected_base;
  longint         redirected_tagged;
  longint         quiet_base;
  longint         quiet_tagged;
  longint         kept_after_held;
  longint         follow_cycle;
  int             follow_tag;

  // Packet offer of a test, driven from the next cycle
  logic           offer_pending;
  logic [1:0]     offer_op;
  logic [2:0]     offer_value;
  logic           offer_training;

  // Statistics
  longint      accepted_requests;
  longint      accepted_updates;
  longint      accepted_redirects;
  longint      answered_blocks;
  longint      squashed_blocks;
  longint      retired_blocks;
  longint      flushes_driven;
  longint      immediate_reuses;
  longint      overrides_seen;
  longint      back_to_back_overrides;
  longint      same_cycle_pairs;
  longint      stale_updates;
  longint      stale_redirects;
  longint      second_redirects;
  int          fast_latency_max;
  int          tage_latency_max;
  logic        previous_overridden;
  longint      override_cycle;
  int          override_offset;
  int          redirects_after_override [6];
  longint      last_progress;

  // Workload window
  logic        measuring;
  longint      window_cycles;
  longint      window_lookups;
  longint      slot_updates;

  // Windows of four cycles from the first update of a stream
  logic        windows_armed;
  logic        windows_open;
  logic        windows_strict;
  string       windows_case;
  logic [3:0]  window_accepts;
  logic [3:0]  window_valids;
  int          window_fill;
  longint      windows_from;
  longint      windows_counted;
  int          case_fewest;
  int          fewest_in_4;

  // Update stream of a test
  int          stream_period;
  int          stream_gap;
  int          stream_unwritten;
  int          stream_left;
  longint      stream_next;
  longint      stream_offered;

  // Failure reporting
  task automatic bench_fail(string text);
    $display("ERROR cycle %0d: %s", now, text);
    bench_errors++;
  endtask

  // Output comparison
  task automatic compare(string port, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      mismatches++;
      if (mismatches == 1)
        first_mismatch = now;
      if (mismatches <= 16)
        $display("MISMATCH cycle %0d port %s expected 'h%0h actual 'h%0h", now, port,
                 expected, actual);
    end
  endtask

  // scan_out is left out because the stitched netlist drives it from the chains in functional mode.
  task automatic check_outputs();
    if (now < check_from)
      return;
    compare("req_ready", 64'(req_ready), 64'(exp_req_ready));
    compare("upd_ready", 64'(upd_ready), 64'(exp_upd_ready));
    compare("redir_ready", 64'(redir_ready), 64'(exp_redir_ready));
    compare("fast_valid", 64'(fast_valid), 64'(exp_fast_valid));
    compare("fast_taken", 64'(fast_taken), 64'(exp_fast_taken));
    compare("tage_valid", 64'(tage_valid), 64'(exp_tage_valid));
    compare("tage_redirect", 64'(tage_redirect), 64'(exp_tage_redirect));
    if (exp_fast_known) begin
      compare("fast_tag", 64'(fast_tag), 64'(exp_fast_tag));
      compare("fast_dir", 64'(fast_dir), 64'(exp_fast_dir));
      compare("fast_slot", 64'(fast_slot), 64'(exp_fast_slot));
    end
    if (exp_tage_known) begin
      compare("tage_tag", 64'(tage_tag), 64'(exp_tage_tag));
      compare("tage_dir", 64'(tage_dir), 64'(exp_tage_dir));
      compare("tage_meta", 64'(tage_meta), 64'(exp_tage_meta));
    end
    if (model.model_faults != 0)
      bench_fail("reference model reports a fault");
  endtask

  // Program set-up
  task automatic build_program();
    for (int f = 0; f < FUNCTIONS; f++) begin
      function_base[f] = {program_random32()[9:0], program_random32()};
      function_length[f] = 4 + int'(program_random32() % 13);
    end
    trace_function = 0;
    trace_offset = 0;
    path_bits = '0;
    trace_generated = 0;
    trace_next = 0;
    trace_retired = 0;
  endtask

  // Branch behaviour classes: always, never, mostly taken, mostly not, path-correlated, random.
  // The noisy mix has more biased and random branches, so that the two answers disagree more often.
  function automatic logic branch_outcome(logic [41:0] addr, int slot);
    longint unsigned h;
    int kind;
    h = mix64({22'd0, addr} ^ (64'(slot) << 50));
    kind = int'(h % 20);
    if (noisy_program)
      kind = kind < 4 ? 0 : kind < 11 ? 7 : kind < 14 ? 15 : kind < 17 ? 16 : kind < 19 ? 17 : 19;
    if (kind < 5)
      return 1'b1;
    if (kind < 15)
      return 1'b0;
    if (kind < 16)
      return (program_random32() % 8) != 0;
    if (kind < 17)
      return (program_random32() % 8) == 0;
    if (kind < 19)
      return path_bits[1 + int'((h >> 8) % 6)];
    return program_random32()[0];
  endfunction

  // Extend the trace of the true path to a position
  task automatic generate_trace(int position);
    logic [41:0] addr;
    longint unsigned h;
    logic [15:0] branches;
    logic [15:0] executed;
    logic [15:0] taken;
    int first;
    while (trace_generated <= position) begin
      addr = function_base[trace_function] + 42'(trace_offset);
      h = mix64({22'd0, addr});
      branches = '0;
      for (int i = 0; i < int'(h % 4); i++)
        branches[(h >> (4 + 4 * i)) & 15] = 1'b1;
      if (trace_offset == function_length[trace_function] - 1)
        branches[15] = 1'b1;
      first = 16;
      for (int s = 0; s < 16; s++)
        if (first == 16 && branches[s])
          if ((s == 15 && trace_offset == function_length[trace_function] - 1) ||
              branch_outcome(addr, s))
            first = s;
      executed = first == 16 ? branches : branches & 16'((32'd2 << first) - 1);
      taken = first == 16 ? 16'd0 : 16'(32'd1 << first);
      trace_addr[trace_generated % TRACE_SIZE] = addr;
      trace_branches[trace_generated % TRACE_SIZE] = executed;
      trace_taken[trace_generated % TRACE_SIZE] = taken;
      path_bits = {path_bits[14:0], first != 16};
      // The branch that ends a function, and one taken branch in 32, go to a random function,
      // so that the path never settles in a loop of always-taken branches
      if ((first == 15 && trace_offset == function_length[trace_function] - 1) ||
          (first != 16 && program_random32() % 32 == 0)) begin
        trace_function = int'(program_random32() % 32'(function_limit));
        trace_offset = 0;
      end else if (first != 16) begin
        trace_function = int'(mix64({22'd0, addr} * 31 + 64'(first)) % 64'(function_limit));
        trace_offset = 0;
      end else
        trace_offset++;
      trace_generated++;
    end
  endtask

  // Tag bookkeeping
  task automatic free_tag(int tag);
    block_live[tag] = 1'b0;
    block_pending[tag] = 1'b0;
    tag_free_from[tag] = now + 1;
    free_tags.push_back(tag);
  endtask

  function automatic int pick_tag();
    int eligible [$];
    for (int i = free_tags.size() - 1; i >= 0; i--)
      if (!block_live[free_tags[i]] && tag_free_from[free_tags[i]] <= now && !tag_reserved[free_tags[i]])
        eligible.push_back(free_tags[i]);
    if (eligible.size() == 0)
      return -1;
    if (reuse_newest)
      return eligible[0];
    return eligible[below(eligible.size())];
  endfunction

  function automatic int position_in(ref int list [$], input int tag);
    for (int i = 0; i < list.size(); i++)
      if (list[i] == tag)
        return i;
    return -1;
  endfunction

  // Fetch restarts after the newest surviving block of the trace
  task automatic rewind_trace();
    int resume;
    resume = trace_retired;
    foreach (answered[i])
      if (block_position[answered[i]] >= 0 && block_position[answered[i]] + 1 > resume)
        resume = block_position[answered[i]] + 1;
    foreach (in_flight[i])
      if (block_position[in_flight[i]] >= 0 && block_position[in_flight[i]] + 1 > resume)
        resume = block_position[in_flight[i]] + 1;
    if (trace_generated - resume > TRACE_SIZE / 2)
      bench_fail("trace rewind beyond the kept trace");
    trace_next = resume;
  endtask

  task automatic retire(int tag, logic updated);
    int index;
    index = position_in(answered, tag);
    if (index >= 0)
      answered.delete(index);
    if (block_position[tag] >= 0 && block_position[tag] + 1 > trace_retired)
      trace_retired = block_position[tag] + 1;
    if (block_sequence[tag] > newest_retired_sequence)
      newest_retired_sequence = block_sequence[tag];
    if (!updated)
      retired_blocks++;
    free_tag(tag);
  endtask

  // Agent state after the logic has been reset
  task automatic wipe_agents();
    stale_tags.delete();
    for (int tag = 0; tag < 64; tag++) begin
      if (tag_used[tag]) begin
        stale_tags.push_back(tag);
        stale_meta[tag] = block_answered[tag] ? block_meta[tag] : 24'(tag);
      end
      tag_used[tag] = 1'b0;
    end
    free_tags.delete();
    for (int tag = 0; tag < 64; tag++) begin
      block_live[tag] = 1'b0;
      block_pending[tag] = 1'b0;
      block_answered[tag] = 1'b0;
      tag_free_from[tag] = now;
      free_tags.push_back(tag);
    end
    in_flight.delete();
    answered.delete();
    trace_retired = trace_next;
    flush_due = 1'b0;
    if (update_offered)
      update_block = -1;
    if (redirect_offered)
      redirect_block = -1;
    previous_overridden = 1'b0;
    override_cycle = -NEVER;
    restart_tracking();
  endtask

  // Answers at the ports
  task automatic observe_answers();
    int tag;
    int latency;
    if (now == wipe_cycle)
      wipe_agents();
    if (now < check_from)
      return;
    if (fast_valid) begin
      tag = int'(fast_tag);
      if (!block_live[tag] || block_answered[tag] || position_in(in_flight, tag) < 0)
        bench_fail($sformatf("fast answer for tag %0d, which has no block in flight", tag));
      else begin
        latency = int'(now - block_accept[tag]);
        if (latency > fast_latency_max)
          fast_latency_max = latency;
      end
    end
    if (tage_valid) begin
      tag = int'(tage_tag);
      if (!block_live[tag] || block_answered[tag] || in_flight.size() == 0 || in_flight[0] != tag)
        bench_fail($sformatf("tagged answer for tag %0d out of order", tag));
      else begin
        latency = int'(now - block_accept[tag]);
        if (latency > tage_latency_max)
          tage_latency_max = latency;
        void'(in_flight.pop_front());
        answered.push_back(tag);
        block_answered[tag] = 1'b1;
        block_tage_dir[tag] = tage_dir;
        block_meta[tag] = tage_meta;
        answered_blocks++;
        if (tage_meta[5:0] != tage_tag)
          bench_fail("tage_meta does not carry the tag");
      end
      if (tage_redirect) begin
        overrides_seen++;
        if (previous_overridden)
          back_to_back_overrides++;
        override_cycle = now;
      end
      previous_overridden = tage_redirect;
    end
  endtask

  // Fields of a training update from the block's answer
  task automatic training_fields(int tag);
    logic [15:0] branches;
    logic [15:0] taken;
    logic [15:0] predicted;
    int predicted_first;
    int actual_first;
    upd_op = 2'd0;
    upd_addr = block_addr[tag];
    upd_meta = block_meta[tag];
    if (block_position[tag] >= 0 && !random_fields) begin
      branches = trace_branches[block_position[tag] % TRACE_SIZE];
      taken = trace_taken[block_position[tag] % TRACE_SIZE];
      predicted = block_tage_dir[tag] & branches;
      predicted_first = 16;
      actual_first = 16;
      for (int s = 15; s >= 0; s--) begin
        if (predicted[s])
          predicted_first = s;
        if (taken[s])
          actual_first = s;
      end
      upd_br_mask = branches;
      upd_taken_mask = taken;
      upd_mispred = predicted_first != actual_first;
      upd_mispred_slot = upd_mispred ? 4'(predicted_first < actual_first ? predicted_first
                                                                         : actual_first)
                                     : 4'(random32());
    end else begin
      upd_br_mask = 16'(random32());
      upd_taken_mask = chance(50) ? 16'(random32()) & upd_br_mask : 16'(random32());
      upd_mispred = chance(40);
      upd_mispred_slot = 4'(random32());
    end
  endtask

  task automatic packet_fields(logic [1:0] op);
    upd_op = op;
    upd_addr = random_addr();
    if (op == 2'd1) begin
      upd_addr[1:0] = chance(70) ? 2'b11 : 2'(random32());
      upd_addr[2] = base_disable_percent > 0 && chance(base_disable_percent);
    end
    upd_br_mask = 16'(random32());
    upd_taken_mask = 16'(random32());
    upd_mispred = random32()[0];
    upd_mispred_slot = 4'(random32());
    upd_meta = 24'(random32());
  endtask

  function automatic logic younger_than_redirect(int tag);
    return redirect_offered && redirect_block >= 0 &&
           block_sequence[tag] > block_sequence[redirect_block];
  endfunction

  // Update channel
  task automatic drive_updates();
    int tag;
    int index;

    // Lower the valid after a transfer
    if (!update_offered)
      upd_valid = 1'b0;

    // Packet of a test
    if (offer_pending) begin
      drive_offer();
      return;
    end

    // Stream of a test, each update naming the oldest answered block. A stream may open with an
    // update naming an unwritten tag, followed by the next one after its own gap.
    if (stream_left > 0) begin
      if (now == stream_next) begin
        if (update_offered)
          bench_fail("stream update due while the previous one is still offered");
        else if (stream_unwritten >= 0) begin
          if (model.checkpoint_written[stream_unwritten])
            bench_fail($sformatf("tag %0d written since reset, so its update would not be dropped",
                                 stream_unwritten));
          packet_fields(2'd0);
          upd_meta[5:0] = 6'(stream_unwritten);
          update_block = -1;
          update_offered = 1'b1;
          upd_valid = 1'b1;
          stream_offered = now;
        end else if (answered.size() == 0)
          bench_fail("no answered block for the stream update");
        else begin
          tag = answered[0];
          training_fields(tag);
          block_pending[tag] = 1'b1;
          update_block = tag;
          update_offered = 1'b1;
          upd_valid = 1'b1;
          stream_offered = now;
        end
        stream_next = stream_next + 64'(stream_unwritten >= 0 ? stream_gap : stream_period);
        stream_unwritten = -1;
        stream_left--;
      end
      return;
    end

    // The back end never updates a block younger than the one it redirects to
    if (update_offered && !update_forced && update_block >= 0 && redirect_offered &&
        redirect_block >= 0 && block_sequence[update_block] > block_sequence[redirect_block]) begin
      block_pending[update_block] = 1'b0;
      update_offered = 1'b0;
      upd_valid = 1'b0;
    end

    // Withdraw an offer whose block was freed by a redirect
    if (update_offered && update_block >= 0 && !block_live[update_block]) begin
      update_offered = 1'b0;
      upd_valid = 1'b0;
    end

    // Three updates from the cycle a lookup enqueues its checkpoint keep it in the buffer
    if (pressure_armed && !update_offered && model.queue_count == 0 && model.stage_valid[1] &&
        !model.would_override[2] && !model.would_override[3] && !(tage_valid && tage_redirect)) begin
      pressure_armed = 1'b0;
      pressure_left = 3;
      pressure_answer = now + 3;
    end
    if (pressure_left > 0 && !update_offered) begin
      pressure_left--;
      foreach (answered[i])
        if (!update_offered && !block_pending[answered[i]] && !younger_than_redirect(answered[i])) begin
          tag = answered[i];
          training_fields(tag);
          block_pending[tag] = 1'b1;
          update_block = tag;
          update_offered = 1'b1;
        end

      // Without an answered block, name a retired one
      foreach (free_tags[i])
        if (!update_offered && tag_used[free_tags[i]] && !block_live[free_tags[i]]) begin
          packet_fields(2'd0);
          upd_meta[5:0] = 6'(free_tags[i]);
          update_block = -1;
          update_offered = 1'b1;
        end
      if (update_offered) begin
        upd_valid = 1'b1;
      end
      return;
    end

    // Update naming the block answered in this cycle
    if (update_on_answer && now == pressure_answer && !update_offered && tage_valid &&
        block_live[tage_tag]) begin
      tag = int'(tage_tag);
      training_fields(tag);
      block_pending[tag] = 1'b1;
      update_block = tag;
      update_offered = 1'b1;
      upd_valid = 1'b1;
      update_on_answer = 1'b0;
      return;
    end

    if (update_slots) begin
      if ((now % 8) == update_slot_phase && now >= check_from) begin
        if (update_offered && measuring)
          bench_fail("update not accepted in its slot of 8 cycles");
        if (!update_offered) begin
          if (answered.size() == 0) begin
            if (measuring)
              bench_fail("no answered block for the update slot");
          end else begin
            tag = answered[0];
            training_fields(tag);
            block_pending[tag] = 1'b1;
            update_block = tag;
            update_offered = 1'b1;
            upd_valid = 1'b1;
          end
        end
      end
      return;
    end

    if (update_offered) begin
      if (!hold_valids && !update_forced && !upd_ready && chance(10)) begin
        if (update_block >= 0)
          block_pending[update_block] = 1'b0;
        update_offered = 1'b0;
        upd_valid = 1'b0;
      end
      return;
    end

    if (!(chance(update_percent) || now < burst_until))
      return;

    // Stale tag, packet or training update
    if (stale_tags.size() > 0 && chance(stale_percent)) begin
      tag = stale_tags[below(stale_tags.size())];
      packet_fields(2'd0);
      upd_meta = stale_meta[tag];
      upd_meta[5:0] = 6'(tag);
      update_block = -1;
      stale_updates++;
    end else if (permille(clear_permille)) begin
      packet_fields(2'd2);
      update_block = -1;
    end else if (permille(config_permille)) begin
      packet_fields(2'd1);
      update_block = -1;
    end else if (chance(none_percent)) begin
      packet_fields(2'd3);
      update_block = -1;
    end else begin
      index = -1;
      for (int i = 0; i < answered.size(); i++)
        if (!block_pending[answered[i]]) begin
          if (index < 0 || (update_newest && chance(50)) || (!update_newest && chance(5)))
            index = i;
          if (!update_newest && index >= 0 && chance(80))
            break;
        end
      if (index < 0 && !hold_valids)
        return;
      if (index >= 0 && younger_than_redirect(answered[index]))
        return;
      if (index < 0) begin
        packet_fields(2'd3);
        update_block = -1;
      end else begin
        tag = answered[index];
        training_fields(tag);
        block_pending[tag] = 1'b1;
        update_block = tag;
      end
    end
    update_offered = 1'b1;
    upd_valid = 1'b1;
  endtask

  // Redirect channel
  function automatic int redirect_candidate();
    int choices [$];
    foreach (answered[i])
      if (block_sequence[answered[i]] > newest_retired_sequence)
        choices.push_back(answered[i]);
    if (choices.size() == 0)
      return -1;
    if (chance(60))
      return choices[choices.size() - 1 - below(choices.size() < 4 ? choices.size() : 4)];
    return choices[below(choices.size())];
  endfunction

  task automatic offer_redirect(int tag);
    redirect_block = tag;
    redirect_offered = 1'b1;
    redir_valid = 1'b1;
    redir_tag = 6'(tag);
    if (block_position[tag] >= 0)
      redir_taken = |trace_taken[block_position[tag] % TRACE_SIZE];
    else
      redir_taken = random32()[0];
  endtask

  task automatic drive_redirects();
    int tag;
    if (!redirect_offered)
      redir_valid = 1'b0;
    if (redirect_offered) begin
      if (redirect_block >= 0 && !block_live[redirect_block]) begin
        redirect_offered = 1'b0;
        redir_valid = 1'b0;
      end else if (!hold_valids && !redir_ready && chance(30)) begin
        redirect_offered = 1'b0;
        redir_valid = 1'b0;
      end
      return;
    end
    // Second redirect three cycles after the first, naming a block that the first freed
    if (now == second_redirect_cycle && redir_ready && younger_tags.size() > 0) begin
      tag = younger_tags[below(younger_tags.size())];
      redirect_block = -1;
      redirect_offered = 1'b1;
      redir_valid = 1'b1;
      redir_tag = 6'(tag);
      redir_taken = random32()[0];
      second_redirects++;
      return;
    end
    if (redirect_on_answer && now == pressure_answer && tage_valid && redir_ready &&
        block_live[tage_tag]) begin
      offer_redirect(int'(tage_tag));
      redirect_on_answer = 1'b0;
      return;
    end
    if (stale_tags.size() > 0 && chance(stale_percent) && permille(redirect_permille)) begin
      tag = stale_tags[below(stale_tags.size())];
      redirect_block = -1;
      redirect_offered = 1'b1;
      redir_valid = 1'b1;
      redir_tag = 6'(tag);
      redir_taken = random32()[0];
      stale_redirects++;
      return;
    end
    if (!permille(redirect_permille))
      return;
    tag = redirect_candidate();
    if (tag >= 0)
      offer_redirect(tag);
  endtask

  // Redirects placed 0 to 5 cycles after an overridden block
  task automatic drive_override_redirect();
    int tag;
    logic hit;
    if (!redirect_offered)
      redir_valid = 1'b0;
    if (redirect_offered || !redir_ready)
      return;
    case (override_offset)
      0: hit = req_valid && req_ready && chance(20);
      1: hit = model.would_override[1];
      2: hit = model.would_override[2];
      3: hit = model.would_override[3];
      4: hit = tage_valid && tage_redirect;
      default: hit = override_cycle == now - 1;
    endcase
    if (!hit)
      return;
    tag = redirect_candidate();
    if (tag < 0)
      return;
    offer_redirect(tag);
    redirects_after_override[override_offset]++;
    override_offset = (override_offset + 1) % 6;
  endtask

  // A taken fast answer that matches the path already fetched needs no flush
  function automatic logic fast_answer_on_path();
    int position;
    position = block_position[fast_tag];
    if (!block_live[fast_tag] || position < 0)
      return 1'b0;
    return trace_taken[position % TRACE_SIZE] == 16'(32'd1 << fast_slot);
  endfunction

  // Fetch unit
  task automatic drive_fetch();
    int tag;
    req_flush = 1'b0;
    req_flush_tag = 6'(random32());

    // Flush after a taken fast answer, in its cycle or the next
    if (flush_due) begin
      req_flush = 1'b1;
      req_flush_tag = flush_due_tag;
      flush_due = 1'b0;
    end else if (fast_valid && fast_taken && now >= check_from && chance(flush_percent) &&
                 !(flush_wrong_only && fast_answer_on_path())) begin
      if (chance(flush_late_percent)) begin
        flush_due = 1'b1;
        flush_due_tag = fast_tag;
      end else begin
        req_flush = 1'b1;
        req_flush_tag = fast_tag;
      end
    end else if (permille(stray_flush_permille)) begin
      req_flush = 1'b1;
      if (chance(50) && in_flight.size() > 0)
        req_flush_tag = 6'(in_flight[below(in_flight.size())]);
    end
    if (req_flush)
      flushes_driven++;

    // Request
    req_valid = 1'b0;
    if (!hold_valids && !chance(req_percent))
      return;
    tag = pick_tag();
    if (tag < 0)
      return;
    req_valid = 1'b1;
    req_tag = 6'(tag);
    if (use_trace && !chance(random_addr_percent)) begin
      generate_trace(trace_next);
      req_addr = trace_addr[trace_next % TRACE_SIZE];
    end else
      req_addr = random_addr();
  endtask

  // Transfers of the cycle and their effects on the agents
  task automatic account();
    logic request_taken;
    logic update_taken;
    logic redirect_taken_now;
    logic override;
    logic flush_fast;
    logic flush_tage;
    logic squash_young;
    logic squash_third;
    int tag;
    int index;
    int kept [$];

    request_taken = req_valid && req_ready;
    update_taken = upd_valid && upd_ready;
    redirect_taken_now = redir_valid && redir_ready;

    // No transfer once reset has reached the logic
    if (reset_fall + reset_lead <= now && (reset_rise == NEVER || now < reset_rise + clear_lead + 255) &&
        request_taken)
      bench_fail("request accepted while the logic is in reset or clearing");
    if (reset_fall + reset_lead <= now && (reset_rise == NEVER || now < reset_rise + clear_lead + 256) &&
        (update_taken || redirect_taken_now))
      bench_fail("update or redirect accepted while the logic is in reset or clearing");

    override = tage_valid && tage_redirect;
    flush_fast = req_flush && fast_valid && fast_tag == req_flush_tag;
    flush_tage = req_flush && !flush_fast && tage_valid && tage_tag == req_flush_tag;
    squash_young = override || flush_fast || flush_tage || redirect_taken_now;
    squash_third = override || flush_tage || redirect_taken_now;
    track_packets(update_taken, redirect_taken_now);

    // Back-end protocol
    if (update_taken && update_block >= 0 && !(block_live[update_block] && block_answered[update_block]))
      bench_fail("update names a block that is not answered and live");
    if (redirect_taken_now && redirect_block >= 0 &&
        !(block_live[redirect_block] && block_answered[redirect_block] &&
          block_sequence[redirect_block] > newest_retired_sequence))
      bench_fail("redirect names a block that is not answered, live and younger than every retired one");
    if (update_taken && redirect_taken_now && update_block >= 0 && redirect_block >= 0 &&
        block_sequence[update_block] > block_sequence[redirect_block])
      bench_fail("update names a block younger than the redirect of the same cycle");

    // New block
    if (request_taken) begin
      tag = int'(req_tag);
      if (block_live[tag])
        bench_fail($sformatf("fetch agent reused live tag %0d", tag));
      if (tag_free_from[tag] == now)
        immediate_reuses++;
      index = position_in(free_tags, tag);
      if (index >= 0)
        free_tags.delete(index);
      block_live[tag] = 1'b1;
      tag_used[tag] = 1'b1;
      block_answered[tag] = 1'b0;
      block_pending[tag] = 1'b0;
      block_addr[tag] = req_addr;
      block_accept[tag] = now;
      block_sequence[tag] = sequence_count;
      sequence_count++;
      if (use_trace && req_addr == trace_addr[trace_next % TRACE_SIZE] && trace_next < trace_generated) begin
        block_position[tag] = trace_next;
        trace_next++;
      end else
        block_position[tag] = -1;
      in_flight.push_back(tag);
      accepted_requests++;
    end

    // Squashed blocks
    if (redirect_taken_now)
      younger_tags.delete();
    if (squash_young) begin
      kept.delete();
      foreach (in_flight[i]) begin
        tag = in_flight[i];
        if (block_accept[tag] >= now - 2 || (squash_third && block_accept[tag] == now - 3)) begin
          if (redirect_taken_now && block_accept[tag] < now)
            younger_tags.push_back(tag);
          squashed_blocks++;
          free_tag(tag);
        end else
          kept.push_back(tag);
      end
      in_flight = kept;
    end

    // Redirect frees the answered blocks younger than the named one
    if (redirect_taken_now) begin
      accepted_redirects++;
      if (redirect_block >= 0) begin
        index = position_in(answered, redirect_block);
        while (index >= 0 && answered.size() > index + 1) begin
          tag = answered[answered.size() - 1];
          void'(answered.pop_back());
          younger_tags.push_back(tag);
          squashed_blocks++;
          free_tag(tag);
        end
      end
      redirect_offered = 1'b0;
      if (younger_tags.size() > 0 && chance(second_redirect_percent))
        second_redirect_cycle = now + 3;
    end

    // Update frees its tag
    if (update_taken) begin
      accepted_updates++;
      if (redirect_taken_now)
        same_cycle_pairs++;
      if (measuring && update_slots)
        slot_updates++;
      if (update_block >= 0 && block_live[update_block])
        retire(update_block, 1'b1);
      update_offered = 1'b0;
      update_forced = 1'b0;
    end

    if (squash_young || redirect_taken_now)
      rewind_trace();

    // Blocks that retire without an update
    while (answered.size() > backlog_limit && !block_pending[answered[0]])
      retire(answered[0], 1'b0);
    if (answered.size() > 0 && !block_pending[answered[0]] && chance(retire_percent))
      retire(answered[0], 1'b0);

    // Progress
    if (request_taken || reset_left > 0 || !rst_n || now < reset_rise + 262)
      last_progress = now;
    if (now - last_progress > 3000)
      bench_fail("no request accepted for 3000 cycles");

    // Workload window
    if (measuring) begin
      window_cycles++;
      if (request_taken)
        window_lookups++;
    end

    // Stream updates are taken in the cycle they are offered
    if (now == stream_offered && !update_taken)
      bench_fail("stream update not accepted in its cycle");

    // Windows of four cycles from the first update on, counted when req_valid is high throughout
    if (windows_armed && update_taken) begin
      windows_armed = 1'b0;
      windows_open = 1'b1;
      windows_from = now;
      window_fill = 0;
      window_accepts = '0;
      window_valids = '0;
    end
    if (windows_open) begin
      window_accepts = {window_accepts[2:0], request_taken};
      window_valids = {window_valids[2:0], req_valid};
      window_fill++;
      if (windows_strict && !req_valid)
        bench_fail($sformatf("%s: req_valid low while lookups are counted", windows_case));
      if (window_fill >= 4 && &window_valids) begin
        windows_counted++;
        if ($countones(window_accepts) < case_fewest)
          case_fewest = $countones(window_accepts);
        if ($countones(window_accepts) < fewest_in_4)
          fewest_in_4 = $countones(window_accepts);
        if (windows_strict && $countones(window_accepts) < 3)
          bench_fail($sformatf("%s: %0d requests accepted in cycles %0d to %0d", windows_case,
                               $countones(window_accepts), now - 3, now));
      end
    end
  endtask

  // Drive the planned transfers
  task automatic drive_plan();
    req_flush = plan_flush;
    req_flush_tag = plan_flush_tag;
    req_valid = plan_request;
    req_addr = plan_request_addr;
    req_tag = plan_request_tag;
    upd_valid = plan_update;
    upd_op = plan_update_op;
    upd_addr = plan_update_addr;
    upd_br_mask = plan_update_branches;
    upd_taken_mask = plan_update_taken;
    upd_mispred = plan_update_mispred;
    upd_mispred_slot = plan_update_slot;
    upd_meta = plan_update_block >= 0 ? block_meta[plan_update_block] : {18'd0, plan_update_tag};
    update_block = plan_update_block;
    redir_valid = plan_redirect;
    redir_tag = plan_redirect_tag;
    redir_taken = plan_redirect_taken;
    redirect_block = plan_redirect && !plan_redirect_unwritten ? int'(plan_redirect_tag) : -1;
    plan_request = 1'b0;
    plan_update = 1'b0;
    plan_update_block = -1;
    plan_flush = 1'b0;
    plan_redirect = 1'b0;
  endtask

  // One cycle: check, drive, account
  event cycle_done;

  always @(negedge clk) begin
    check_outputs();
    observe_answers();
    check_redirect_rule();

    if (reset_left > 0) begin
      // With test_mode high, rst_n reaches the readies and the logic directly
      if (rst_n) begin
        reset_fall = now;
        reset_rise = NEVER;
        reset_lead = test_mode ? 1 : 3;
        clear_lead = test_mode ? 0 : 3;
        wipe_cycle = now + (test_mode ? 1 : 4);
      end
      rst_n = 1'b0;
      reset_left--;
    end else begin
      if (!rst_n)
        reset_rise = now;
      rst_n = 1'b1;
    end

    if (direct_mode)
      drive_plan();
    else begin
      drive_fetch();
      if (current_test == "override")
        drive_override_redirect();
      else
        drive_redirects();
      drive_updates();
    end
    account();

    if (mismatches > 0 && now >= first_mismatch + 4)
      finish_run();
    if (bench_errors > 0)
      finish_run();
    -> cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++)
      cycle();
  endtask

  task automatic apply_reset(int length);
    reset_left = length;
  endtask

  // Wait until the tables are cleared after a reset
  task automatic wait_reset_done();
    while (reset_left > 0 || reset_rise == NEVER || now < reset_rise + 260)
      cycle();
  endtask

  // Settings
  task automatic quiet_settings();
    req_percent = 0;
    use_trace = 1'b1;
    random_addr_percent = 0;
    reuse_newest = 1'b0;
    flush_percent = 0;
    flush_late_percent = 0;
    flush_wrong_only = 1'b0;
    stray_flush_permille = 0;
    update_percent = 0;
    update_slots = 1'b0;
    update_slot_phase = 0;
    retire_percent = 0;
    backlog_limit = 24;
    redirect_permille = 0;
    config_permille = 0;
    clear_permille = 0;
    none_percent = 0;
    stale_percent = 0;
    burst_permille = 0;
    random_fields = 1'b0;
    update_newest = 1'b0;
    second_redirect_percent = 0;
    hold_valids = 1'b0;
    noisy_program = 1'b0;
    base_disable_percent = 0;
    function_limit = FUNCTIONS;
  endtask

  task automatic random_settings();
    quiet_settings();
    req_percent = 60 + below(41);
    use_trace = chance(70);
    random_addr_percent = below(30);
    reuse_newest = chance(50);
    flush_percent = below(60);
    flush_late_percent = below(60);
    stray_flush_permille = below(40);
    update_percent = 10 + below(40);
    retire_percent = 10 + below(50);
    backlog_limit = 4 + below(24);
    redirect_permille = below(40);
    config_permille = below(20);
    clear_permille = below(3);
    none_percent = below(10);
    stale_percent = below(20);
    burst_permille = below(20);
    random_fields = chance(30);
    update_newest = chance(50);
    noisy_program = chance(50);
    if (chance(30))
      function_limit = 1 + below(3);
  endtask

  // Update bursts in random traffic
  task automatic maybe_burst();
    if (burst_permille > 0 && now >= burst_until && permille(burst_permille))
      burst_until = now + 10 + below(40);
  endtask

  task automatic run_random(int count);
    for (int i = 0; i < count; i++) begin
      maybe_burst();
      cycle();
    end
  endtask

  // Workload: lookups every cycle, one update in each slot of 8 cycles. The rate is measured
  // after the warm-up, and the windows of four cycles from the stream's first update on, then
  // over the streams of the window cases.
  task automatic test_workload();
    apply_reset(6);
    quiet_settings();
    wait_reset_done();
    hold_valids = 1'b1;
    req_percent = 100;
    flush_percent = 100;
    flush_wrong_only = 1'b1;
    update_slots = 1'b1;
    update_slot_phase = 0;
    backlog_limit = 6;
    tag_reserved[UNWRITTEN_TAG] = 1'b1;
    fewest_in_4 = 4;
    windows_case = "workload stream";
    windows_strict = 1'b0;
    windows_armed = 1'b1;
    run_cycles(1000 - int'(now % 8));
    $display("workload: warm-up done at cycle %0d, measuring 8000 cycles", now);
    measuring = 1'b1;
    for (int i = 0; i < 8; i++) begin
      run_cycles(1000);
      $display("workload: %0d cycles measured, %0d lookups", window_cycles, window_lookups);
    end
    measuring = 1'b0;
    windows_open = 1'b0;
    $display("workload: stream from cycle %0d, fewest %0d lookups in %0d windows of 4 cycles", windows_from,
             fewest_in_4, windows_counted);
    run_cycles(16);
    if (window_cycles % 8 != 0 || window_cycles < 8000)
      bench_fail("workload window shorter than 8000 cycles or not a multiple of 8");
    if (slot_updates != window_cycles / 8)
      bench_fail($sformatf("%0d updates accepted in %0d slots", slot_updates, window_cycles / 8));
    if (real'(window_lookups) / real'(window_cycles) < 0.75)
      bench_fail("lookup rate below 0.75");
    $display("workload: %0d updates, %0d blocks retired without an update, %0d squashed, %0d overrides",
             accepted_updates, retired_blocks, squashed_blocks, overrides_seen);
    window_cases("workload");
    tag_reserved[UNWRITTEN_TAG] = 1'b0;
    if (fewest_in_4 < 3)
      bench_fail("fewer than three lookups in four consecutive cycles");
    $display("FIGURE lookup_rate %0.4f", real'(window_lookups) / real'(window_cycles));
    $display("FIGURE fewest_lookups_in_4 %0d", fewest_in_4);
  endtask

  // One stream with a request offered every cycle. Period 0 is a single update. The stream
  // starts in the first cycle whose number modulo 8 is the phase, after the engine and the
  // checkpoint buffer have settled. With a gap above 0, the stream opens with an update naming
  // UNWRITTEN_TAG, which is dropped, and the training updates follow that many cycles later.
  task automatic window_case(string label, string name, int period, int updates, int phase, int gap);
    longint first;
    int dropped;
    while (update_offered || model.queue_count != 0 || model.job_count != 0)
      cycle();
    run_cycles(24);
    first = now + 1 + longint'((phase - int'((now + 1) % 8) + 8) % 8);
    windows_case = $sformatf("%s: %s", label, name);
    windows_strict = 1'b1;
    windows_counted = 0;
    case_fewest = 4;
    windows_armed = 1'b1;
    stream_period = period;
    stream_next = first;
    stream_left = updates;
    if (gap > 0) begin
      stream_unwritten = UNWRITTEN_TAG;
      stream_gap = gap;
      stream_left++;
    end
    dropped = model.count_dropped;
    while (stream_left > 0)
      cycle();
    run_cycles(24);
    windows_open = 1'b0;
    if (windows_armed)
      bench_fail($sformatf("%s: no stream update accepted", windows_case));
    windows_armed = 1'b0;
    if (model.count_dropped - dropped != (gap > 0 ? 1 : 0))
      bench_fail($sformatf("%s: %0d updates dropped", windows_case, model.count_dropped - dropped));
    $display("%s: %s from cycle %0d, fewest %0d requests in %0d windows of 4 cycles", label, name, first,
             case_fewest, windows_counted);
  endtask

  // Window cases: a single update, a period-8 stream at each phase, longer periods, and
  // period-8 streams after a dropped update, with overrides off so that no squash empties
  // cycle 1. The caller keeps UNWRITTEN_TAG from every lookup since reset.
  task automatic window_cases(string label);
    int periods [4] = '{9, 10, 12, 16};
    int gaps [4] = '{8, 9, 11, 16};
    quiet_settings();
    hold_valids = 1'b1;
    req_percent = 100;
    backlog_limit = 6;
    send_packet(2'd1, 3'b010);
    window_case(label, "single update", 0, 1, 0, 0);
    for (int phase = 0; phase < 8; phase++)
      window_case(label, $sformatf("period 8 at phase %0d", phase), 8, 12, phase, 0);
    foreach (periods[i])
      window_case(label, $sformatf("period %0d", periods[i]), periods[i], 8, 0, 0);
    foreach (gaps[i])
      for (int phase = 0; phase < 8; phase += 3)
        window_case(label, $sformatf("dropped update, first training %0d cycles later at phase %0d", gaps[i], phase),
                    8, 4, phase, gaps[i]);
    send_packet(2'd1, 3'b011);
    quiet_settings();
  endtask

  // Traffic on a short path of noisy and path-correlated branches
  task automatic ring_traffic();
    quiet_settings();
    req_percent = 90;
    noisy_program = 1'b1;
    function_limit = 3;
    flush_percent = 30;
    flush_late_percent = 50;
    update_percent = 60;
    retire_percent = 20;
    backlog_limit = 10;
    redirect_permille = 20;
  endtask

  // Ring bits that the first insertion after a restore of the reset history takes out of each
  // table's folds, at position 513 - L
  function automatic int ring_bits_under_zero();
    int lengths [TABLES] = '{8, 14, 25, 45, 81, 144, 256};
    int ones;
    ones = 0;
    foreach (lengths[t])
      if (model.ring[513 - lengths[t]])
        ones++;
    return ones;
  endfunction

  // Block looked up with the reset history followed by one restored bit
  task automatic pin_reset_history(int spare, logic taken, output int block);
    longint redirect_cycle;
    longint taken_cycle;
    wait_engine_idle();
    direct_unwritten_redirect(spare, taken, redirect_cycle);
    run_cycles(2);
    block = pick_tag();
    direct_request(random_addr(), block, taken_cycle);
    if (taken_cycle != redirect_cycle + 3)
      bench_fail("block not taken three cycles after the restore of the reset history");
    tag_reserved[block] = 1'b1;
  endtask

  // Entries trained right after reset under the reset history and each restored bit, then
  // normal traffic until the ring holds ones under position 0, then restores of the reset
  // history that look the entries up. Tags 16 to 23 are kept from every lookup, so that a
  // redirect naming one finds no checkpoint written since reset, and each restore names the
  // next of them. The restore must clear the ring, or the first insertion takes ring bits out
  // of folds that never held them and the lookups miss. Allocation is off during the traffic,
  // so that the entries stay.
  task automatic test_reset_history_ring();
    int spare;
    int pinned [2];
    int tag;
    int full_hits;
    logic [41:0] addrs [2][3];
    logic distinct;
    longint redirect_cycle;
    longint taken_cycle;
    longint answered_start;
    longint deadline;
    int ring_ones;
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    spare = 16;
    for (int k = 16; k < 24; k++)
      tag_reserved[k] = 1'b1;

    // Train three addresses in every table under each restored bit
    direct_mode = 1'b1;
    direct_config(3'b010);
    for (int bit_value = 0; bit_value < 2; bit_value++) begin
      pin_reset_history(spare, 1'(bit_value), pinned[bit_value]);
      spare++;
      for (int k = 0; k < 3; k++) begin
        do begin
          addrs[bit_value][k] = random_addr();
          distinct = 1'b1;
          for (int j = 0; j < 3 * bit_value + k; j++)
            if (row_offset(addrs[j / 3][j % 3]) == row_offset(addrs[bit_value][k]))
              distinct = 1'b0;
        end while (!distinct);
        for (int n = 0; n < TABLES; n++)
          direct_train(addrs[bit_value][k], 16'(random32()), 1'b1, pinned[bit_value]);
      end
    end
    direct_config(3'b001);
    wait_engine_idle();
    direct_mode = 1'b0;
    while (answered.size() > 0)
      retire(answered[0], 1'b0);
    tag_reserved[pinned[0]] = 1'b0;
    tag_reserved[pinned[1]] = 1'b0;
    $display("reset_history_ring: entries trained by cycle %0d, %0d allocations", now,
             model.count_allocations);

    for (int round = 0; round < 2; round++) begin
      // Fill the ring with lookups, updates, redirects and overrides
      ring_traffic();
      answered_start = answered_blocks;
      deadline = now + 20000;
      while (now < deadline && (answered_blocks - answered_start < 600 || ring_bits_under_zero() < 2))
        run_cycles(100);
      $display("reset_history_ring: round %0d, %0d blocks answered by cycle %0d, %0d redirects, %0d overrides, %0d of 7 ring bits under position 0 set",
               round, answered_blocks - answered_start, now, accepted_redirects, overrides_seen, ring_bits_under_zero());
      if (ring_bits_under_zero() < 2)
        bench_fail("ring bits under position 0 not set by the traffic");

      // Empty the pipeline and retire every block
      quiet_settings();
      backlog_limit = 64;
      while (update_offered || redirect_offered)
        cycle();
      wait_engine_idle();
      while (answered.size() > 0)
        retire(answered[0], 1'b0);
      ring_ones = $countones(model.ring);

      // One lookup after each restore of the reset history
      direct_mode = 1'b1;
      full_hits = 0;
      for (int k = 0; k < 3; k++) begin
        wait_engine_idle();
        direct_unwritten_redirect(spare, 1'(round), redirect_cycle);
        spare++;
        run_cycles(2);
        tag = pick_tag();
        direct_request(addrs[round][k], tag, taken_cycle);
        if (taken_cycle != redirect_cycle + 3)
          bench_fail("lookup not taken three cycles after the restore of the reset history");
        wait_engine_idle();
        if (block_meta[tag][23:21] == 3'(TABLES))
          full_hits++;
      end
      direct_mode = 1'b0;
      $display("reset_history_ring: round %0d, restores with bit %0d from a ring of %0d ones, %0d of 3 lookups hit every table",
               round, round, ring_ones, full_hits);
      if (full_hits < 3)
        bench_fail("lookups after the restore of the reset history missed their entries");
    end

    $display("reset_history_ring: %0d restores of the reset history, %0d fold checks", model.count_restore_reset,
             model.count_fold_checks);
    for (int k = 16; k < 24; k++)
      tag_reserved[k] = 1'b0;
    quiet_settings();
  endtask

  // Back-to-back updates with a request offered every cycle. The burst starts a number of
  // cycles after a single update, whose read leaves the checkpoint buffer one entry fuller.
  task automatic test_update_burst();
    string ready_trace;
    string update_trace;
    int low_run;
    int longest;
    int longest_case;
    longint longest_from;
    longint start;
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    hold_valids = 1'b1;
    req_percent = 100;
    backlog_limit = 8;
    send_packet(2'd1, 3'b010);
    longest = 0;
    for (int lead = 0; lead <= 12; lead++) begin
      while (update_offered || model.queue_count != 0 || model.job_count != 0)
        cycle();
      run_cycles(24);
      if (lead > 0) begin
        stream_period = 0;
        stream_next = now + 1;
        stream_left = 1;
        run_cycles(lead);
      end
      update_percent = 100;
      ready_trace = "";
      update_trace = "";
      low_run = 0;
      start = -1;
      for (int i = 0; i < 40; i++) begin
        cycle();
        if (start < 0 && upd_valid && upd_ready)
          start = now;
        if (start >= 0) begin
          ready_trace = {ready_trace, req_ready ? "1" : "0"};
          update_trace = {update_trace, upd_valid && upd_ready ? "u" : "."};
          low_run = req_ready ? 0 : low_run + 1;
          if (low_run > longest) begin
            longest = low_run;
            longest_case = lead;
            longest_from = now - low_run + 1;
          end
        end
      end
      update_percent = 0;
      $display("update_burst: lead %0d, burst from cycle %0d, req_ready %s", lead, start, ready_trace);
      $display("update_burst: lead %0d, burst from cycle %0d, updates   %s", lead, start, update_trace);
    end
    send_packet(2'd1, 3'b011);
    $display("update_burst: req_ready low for at most %0d cycles, from cycle %0d after a lead of %0d", longest,
             longest_from, longest_case);
    $display("FIGURE burst_ready_low %0d", longest);
  endtask

  task automatic test_lookup_windows();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    tag_reserved[UNWRITTEN_TAG] = 1'b1;
    fewest_in_4 = 4;
    window_cases("lookup_windows");
    tag_reserved[UNWRITTEN_TAG] = 1'b0;
    $display("lookup_windows: fewest %0d requests in 4 cycles over every case", fewest_in_4);
  endtask

  task automatic test_random();
    apply_reset(4 + below(4));
    quiet_settings();
    wait_reset_done();
    for (int phase = 0; phase < 8; phase++) begin
      random_settings();
      $display("random: phase %0d at cycle %0d, requests %0d%%, updates %0d%%, redirects %0d/1000",
               phase, now, req_percent, update_percent, redirect_permille);
      run_random(1500);
    end
  endtask

  task automatic test_flush_reuse();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    req_percent = 100;
    reuse_newest = 1'b1;
    flush_percent = 100;
    flush_late_percent = 50;
    update_percent = 60;
    update_newest = 1'b0;
    retire_percent = 30;
    backlog_limit = 8;
    for (int i = 0; i < 6; i++) begin
      run_cycles(1000);
      $display("flush_reuse: cycle %0d, %0d flushes, %0d squashed, %0d immediate reuses", now,
               flushes_driven, squashed_blocks, immediate_reuses);
    end
    if (model.count_flush_fast < 100 || model.count_flush_tage < 100)
      bench_fail("too few flushes matched a block");
    if (immediate_reuses < 100)
      bench_fail("too few tags reused in the cycle they became free");
  endtask

  task automatic test_override();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    req_percent = 95;
    noisy_program = 1'b1;
    flush_percent = 30;
    flush_late_percent = 50;
    update_percent = 70;
    retire_percent = 20;
    backlog_limit = 10;
    redirect_permille = 0;
    for (int i = 0; i < 8; i++) begin
      // Keep the path in three functions for the second half, so that the tagged rows fill up
      if (i == 4)
        function_limit = 3;
      run_cycles(1000);
      $display("override: cycle %0d, %0d overrides, %0d back to back, redirects by offset %0d %0d %0d %0d %0d %0d",
               now, overrides_seen, back_to_back_overrides, redirects_after_override[0], redirects_after_override[1], redirects_after_override[2],
               redirects_after_override[3], redirects_after_override[4], redirects_after_override[5]);
    end
    if (back_to_back_overrides < 20)
      bench_fail("too few overrides on back-to-back blocks");
    for (int k = 0; k < 6; k++)
      if (redirects_after_override[k] < 5)
        bench_fail($sformatf("too few redirects %0d cycles after an overridden block", k));
  endtask

  task automatic test_redirect();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    req_percent = 90;
    random_addr_percent = 30;
    flush_percent = 20;
    update_percent = 60;
    update_newest = 1'b1;
    retire_percent = 20;
    backlog_limit = 12;
    redirect_permille = 120;
    stale_percent = 0;
    second_redirect_percent = 30;
    for (int i = 0; i < 6; i++) begin
      burst_permille = 30;
      run_random(700);

      // Updates hold the checkpoint port so that the next lookups stay in the buffer
      for (int round = 0; round < 12; round++) begin
        burst_permille = 0;
        update_percent = 0;
        redirect_permille = 0;
        while (update_offered || redirect_offered || model.queue_count != 0)
          cycle();
        redirect_on_answer = round % 3 != 1;
        update_on_answer = round % 3 != 0;
        pressure_armed = 1'b1;
        flush_percent = 0;
        run_cycles(12);
        flush_percent = 20;
        pressure_armed = 1'b0;
        redirect_on_answer = 1'b0;
        update_on_answer = 1'b0;
        update_percent = 60;
        redirect_permille = 120;
        run_cycles(20);
      end
      $display("redirect: cycle %0d, %0d redirects, %0d updates, %0d in one cycle", now,
               accepted_redirects, accepted_updates, same_cycle_pairs);
    end
    $display("redirect: restores from buffer %0d, table %0d, reset %0d; update reads from buffer %0d, table %0d",
             model.count_restore_buffer, model.count_restore_macro, model.count_restore_reset,
             model.count_update_buffer, model.count_update_macro);
    if (model.count_restore_buffer < 20 || model.count_restore_macro < 20)
      bench_fail("redirects did not name tags in both the buffer and the table");
    if (model.count_update_buffer < 20 || model.count_update_macro < 20)
      bench_fail("updates did not name tags in both the buffer and the table");
    if (same_cycle_pairs < 10 || model.count_displaced_reads < 10)
      bench_fail("too few updates and redirects accepted in one cycle");
    $display("redirect: %0d second redirects three cycles after the first", second_redirects);
    if (second_redirects < 20)
      bench_fail("too few redirects three cycles after another");
  endtask

  task automatic send_packet(logic [1:0] op, logic [2:0] value);
    while (update_offered)
      cycle();
    packet_fields(op);
    upd_addr[2:0] = value;
    update_block = -1;
    update_offered = 1'b1;
    update_forced = 1'b1;
    upd_valid = 1'b1;
    cycle();
  endtask

  task automatic test_config();
    logic [1:0] settings [8] = '{2'b10, 2'b11, 2'b01, 2'b00, 2'b11, 2'b00, 2'b10, 2'b11};
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    req_percent = 90;
    random_addr_percent = 20;
    flush_percent = 30;
    update_percent = 50;
    retire_percent = 20;
    backlog_limit = 10;
    redirect_permille = 10;
    run_cycles(1500);
    for (int i = 0; i < 8; i++) begin
      send_packet(2'd1, settings[i]);
      run_cycles(400 + below(300));
      if (i == 3 || i == 6) begin
        send_packet(2'd2, 2'b00);
        run_cycles(100 + below(200));
      end
      $display("config: cycle %0d, setting %b, %0d overrides suppressed, %0d clears", now,
               settings[i], model.count_disabled_overrides, model.count_clears);
    end
    update_percent = 0;
    while (update_offered || model.queue_count != 0)
      cycle();
    if (model.count_configs < 8 || model.count_clears < 2)
      bench_fail("config or clear packets were not applied");
    $display("config: %0d mispredicted updates found allocation disabled", model.count_alloc_disabled);
    if (model.count_disabled_overrides < 10)
      bench_fail("too few disagreements while overrides were disabled");
    if (model.count_alloc_disabled < 10)
      bench_fail("too few mispredicted updates while allocation was disabled");
  endtask

  // Reset in mid-traffic, then accesses as soon as the readies allow
  task automatic test_reset_mid();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    for (int round = 0; round < 4; round++) begin
      random_settings();
      stale_percent = 0;
      clear_permille = 0;
      req_percent = 100;
      update_percent = 40 + below(40);
      retire_percent = 5;
      run_random(300 + below(900));
      $display("reset_mid: reset at cycle %0d with %0d live tags", now + 1, 64 - free_tags.size());
      apply_reset(4);
      run_cycles(5);

      // Hold every valid from the end of reset
      quiet_settings();
      hold_valids = 1'b1;
      req_percent = 100;
      update_percent = 100;
      stale_percent = 100;
      redirect_permille = 1000;
      while (reset_rise == NEVER)
        cycle();
      while (now < reset_rise + 262) begin
        if (now == reset_rise + 258 && !(req_valid && req_ready))
          bench_fail("no request accepted in the first cycle after the clear");
        if (now == reset_rise + 259 && !(upd_valid && upd_ready && redir_valid && redir_ready))
          bench_fail("update and redirect not accepted in the first cycle after the clear");
        cycle();
      end

      // Redirects and updates naming tags from before the reset
      quiet_settings();
      req_percent = 80;
      update_percent = 40;
      stale_percent = 60;
      redirect_permille = 60;
      retire_percent = 30;
      run_cycles(400);
    end
    $display("reset_mid: %0d stale updates, %0d dropped, %0d stale redirects, %0d restores of the reset history",
             stale_updates, model.count_dropped, stale_redirects, model.count_restore_reset);
    if (model.count_dropped < 4 || model.count_restore_reset < 4)
      bench_fail("too few updates and redirects naming tags from before the reset");
  endtask

  // Reset against one request and one update handshake
  task automatic test_reset_handshake();
    longint handshake;
    longint fall;
    logic taken;
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    for (int offset = -2; offset <= 5; offset++) begin
      random_settings();
      clear_permille = 0;
      redirect_permille = 0;
      run_random(200 + below(200));

      // Drain the channels and the update engine
      quiet_settings();
      while (update_offered || redirect_offered || model.queue_count != 0 || model.job_count != 0)
        cycle();
      run_cycles(4);

      // Handshake in cycle h with rst_n falling in cycle h - offset
      handshake = now + 8;
      fall = handshake - offset;
      while (now < handshake + 6) begin
        if (now + 1 == fall)
          apply_reset(4);
        if (now + 1 == handshake) begin
          hold_valids = 1'b1;
          req_percent = 100;
          update_percent = 100;
        end
        cycle();
        if (now == handshake) begin
          taken = req_valid && req_ready && upd_valid && upd_ready;
          $display("reset_handshake: rst_n low from cycle %0d, handshake offered in cycle %0d, taken %0d",
                   fall, handshake, taken);
          if (offset <= 2 && !taken)
            bench_fail("handshake before reset reached the logic was refused");
          if (offset > 2 && (req_ready || upd_ready))
            bench_fail("ready high after reset reached the logic");
          if (offset <= 2) begin
            hold_valids = 1'b0;
            req_percent = 0;
            update_percent = 0;
          end
        end
      end
      wait_reset_done();
    end
  endtask

  // Minimum-length resets from random states
  task automatic test_reset_random();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    for (int round = 0; round < 9; round++) begin
      random_settings();
      run_random(20 + below(700));
      // Every third reset is applied with test_mode high
      if (round % 3 == 2) begin
        test_mode = 1'b1;
        run_random(2);
      end
      $display("reset_random: reset %0d at cycle %0d, test_mode %0d", round, now + 1, test_mode);
      apply_reset(4);
      if (chance(50))
        quiet_settings();
      wait_reset_done();
      test_mode = 1'b0;
      random_settings();
      run_random(100);
    end
  endtask

  // Directed transfers, each retried until taken
  task automatic direct_request(logic [41:0] addr, int tag, output longint taken_cycle);
    do begin
      plan_request = 1'b1;
      plan_request_addr = addr;
      plan_request_tag = 6'(tag);
      cycle();
    end while (!(req_valid && req_ready));
    taken_cycle = now;
  endtask

  task automatic direct_packet(logic [1:0] op, logic [41:0] addr, logic [15:0] branches,
                               logic [15:0] taken, logic mispred, logic [3:0] slot, int tag);
    do begin
      plan_update = 1'b1;
      plan_update_op = op;
      plan_update_addr = addr;
      plan_update_branches = branches;
      plan_update_taken = taken;
      plan_update_mispred = mispred;
      plan_update_slot = slot;
      plan_update_tag = 6'(tag);
      cycle();
    end while (!(upd_valid && upd_ready));
  endtask

  // Training update on slot 0 only
  task automatic direct_update(logic [41:0] addr, logic taken, logic mispred, int tag);
    direct_packet(2'd0, addr, 16'h0001, {15'd0, taken}, mispred, 4'd0, tag);
  endtask

  // Training update on every slot. A misprediction names slot 15, so that no slot is left out.
  task automatic direct_train(logic [41:0] addr, logic [15:0] taken, logic mispred, int tag);
    direct_packet(2'd0, addr, 16'hffff, taken, mispred, 4'd15, tag);
  endtask

  task automatic direct_config(logic [2:0] value);
    direct_packet(2'd1, {39'd0, value}, '0, '0, 1'b0, 4'd0, 0);
  endtask

  task automatic direct_redirect(int tag, logic taken, output longint taken_cycle);
    do begin
      plan_redirect = 1'b1;
      plan_redirect_tag = 6'(tag);
      plan_redirect_taken = taken;
      cycle();
    end while (!(redir_valid && redir_ready));
    taken_cycle = now;
  endtask

  // Redirect naming a tag not written since reset
  task automatic direct_unwritten_redirect(int tag, logic taken, output longint taken_cycle);
    plan_redirect_unwritten = 1'b1;
    direct_redirect(tag, taken, taken_cycle);
    plan_redirect_unwritten = 1'b0;
  endtask

  task automatic wait_engine_idle();
    while (model.queue_count != 0 || model.job_count != 0 || in_flight.size() != 0)
      cycle();
    run_cycles(2);
  endtask

  // Pinned history. A restore of the anchor followed by its fast taken flag rebuilds the history
  // that the pinned block, accepted three cycles after the anchor, got by insertion.
  localparam int TABLES = 7;
  localparam int CHECKPOINT_BITS = 17 + 31 * TABLES;
  localparam int CHAINS = 4;
  localparam int PAIRS = 16;

  int           pin_anchor;
  int           pin_block;
  logic         pin_taken;
  logic         pin_unwritten;
  logic [7:0]   pin_index_fold [TABLES];
  logic [11:0]  pin_tag_fold [TABLES];
  logic [CHECKPOINT_BITS-1:0] restored_ones;
  logic [CHECKPOINT_BITS-1:0] restored_zeros;
  logic [23:0]  lookup_meta [$];

  // Model history as a checkpoint row
  function automatic logic [CHECKPOINT_BITS-1:0] model_history_row();
    logic [CHECKPOINT_BITS-1:0] row;
    row = '0;
    row[8:0] = model.history.ptr;
    row[16:9] = model.history.fast;
    for (int i = 0; i < TABLES; i++) begin
      row[17 + 31 * i +: 8] = model.history.index[i];
      row[25 + 31 * i +: 12] = model.history.tag1[i];
      row[37 + 31 * i +: 11] = model.history.tag2[i];
    end
    return row;
  endfunction

  // Anchor, then pinned block three cycles later
  task automatic pin_history(logic [41:0] pinned_addr);
    longint anchor_cycle;
    longint pinned_cycle;
    logic [CHECKPOINT_BITS-1:0] row;
    pin_anchor = pick_tag();
    direct_request(random_addr(), pin_anchor, anchor_cycle);
    cycle();
    row = model_history_row();
    restored_ones |= row;
    restored_zeros |= ~row;
    cycle();
    pin_block = pick_tag();
    direct_request(pinned_addr, pin_block, pinned_cycle);
    if (pinned_cycle != anchor_cycle + 3 || !(fast_valid && fast_tag == 6'(pin_anchor)))
      bench_fail("pinned block not taken three cycles after its anchor");
    pin_taken = fast_taken;
    tag_reserved[pin_block] = 1'b1;
    cycle();
    for (int i = 0; i < TABLES; i++) begin
      pin_index_fold[i] = model.history.index[i];
      pin_tag_fold[i] = model.history.tag1[i] ^ {model.history.tag2[i], 1'b0};
    end
  endtask

  // Lookups with the pinned history, three per restore
  task automatic pinned_lookups(logic [41:0] addrs [$]);
    longint redirect_cycle;
    longint taken_cycle;
    int tags [3];
    int count;
    lookup_meta.delete();
    for (int first = 0; first < addrs.size(); first += 3) begin
      wait_engine_idle();
      if (pin_unwritten)
        direct_unwritten_redirect(pin_anchor, pin_taken, redirect_cycle);
      else
        direct_redirect(pin_anchor, pin_taken, redirect_cycle);
      run_cycles(2);
      count = addrs.size() - first < 3 ? addrs.size() - first : 3;
      for (int j = 0; j < count; j++) begin
        tags[j] = pick_tag();
        direct_request(addrs[first + j], tags[j], taken_cycle);
        if (taken_cycle != redirect_cycle + 3 + j)
          bench_fail("pinned lookup not taken in the three cycles after the restore");
      end
      wait_engine_idle();
      for (int j = 0; j < count; j++)
        lookup_meta.push_back(block_meta[tags[j]]);
    end
  endtask

  // Enter directed mode, overrides off
  task automatic directed_start(logic clear);
    random_settings();
    clear_permille = 0;
    config_permille = 0;
    stale_percent = 0;
    run_random(300 + below(300));
    quiet_settings();
    backlog_limit = 0;
    run_cycles(8);
    while (update_offered || redirect_offered)
      cycle();
    if (clear)
      send_packet(2'd2, 2'b00);
    send_packet(2'd1, 2'b10);
    while (update_offered || model.queue_count != 0 || now <= model.sweep_last + 2)
      cycle();
    backlog_limit = 64;
    direct_mode = 1'b1;
    wait_engine_idle();
  endtask

  // Leave directed mode
  task automatic directed_end();
    direct_config(2'b11);
    wait_engine_idle();
    for (int tag = 0; tag < 64; tag++)
      tag_reserved[tag] = 1'b0;
    direct_mode = 1'b0;
  endtask

  // Tagged row of an address before the history fold
  function automatic logic [7:0] row_offset(logic [41:0] addr);
    return addr[8:1] ^ addr[16:9];
  endfunction

  // Entries trained with the history of the first blocks after reset, looked up after a
  // redirect that names an unwritten tag and so restores the reset history. The addresses
  // have distinct row offsets, so that no entry takes the way of another.
  task automatic reset_history_lookups();
    logic [41:0] addrs [$];
    logic [41:0] addr;
    logic distinct;
    int full_hits;
    direct_mode = 1'b1;
    direct_config(2'b10);
    wait_engine_idle();
    pin_history(random_addr());
    for (int k = 0; k < 3; k++) begin
      do begin
        addr = random_addr();
        distinct = 1'b1;
        foreach (addrs[j])
          if (row_offset(addrs[j]) == row_offset(addr))
            distinct = 1'b0;
      end while (!distinct);
      addrs.push_back(addr);
      for (int n = 0; n < TABLES; n++)
        direct_train(addrs[k], 16'(random32()), 1'b1, pin_block);
    end

    // Unwritten tag in place of the anchor
    pin_anchor = -1;
    for (int tag = 0; tag < 64; tag++)
      if (pin_anchor < 0 && !tag_used[tag] && !block_live[tag])
        pin_anchor = tag;
    tag_reserved[pin_anchor] = 1'b1;
    pin_unwritten = 1'b1;
    pinned_lookups(addrs);
    pin_unwritten = 1'b0;
    full_hits = 0;
    foreach (lookup_meta[k])
      if (lookup_meta[k][23:21] == 3'(TABLES))
        full_hits++;
    $display("training: %0d of 3 lookups after the restore of the reset history hit every table", full_hits);
    if (full_hits < 3)
      bench_fail("lookups after the restore of the reset history missed their entries");
    directed_end();
  endtask

  // Address with a set row offset and tag part
  function automatic logic [41:0] placed_addr(logic [7:0] row, logic [11:0] tag_part);
    logic [41:0] addr;
    addr = random_addr();
    addr[0] = 1'b0;
    addr[16:9] = addr[8:1] ^ row;
    addr[32:21] = addr[20:9] ^ tag_part;
    return addr;
  endfunction

  // Walk chains, ways 0 and 1 of two row groups
  logic [41:0] chain_addr [CHAINS];
  logic [15:0] chain_pattern [CHAINS];
  logic [15:0] chain_half [CHAINS];
  logic [41:0] intruder_addr [2];

  // Taken mask of a walk step. The allocation goes against the table's final pattern, then
  // come six steps with it, nine against and six with it. Table 1 ends with two against and
  // one with it, which leaves its useful counter at 1 although the base table follows it.
  function automatic logic [15:0] walk_taken(int chain, int table_number, int step);
    logic [15:0] final_pattern;
    logic with_pattern;
    final_pattern = table_number % 2 == 1 ? chain_pattern[chain] : ~chain_pattern[chain];
    with_pattern = (step >= 1 && step <= 6) || (step >= 16 && step <= 21) || step == 24;
    return with_pattern ? final_pattern : ~final_pattern;
  endfunction

  // Branch mask of a walk step. At each end of the range the counters are pushed once past the
  // limit on one half of the slots, then on the other, so that every slot takes exactly one
  // saturating step and holds 7 or 0 untouched for one step before the next run. A second
  // saturating step would hide a counter that leaves 0 and comes back.
  function automatic logic [15:0] walk_branches(int chain, int step);
    if (step == 5 || step == 14)
      return chain_half[chain];
    if (step == 6 || step == 15)
      return ~chain_half[chain];
    return 16'hffff;
  endfunction

  function automatic int walk_steps(int table_number);
    return table_number == 1 ? 25 : 22;
  endfunction

  // Table walked by a chain in a phase. Way 1 of a table is filled one phase after way 0,
  // once the way 0 entry has a useful counter above 0.
  function automatic int walk_table(int chain, int phase);
    if (chain % 2 == 1)
      return phase - 1;
    return phase <= TABLES ? phase : 0;
  endfunction

  // Walk entries looked up one at a time after the failed allocation, so that the useful counter
  // of every table and way reaches the ports. An alias under a second pinned history meets one
  // entry alone only if the fold differences are nonzero and distinct per table, so random bits
  // are added until they are. The second anchor is used before a walk restore frees it.
  task automatic walk_entry_lookups();
    int walk_anchor;
    int walk_block;
    logic walk_taken_bit;
    logic [7:0] walk_index_fold [TABLES];
    logic [11:0] walk_tag_fold [TABLES];
    logic [7:0] index_difference [TABLES];
    logic [11:0] tag_difference [TABLES];
    logic apart;
    int tries;
    logic [41:0] addrs [$];
    logic [41:0] addr;
    int provider;
    int misses;

    // Keep the walk's history
    walk_anchor = pin_anchor;
    walk_block = pin_block;
    walk_taken_bit = pin_taken;
    walk_index_fold = pin_index_fold;
    walk_tag_fold = pin_tag_fold;

    // Pin a second history whose folds differ from the walk's in every table
    tries = 0;
    do begin
      if (tries > 0)
        insert_random_bits();
      pin_history(random_addr());
      tag_reserved[pin_anchor] = 1'b1;
      apart = 1'b1;
      for (int t = 0; t < TABLES; t++) begin
        index_difference[t] = walk_index_fold[t] ^ pin_index_fold[t];
        tag_difference[t] = walk_tag_fold[t] ^ pin_tag_fold[t];
        if (index_difference[t] == '0 && tag_difference[t] == '0)
          apart = 1'b0;
        for (int u = 0; u < t; u++)
          if (index_difference[t] == index_difference[u] && tag_difference[t] == tag_difference[u])
            apart = 1'b0;
      end
      tries++;
    end while (!apart && tries < 16);
    if (!apart)
      bench_fail("no second history with fold differences apart in every table");

    // Aliases of chain c in table t at position TABLES * c + t - 1
    for (int c = 0; c < CHAINS; c++)
      for (int t = 1; t <= TABLES; t++) begin
        addr = chain_addr[c];
        addr[8:1] = addr[8:1] ^ walk_index_fold[t - 1] ^ pin_index_fold[t - 1];
        addr[32:21] = addr[32:21] ^ walk_tag_fold[t - 1] ^ pin_tag_fold[t - 1];
        addrs.push_back(addr);
      end
    pinned_lookups(addrs);
    misses = 0;
    for (int c = 0; c < CHAINS; c++)
      for (int t = 1; t <= TABLES; t++) begin
        provider = int'(lookup_meta[TABLES * c + t - 1][8:6]);
        if (provider != t || lookup_meta[TABLES * c + t - 1][9] != c[0])
          misses++;
      end
    $display("training: %0d of %0d walk entries looked up alone after the failed allocation, second history after %0d tries",
             CHAINS * TABLES - misses, CHAINS * TABLES, tries);
    if (misses > 0)
      bench_fail("walk entry aliases did not meet their entries alone");

    // Back to the walk's history
    pin_anchor = walk_anchor;
    pin_block = walk_block;
    pin_taken = walk_taken_bit;
    pin_index_fold = walk_index_fold;
    pin_tag_fold = walk_tag_fold;
  endtask

  // Counter walk over every table and way
  task automatic table_walk(int round);
    logic [7:0] row;
    logic [11:0] tag_part [3];
    logic [41:0] addrs [$];
    logic [41:0] all_addrs [$];
    logic distinct;
    int chain;
    int table_number;
    int failures;

    directed_start(1'b1);

    // Addresses with distinct base rows
    row = 8'(random32());
    tag_part[0] = 12'(random32());
    tag_part[1] = tag_part[0] ^ 12'(1 + below(4095));
    do
      tag_part[2] = 12'(random32());
    while (tag_part[2] == tag_part[0] || tag_part[2] == tag_part[1]);
    do begin
      for (int g = 0; g < 2; g++) begin
        chain_addr[2 * g] = placed_addr(g == 0 ? row : ~row, g == 0 ? tag_part[0] : ~tag_part[0]);
        chain_addr[2 * g + 1] = placed_addr(g == 0 ? row : ~row, g == 0 ? tag_part[1] : ~tag_part[1]);
        intruder_addr[g] = placed_addr(g == 0 ? row : ~row, g == 0 ? tag_part[2] : ~tag_part[2]);
      end
      all_addrs = {chain_addr[0], chain_addr[1], chain_addr[2], chain_addr[3], intruder_addr[0],
                   intruder_addr[1]};
      distinct = 1'b1;
      foreach (all_addrs[i])
        for (int j = 0; j < i; j++)
          if (all_addrs[i][8:1] == all_addrs[j][8:1])
            distinct = 1'b0;
    end while (!distinct);
    for (int c = 0; c < CHAINS; c++)
      chain_pattern[c] = 16'(random32());
    addrs = {chain_addr[0], chain_addr[1], chain_addr[2], chain_addr[3]};

    pin_history(random_addr());
    failures = model.count_alloc_failures;

    // Phases, way 0 chains first. Step 3 is mispredicted on a random slot with allocation off.
    for (int phase = 1; phase <= TABLES + 1; phase++) begin
      for (int c = 0; c < CHAINS; c++)
        chain_half[c] = 16'(random32());
      for (int step = 0; step < (phase <= 2 ? 25 : 22); step++) begin
        if (step == 3)
          direct_config(2'b00);
        for (int order = 0; order < CHAINS; order++) begin
          chain = order < 2 ? 2 * order : 2 * order - 3;
          table_number = walk_table(chain, phase);
          if (table_number > 0 && step < walk_steps(table_number))
            direct_packet(2'd0, chain_addr[chain], walk_branches(chain, step),
                          walk_taken(chain, table_number, step), step == 0 || step == 3,
                          step == 3 ? 4'(random32()) : 4'd15, pin_block);
        end
        if (step == 3)
          direct_config(2'b10);
        pinned_lookups(addrs);
      end

      // Check provider table and way
      for (int c = 0; c < CHAINS; c++) begin
        table_number = c % 2 == 0 ? (phase <= TABLES ? phase : TABLES) : phase - 1;
        if (table_number > 0 && (int'(lookup_meta[c][8:6]) != table_number || lookup_meta[c][9] != c[0]))
          bench_fail($sformatf("walk chain %0d provided from table %0d way %0d in phase %0d", c,
                               lookup_meta[c][8:6], lookup_meta[c][9], phase));
      end
      $display("training: walk round %0d, phase %0d done at cycle %0d", round, phase, now);
    end

    // Failed and replacing allocations
    for (int n = 0; n < 6; n++) begin
      if (n == 4)
        direct_config(2'b00);
      for (int g = 0; g < 2; g++)
        direct_train(n < 4 ? intruder_addr[g] : chain_addr[2 * g], 16'(random32()), 1'b1, pin_block);
      if (n == 4)
        direct_config(2'b10);
      pinned_lookups(all_addrs);
      if (n == 0) begin
        for (int c = 0; c < CHAINS; c++)
          if (lookup_meta[c][15:14] != 2'd1)
            bench_fail($sformatf("walk chain %0d has useful counter %0d after the failed allocation",
                                 c, lookup_meta[c][15:14]));
        walk_entry_lookups();
      end
    end
    if (model.count_alloc_failures - failures < 4)
      bench_fail("walk intruders did not fail to allocate");
    directed_end();
  endtask

  // Replace the pinned block's history bit and add one more through two restores, since the
  // fast answers of the anchors are mostly not taken
  task automatic insert_random_bits();
    longint redirect_cycle;
    longint taken_cycle;
    int filler;
    wait_engine_idle();
    direct_redirect(pin_block, random32()[0], redirect_cycle);
    run_cycles(2);
    filler = pick_tag();
    direct_request(random_addr(), filler, taken_cycle);
    wait_engine_idle();
    direct_redirect(filler, random32()[0], redirect_cycle);
    run_cycles(2);
  endtask

  // Sweep pairs
  int          pair_anchor [PAIRS];
  logic        pair_taken [PAIRS];
  int          pair_block [PAIRS];
  logic [41:0] pair_addr [PAIRS];
  logic [7:0]  pair_index_fold [PAIRS][TABLES];
  logic [11:0] pair_tag_fold [PAIRS][TABLES];

  // Address that meets the entry of pair 'from' in one table when looked up with the history of
  // pair 'to'
  function automatic logic [41:0] alias_addr(int from, int to, int table_number);
    logic [41:0] addr;
    addr = pair_addr[from];
    addr[8:1] = addr[8:1] ^ pair_index_fold[from][table_number - 1] ^ pair_index_fold[to][table_number - 1];
    addr[32:21] = addr[32:21] ^ pair_tag_fold[from][table_number - 1] ^ pair_tag_fold[to][table_number - 1];
    return addr;
  endfunction

  // Row of a pair's address in a table
  function automatic logic [7:0] pair_row(int pair, int table_number);
    return row_offset(pair_addr[pair]) ^ pair_index_fold[pair][table_number - 1];
  endfunction

  // History sweep. An alias meets another pair's entry only if the folds of both histories are
  // right.
  task automatic history_sweep();
    logic [41:0] addrs [$];
    logic distinct;
    int full_hits;
    int alias_hits;
    int first_table;
    int second_table;

    directed_start(1'b0);

    // Pairs before the clear, while the fast table is trained
    for (int k = 0; k < PAIRS; k++) begin
      pin_history(random_addr());
      pair_anchor[k] = pin_anchor;
      pair_taken[k] = pin_taken;
      pair_block[k] = pin_block;
      for (int i = 0; i < TABLES; i++) begin
        pair_index_fold[k][i] = pin_index_fold[i];
        pair_tag_fold[k][i] = pin_tag_fold[i];
      end
      insert_random_bits();
    end

    // Clear, then allocate every pair. A pair shares no row with an earlier one in any table,
    // since a later allocation would take the way of an entry whose useful counter is still 0.
    direct_packet(2'd2, '0, '0, '0, 1'b0, 4'd0, 0);
    while (model.queue_count != 0 || now <= model.sweep_last + 2)
      cycle();
    for (int k = 0; k < PAIRS; k++) begin
      do begin
        pair_addr[k] = random_addr();
        distinct = 1'b1;
        for (int j = 0; j < k; j++)
          for (int t = 1; t <= TABLES; t++)
            if (pair_row(j, t) == pair_row(k, t))
              distinct = 1'b0;
      end while (!distinct);
      for (int n = 0; n < TABLES; n++)
        direct_train(pair_addr[k], 16'(random32()), 1'b1, pair_block[k]);
    end

    // Restore the newest anchor first, since a restore frees the younger blocks
    full_hits = 0;
    alias_hits = 0;
    for (int k = PAIRS - 1; k >= 0; k--) begin
      pin_anchor = pair_anchor[k];
      pin_taken = pair_taken[k];
      first_table = (2 * k) % TABLES + 1;
      second_table = (2 * k + 1) % TABLES + 1;
      addrs = {pair_addr[k], alias_addr((k + 1) % PAIRS, k, first_table),
               alias_addr((k + 2) % PAIRS, k, second_table)};
      pinned_lookups(addrs);
      if (lookup_meta[0][23:21] == 3'(TABLES))
        full_hits++;
      if (int'(lookup_meta[1][8:6]) >= first_table)
        alias_hits++;
      if (int'(lookup_meta[2][8:6]) >= second_table)
        alias_hits++;
    end
    $display("training: history sweep, %0d of %0d restored lookups hit every table, %0d of %0d aliases hit their table",
             full_hits, PAIRS, alias_hits, 2 * PAIRS);
    $display("training: %0d of %0d checkpoint bits restored both as 0 and as 1",
             $countones(restored_ones & restored_zeros), CHECKPOINT_BITS);
    if (full_hits < PAIRS || alias_hits < 2 * PAIRS)
      bench_fail("history sweep lookups missed their entries");
    directed_end();
  endtask

  // Build entries of one address in every tagged table but the last
  task automatic allocate_chain(logic [41:0] addr, int tag);
    for (int table_number = 1; table_number < TABLES; table_number++)
      direct_update(addr, random32()[0], 1'b1, tag);
  endtask

  // Add an entry in the last table that disagrees with the one below it and is right, so that
  // its useful counter rises. The lower counter is first saturated so that it stays taken.
  task automatic useful_entry(logic [41:0] addr, int tag);
    allocate_chain(addr, tag);
    for (int i = 0; i < 4; i++)
      direct_update(addr, 1'b1, 1'b0, tag);
    direct_update(addr, 1'b0, 1'b1, tag);
    direct_update(addr, 1'b0, 1'b0, tag);
  endtask

  // Address with a given tagged row offset and its own tag bits
  function automatic logic [41:0] aliased_addr(logic [7:0] row, logic [11:0] high);
    logic [41:0] addr;
    addr = random_addr();
    addr[0] = 1'b0;
    addr[16:9] = addr[8:1] ^ row;
    addr[32:21] = high;
    return addr;
  endfunction

  // Train tagged rows through updates that all read one checkpoint, so that every index is
  // known, then look the addresses up with that same history. Three addresses share a row:
  // two fill both ways of the upper tables with useful entries, and the third then fails to
  // allocate.
  task automatic test_training();
    longint taken_cycle;
    longint redirect_cycle;
    logic [41:0] addr_a;
    logic [41:0] addr_b;
    logic [41:0] addr_c;
    logic [7:0] row;
    int anchor;
    int pinned;
    int failures;
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    restored_ones = '0;
    restored_zeros = '0;
    reset_history_lookups();
    for (int round = 0; round < 4; round++) begin
      random_settings();
      clear_permille = 0;
      config_permille = 0;
      stale_percent = 0;
      run_random(300 + below(300));

      // Drain the traffic, keeping the answered blocks
      quiet_settings();
      backlog_limit = 64;
      while (update_offered || redirect_offered)
        cycle();

      // Clear the tables so that the directed rows start empty
      send_packet(2'd2, 2'b00);
      while (update_offered || model.queue_count != 0 || now <= model.sweep_last + 2)
        cycle();
      direct_mode = 1'b1;
      wait_engine_idle();

      // Anchor block, then a lookup that reads the restored history and is cancelled at once
      anchor = pick_tag();
      direct_request(random_addr(), anchor, taken_cycle);
      run_cycles(5);
      direct_redirect(anchor, 1'b0, redirect_cycle);
      run_cycles(2);
      pinned = pick_tag();
      direct_request(random_addr(), pinned, taken_cycle);
      if (taken_cycle != redirect_cycle + 3)
        bench_fail("directed lookup not taken three cycles after the redirect");
      run_cycles(2);
      direct_redirect(anchor, 1'b0, taken_cycle);
      if (taken_cycle != redirect_cycle + 6)
        bench_fail("directed redirect not taken six cycles after the first");

      // Fill the row
      row = 8'(random32());
      addr_a = aliased_addr(row, 12'h000 + 12'(round));
      addr_b = aliased_addr(row, 12'h555 + 12'(round));
      addr_c = aliased_addr(row, 12'haaa + 12'(round));
      failures = model.count_alloc_failures;
      useful_entry(addr_b, pinned);
      useful_entry(addr_c, pinned);
      allocate_chain(addr_a, pinned);
      direct_update(addr_a, 1'b1, 1'b1, pinned);

      // Saturate the counter of one entry, then walk it back
      for (int i = 0; i < 6; i++)
        direct_update(addr_b, 1'b1, 1'b0, pinned);
      for (int i = 0; i < 3; i++)
        direct_update(addr_b, 1'b0, 1'b0, pinned);
      wait_engine_idle();
      if (model.count_alloc_failures == failures)
        bench_fail("directed sequence did not give a failed allocation");

      // Look the three addresses up with the history of the updates
      direct_redirect(anchor, 1'b0, redirect_cycle);
      run_cycles(2);
      direct_request(addr_b, pick_tag(), taken_cycle);
      direct_request(addr_c, pick_tag(), taken_cycle);
      direct_request(addr_a, pick_tag(), taken_cycle);
      if (taken_cycle != redirect_cycle + 5)
        bench_fail("directed lookups not taken in the three cycles after the restore");
      run_cycles(2);
      if (!(tage_valid && tage_meta[8:6] != 3'd0))
        bench_fail("directed lookup did not hit a tagged entry");
      run_cycles(4);
      $display("training: round %0d, row offset %0d, lookups of the trained addresses at cycle %0d",
               round, row, taken_cycle - 2);
      direct_mode = 1'b0;
    end

    // Counter walks and history sweep
    for (int round = 0; round < 2; round++)
      table_walk(round);
    history_sweep();
  endtask

  // Two checkpoints of one tag in the write buffer. Cycle c is the first lookup's cycle 1 of the
  // reused tag. The head, a second block and the tag are fetched in c-3 to c-1, a flush naming
  // the head squashes the other two in c, and the tag is fetched again in c+1. Filler updates
  // accepted from c-2 on hold the checkpoint port in c-1 to c+2, and a fifth one in c+3 keeps the
  // older checkpoint buffered until the read in c+6. With four, it drains in c+5.
  longint dup_rounds;
  longint dup_alias_hits;

  task automatic plan_lookup(logic [41:0] addr, int tag);
    plan_request = 1'b1;
    plan_request_addr = addr;
    plan_request_tag = 6'(tag);
  endtask

  task automatic plan_block_update(int tag, logic [15:0] branches, logic [15:0] taken, logic mispred);
    plan_update = 1'b1;
    plan_update_op = 2'd0;
    plan_update_addr = block_addr[tag];
    plan_update_branches = branches;
    plan_update_taken = taken;
    plan_update_mispred = mispred;
    plan_update_slot = 4'd15;
    plan_update_tag = 6'(tag);
    plan_update_block = tag;
  endtask

  // Drive one cycle of the sequence, each planned transfer taken at once
  task automatic dup_cycle(string label);
    logic request;
    logic update;
    logic redirect;
    request = plan_request;
    update = plan_update;
    redirect = plan_redirect;
    cycle();
    if (request && !(req_valid && req_ready))
      bench_fail($sformatf("ckpt_dup_tag: %s, request not taken", label));
    if (update && !(upd_valid && upd_ready))
      bench_fail($sformatf("ckpt_dup_tag: %s, update not taken", label));
    if (redirect && !(redir_valid && redir_ready))
      bench_fail($sformatf("ckpt_dup_tag: %s, redirect not taken", label));
  endtask

  // Address that meets the fast row and the table 1 entry of a lookup history under the current one
  function automatic logic [41:0] dup_alias(logic [41:0] addr, logic [CHECKPOINT_BITS-1:0] used);
    logic [CHECKPOINT_BITS-1:0] current;
    logic [41:0] moved;
    logic [11:0] used_tag;
    logic [11:0] current_tag;
    current = model_history_row();
    moved = addr;
    moved[8:1] = addr[8:1] ^ used[16:9] ^ current[16:9];
    moved[16:9] = addr[16:9] ^ moved[8:1] ^ addr[8:1] ^ used[24:17] ^ current[24:17];
    used_tag = used[36:25] ^ {used[47:37], 1'b0};
    current_tag = current[36:25] ^ {current[47:37], 1'b0};
    moved[32:21] = addr[32:21] ^ moved[20:9] ^ addr[20:9] ^ used_tag ^ current_tag;
    return moved;
  endfunction

  // One reuse of a tag. Variant 0 restores with both checkpoints buffered and trains after the
  // older one drains. Variants 1 to 3 read once the older one has drained: a restore, a restore
  // with an update in the same cycle, and an update alone.
  task automatic dup_round(int variant);
    int fillers [5];
    int filler_count;
    int head;
    int second;
    int reused;
    int probe;
    longint taken_cycle;
    logic [41:0] reused_addr;
    logic [CHECKPOINT_BITS-1:0] reused_history;
    logic [15:0] taken;

    // Answered blocks for the filler updates
    filler_count = variant == 0 ? 5 : 4;
    for (int f = 0; f < filler_count; f++) begin
      fillers[f] = pick_tag();
      direct_request(random_addr(), fillers[f], taken_cycle);
    end
    wait_engine_idle();
    while (model.buffer_count != 0)
      cycle();

    // Fetch the head, the second block and the tag in c-3 to c-1
    head = pick_tag();
    plan_lookup(random_addr(), head);
    dup_cycle("head block");
    second = pick_tag();
    plan_lookup(random_addr(), second);
    plan_block_update(fillers[0], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("second block");
    reused = pick_tag();
    plan_lookup(random_addr(), reused);
    plan_block_update(fillers[1], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("first lookup of the tag");

    // Flush the younger two in c
    plan_flush = 1'b1;
    plan_flush_tag = 6'(head);
    plan_block_update(fillers[2], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("flush");
    if (!(fast_valid && fast_tag == 6'(head)))
      bench_fail("ckpt_dup_tag: flush cycle without the head's fast answer");

    // Fetch the tag again in c+1
    reused_addr = random_addr();
    plan_lookup(reused_addr, reused);
    plan_block_update(fillers[3], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("second lookup of the tag");
    if (filler_count == 5)
      plan_block_update(fillers[4], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("fifth filler");
    reused_history = model_history_row();
    run_cycles(2);

    // Read the tag's checkpoint from c+6 on
    taken = 16'(random32()) | 16'h0001;
    if (variant <= 2) begin
      plan_redirect = 1'b1;
      plan_redirect_tag = 6'(reused);
      plan_redirect_taken = random32()[0];
    end
    if (variant >= 2)
      plan_block_update(reused, 16'hffff, taken, 1'b1);
    dup_cycle("read of the tag");
    if (!(tage_valid && tage_tag == 6'(reused)))
      bench_fail("ckpt_dup_tag: read planned without the tag's tagged answer");
    if (variant <= 1) begin
      run_cycles(1);
      plan_block_update(reused, 16'hffff, taken, 1'b1);
      dup_cycle("late update of the tag");
    end

    // Wait one cycle first, since the model queues the update at the next edge
    cycle();
    wait_engine_idle();

    // Look up the trained fast row and table 1 entry under the current history
    probe = pick_tag();
    direct_request(dup_alias(reused_addr, reused_history), probe, taken_cycle);
    wait_engine_idle();
    if (block_meta[probe][8:6] != 3'd0)
      dup_alias_hits++;

    // Retire the blocks left
    while (answered.size() > 0)
      retire(answered[0], 1'b0);
    dup_rounds++;
  endtask

  // Reads of a reused tag, by restores with both checkpoints buffered and by restores and
  // updates once the older one has drained
  task automatic test_ckpt_dup_tag();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    dup_rounds = 0;
    dup_alias_hits = 0;
    directed_start(1'b0);
    for (int round = 0; round < 160; round++) begin
      dup_round(round % 4);
      if (round % 40 == 39)
        $display("ckpt_dup_tag: round %0d at cycle %0d, %0d checkpoints enqueued beside one of the same tag",
                 round + 1, now, model.count_duplicate_tags);
    end
    directed_end();
    $display("ckpt_dup_tag: %0d checkpoints enqueued beside one of the same tag", model.count_duplicate_tags);
    $display("ckpt_dup_tag: restores with both buffered %0d, after the older drained %0d", model.count_restore_both,
             model.count_restore_drained);
    $display("ckpt_dup_tag: update reads with both buffered %0d, after the older drained %0d", model.count_update_both,
             model.count_update_drained);
    $display("ckpt_dup_tag: %0d of %0d aliases met the trained table 1 entry", dup_alias_hits, dup_rounds);
    if (model.count_duplicate_tags == 0)
      bench_fail("no checkpoint enqueued beside one of the same tag");
    if (model.count_restore_both == 0 || model.count_restore_drained == 0 || model.count_update_drained == 0)
      bench_fail("a read of a duplicate tag was not reached");
    if (dup_alias_hits < dup_rounds)
      bench_fail("aliases missed the trained entries");
  endtask

  // Update read of a tag with both checkpoints buffered. Cycle c is the older lookup's cycle 1.
  // A training update read in c-3 leaves the buffer one entry fuller, which the ready bound
  // keeps while lookups follow back to back, so one entry is still ahead of the older
  // checkpoint after the port drains one in c. The flush in c frees the tag, it is fetched
  // again in c+1, and four fillers hold the port in c+2 to c+5. The update of the newer block,
  // accepted with its tagged answer in c+5, then reads in c+6 with both buffered.
  task automatic dup_update_round();
    int fillers [5];
    int reads_before;
    int head;
    int second;
    int reused;
    int probe;
    longint taken_cycle;
    logic [41:0] reused_addr;
    logic [CHECKPOINT_BITS-1:0] reused_history;
    logic [15:0] taken;

    // Answered blocks for the fillers, then an empty buffer
    for (int f = 0; f < 5; f++) begin
      fillers[f] = pick_tag();
      direct_request(random_addr(), fillers[f], taken_cycle);
    end
    wait_engine_idle();
    while (model.buffer_count != 0)
      cycle();

    // Lookups from c-5 on, the first filler in c-4
    plan_lookup(random_addr(), pick_tag());
    dup_cycle("first block");
    plan_lookup(random_addr(), pick_tag());
    plan_block_update(fillers[0], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("second block and first filler");
    head = pick_tag();
    plan_lookup(random_addr(), head);
    dup_cycle("head block");
    second = pick_tag();
    plan_lookup(random_addr(), second);
    dup_cycle("block after the head");
    reused = pick_tag();
    plan_lookup(random_addr(), reused);
    dup_cycle("first lookup of the tag");

    // Flush the younger two in c
    plan_flush = 1'b1;
    plan_flush_tag = 6'(head);
    dup_cycle("flush");
    if (!(fast_valid && fast_tag == 6'(head)))
      bench_fail("ckpt_dup_update: flush cycle without the head's fast answer");

    // Fetch the tag again in c+1, fillers in c+1 to c+4
    reused_addr = random_addr();
    plan_lookup(reused_addr, reused);
    plan_block_update(fillers[1], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("second lookup of the tag");
    if (model.buffered_entries(6'(reused)) != 1)
      bench_fail("ckpt_dup_update: older checkpoint of the tag not buffered");
    plan_block_update(fillers[2], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("third filler");
    reused_history = model_history_row();
    plan_block_update(fillers[3], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("fourth filler");
    plan_block_update(fillers[4], 16'(random32()), 16'(random32()), random32()[0]);
    dup_cycle("fifth filler");

    // Update of the tag with its tagged answer in c+5, read in c+6
    taken = 16'(random32()) | 16'h0001;
    reads_before = model.count_update_both;
    plan_block_update(reused, 16'hffff, taken, 1'b1);
    dup_cycle("update of the tag");
    if (!(tage_valid && tage_tag == 6'(reused)))
      bench_fail("ckpt_dup_update: update planned without the tag's tagged answer");

    // The model reads at the edge that ends c+6
    run_cycles(2);
    if (model.count_update_both != reads_before + 1)
      bench_fail("ckpt_dup_update: update read without both checkpoints buffered");
    wait_engine_idle();

    // Look up the trained fast row and table 1 entry under the current history
    probe = pick_tag();
    direct_request(dup_alias(reused_addr, reused_history), probe, taken_cycle);
    wait_engine_idle();
    if (block_meta[probe][8:6] != 3'd0)
      dup_alias_hits++;
    while (answered.size() > 0)
      retire(answered[0], 1'b0);
    dup_rounds++;
  endtask

  task automatic test_ckpt_dup_update();
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    dup_rounds = 0;
    dup_alias_hits = 0;
    directed_start(1'b0);
    for (int round = 0; round < 40; round++) begin
      dup_update_round();
      if (round % 10 == 9)
        $display("ckpt_dup_update: round %0d at cycle %0d, %0d update reads with both checkpoints buffered",
                 round + 1, now, model.count_update_both);
    end
    directed_end();
    $display("ckpt_dup_update: %0d of %0d aliases met the trained table 1 entry", dup_alias_hits, dup_rounds);
    if (model.count_update_both < dup_rounds)
      bench_fail("too few update reads with both checkpoints of the tag buffered");
    if (dup_alias_hits < dup_rounds)
      bench_fail("aliases missed the trained entries");
  endtask

  // Deep reads of the checkpoint write buffer. Cycle x is the acceptance of the block whose
  // checkpoint is read. Lookups run from x-9 to x. A training update of a tag not enqueued since
  // reset, as one left over from before the reset, is accepted in x-7 and dropped, and its read
  // leaves the port to the buffer write in x-6, so the buffer stays as it was. Training fillers
  // accepted from x-2 hold the port from x-1. With five of them the block is at position 2 when a
  // restore reads it in x+5, and with four it is at position 1 for a restore, an update or both.
  // Position 3 is out of reach. With a lookup every cycle the block's position is the number of
  // port reads ahead of its own less three, and the queue holds only five updates whose macro
  // cycles spare the lookups, while a redirect costs more lookups than the one read it adds.
  localparam int DEEP_VARIANTS = 3;
  localparam int DEEP_ROUNDS = 11;

  int          deep_spare [2];
  int          deep_offset [DEEP_VARIANTS];     // head advance from a round's start to its read
  int          deep_restore_start [5][5];
  int          deep_update_start [5][5];
  longint      deep_probes;
  longint      deep_probe_hits;
  longint      deep_probe_skipped;
  longint      deep_aliases;
  longint      deep_alias_hits;

  task automatic deep_cycle(string label);
    logic request;
    logic update;
    logic redirect;
    request = plan_request;
    update = plan_update;
    redirect = plan_redirect;
    cycle();
    if (request && !(req_valid && req_ready))
      bench_fail($sformatf("ckpt_deep_read: %s, request not taken", label));
    if (update && !(upd_valid && upd_ready))
      bench_fail($sformatf("ckpt_deep_read: %s, update not taken", label));
    if (redirect && !(redir_valid && redir_ready))
      bench_fail($sformatf("ckpt_deep_read: %s, redirect not taken", label));
  endtask

  // Look up a valid table 1 entry under the current history. A wrong restore moves the index and
  // tag folds, and the lookup then misses the entry.
  task automatic deep_restore_probe();
    int start;
    int row;
    int way;
    int probe;
    longint taken_cycle;
    logic [127:0] pair;
    logic [11:0] entry_tag;
    logic [41:0] addr;
    way = -1;
    start = below(256);
    for (int k = 0; k < 256 && way < 0; k++) begin
      row = (start + k) % 256;
      pair = model.tagged_table[0][row];
      for (int w = 0; w < 2 && way < 0; w++)
        if (pair[64 * w + 62])
          way = w;
    end
    if (way < 0) begin
      deep_probe_skipped++;
      return;
    end
    entry_tag = pair[64 * way +: 12];

    // Undo the folds in the index and tag hashes
    addr = random_addr();
    addr[16:9] = 8'(row) ^ addr[8:1] ^ model.history.index[0];
    addr[32:21] = entry_tag ^ addr[20:9] ^ model.history.tag1[0] ^ {model.history.tag2[0], 1'b0};
    probe = pick_tag();
    direct_request(addr, probe, taken_cycle);
    wait_engine_idle();
    deep_probes++;
    if (block_meta[probe][8:6] != 3'd0)
      deep_probe_hits++;
  endtask

  // One read. Variant 0 restores at position 2, variant 1 updates at position 1 and variant 2
  // does both in one cycle at position 1, the update read following the restore's.
  task automatic deep_round(int variant, int target_head);
    int fillers [5];
    int filler_count;
    int pad;
    int head_start;
    int head_read;
    int position;
    int expected;
    int block;
    int probe;
    longint round_cycle;
    longint taken_cycle;
    logic [41:0] block_address;
    logic [CHECKPOINT_BITS-1:0] block_history;
    logic [15:0] taken;

    // Step the head with single lookups
    head_start = model.buffer_head;
    pad = ((target_head - head_start - deep_offset[variant]) % 5 + 10) % 5;
    for (int k = 0; k < pad; k++)
      direct_request(random_addr(), pick_tag(), taken_cycle);
    wait_engine_idle();
    while (answered.size() > 0)
      retire(answered[0], 1'b0);

    // Answered blocks for the fillers, then an empty buffer
    filler_count = variant == 0 ? 5 : 4;
    for (int f = 0; f < filler_count; f++) begin
      fillers[f] = pick_tag();
      direct_request(random_addr(), fillers[f], taken_cycle);
    end
    wait_engine_idle();
    while (model.buffer_count != 0)
      cycle();
    round_cycle = model.cycle;

    // Lookups in x-9 to x, the dropped update in x-7, fillers from x-2
    block = -1;
    for (int step = -9; step <= 4; step++) begin
      if (step <= 0) begin
        plan_lookup(random_addr(), pick_tag());
        if (step == 0) begin
          block = int'(plan_request_tag);
          block_address = plan_request_addr;
        end
      end
      if (step == -7) begin
        plan_update = 1'b1;
        plan_update_op = 2'd0;
        plan_update_addr = random_addr();
        plan_update_branches = 16'(random32());
        plan_update_taken = 16'(random32());
        plan_update_mispred = random32()[0];
        plan_update_slot = 4'(random32());
        plan_update_tag = 6'(deep_spare[round_cycle % 2]);
        plan_update_block = -1;
      end
      if (step >= -2 && step < filler_count - 2)
        plan_block_update(fillers[step + 2], 16'(random32()), 16'(random32()), random32()[0]);

      // Read the block with its tagged answer in x+4
      if (step == 4) begin
        taken = 16'(random32()) | 16'h0001;
        if (variant != 1) begin
          plan_redirect = 1'b1;
          plan_redirect_tag = 6'(block);
          plan_redirect_taken = random32()[0];
        end
        if (variant != 0)
          plan_block_update(block, 16'hffff, taken, 1'b1);
      end
      deep_cycle($sformatf("variant %0d, step %0d", variant, step));
      if (step == 1)
        block_history = model_history_row();
      if (step == 4 && !(tage_valid && tage_tag == 6'(block)))
        bench_fail("ckpt_deep_read: read planned without the block's tagged answer");
    end

    // Check the position and head of the read once the model has made it
    run_cycles(3);
    expected = variant == 0 ? 2 : 1;
    if (variant != 1) begin
      position = model.last_restore_position;
      head_read = model.last_restore_head;
      if (model.last_restore_cycle < round_cycle || position != expected)
        bench_fail($sformatf("ckpt_deep_read: restore at position %0d, expected %0d", position, expected));
    end
    if (variant != 0) begin
      position = model.last_update_position;
      head_read = model.last_update_head;
      if (model.last_update_cycle < round_cycle || position != expected)
        bench_fail($sformatf("ckpt_deep_read: update read at position %0d, expected %0d", position,
                             expected));
    end
    deep_offset[variant] = ((head_read - head_start - pad) % 5 + 10) % 5;
    wait_engine_idle();

    // Probe the restored history, then the entries that the update trained
    if (variant != 1)
      deep_restore_probe();
    if (variant != 0) begin
      probe = pick_tag();
      direct_request(dup_alias(block_address, block_history), probe, taken_cycle);
      wait_engine_idle();
      deep_aliases++;
      if (block_meta[probe][8:6] != 3'd0)
        deep_alias_hits++;
    end
    while (answered.size() > 0)
      retire(answered[0], 1'b0);
  endtask

  // Reads of this test at one position and head slot
  function automatic int deep_count(logic restore, int position, int slot);
    if (restore)
      return model.count_restore_depth[position][slot] - deep_restore_start[position][slot];
    return model.count_update_depth[position][slot] - deep_update_start[position][slot];
  endfunction

  task automatic deep_report(logic restore, int position);
    string kind;
    string line;
    kind = restore ? "restores" : "update reads";
    line = "";
    for (int slot = 0; slot < 5; slot++)
      line = {line, $sformatf(" %0d", deep_count(restore, position, slot))};
    $display("ckpt_deep_read: %s at position %0d, head slots 0 to 4:%s", kind, position, line);
  endtask

  task automatic test_ckpt_deep_read();
    int reached;
    apply_reset(4);
    quiet_settings();
    wait_reset_done();

    // Keep two tags from every lookup, so that updates naming them are dropped
    for (int k = 0; k < 2; k++) begin
      deep_spare[k] = 40 + k;
      tag_reserved[40 + k] = 1'b1;
    end
    for (int position = 0; position < 5; position++)
      for (int slot = 0; slot < 5; slot++) begin
        deep_restore_start[position][slot] = model.count_restore_depth[position][slot];
        deep_update_start[position][slot] = model.count_update_depth[position][slot];
      end
    for (int variant = 0; variant < DEEP_VARIANTS; variant++)
      deep_offset[variant] = 0;
    deep_probes = 0;
    deep_probe_hits = 0;
    deep_probe_skipped = 0;
    deep_aliases = 0;
    deep_alias_hits = 0;

    directed_start(1'b0);
    for (int variant = 0; variant < DEEP_VARIANTS; variant++) begin
      $display("ckpt_deep_read: variant %0d from cycle %0d", variant, now);
      for (int round = 0; round < DEEP_ROUNDS; round++)
        deep_round(variant, round % 5);
    end
    directed_end();
    tag_reserved[deep_spare[0]] = 1'b0;
    tag_reserved[deep_spare[1]] = 1'b0;

    // Counts by position and head slot
    for (int position = 0; position < 5; position++)
      deep_report(1'b1, position);
    for (int position = 0; position < 5; position++)
      deep_report(1'b0, position);
    $display("ckpt_deep_read: %0d of %0d restore probes met a table 1 entry, %0d found none to probe",
             deep_probe_hits, deep_probes, deep_probe_skipped);
    $display("ckpt_deep_read: %0d of %0d aliases met the trained table 1 entry", deep_alias_hits, deep_aliases);

    // Every head slot for restores at positions 2 and 1 and update reads at position 1
    reached = 0;
    for (int slot = 0; slot < 5; slot++)
      reached += int'(deep_count(1'b1, 2, slot) > 0) + int'(deep_count(1'b1, 1, slot) > 0) +
                 int'(deep_count(1'b0, 1, slot) > 0);
    if (reached < 15)
      bench_fail($sformatf("ckpt_deep_read: %0d of 15 position and head pairs reached", reached));
    if (deep_probe_hits < deep_probes || deep_probe_skipped > 0)
      bench_fail("ckpt_deep_read: restore probes missed their entries");
    if (deep_alias_hits < deep_aliases)
      bench_fail("ckpt_deep_read: aliases missed the trained entries");
  endtask

  // Register and queue as the logic reset leaves them
  task automatic restart_tracking();
    setting_tracked = track_setting;
    setting_value = 3'b011;
    setting_latest = 3'b011;
    change_from.delete();
    change_value.delete();
    queued_packets.delete();
    queue_last_decision = -NEVER;
    probe_armed = 1'b0;
    probe_decision = -1;
    follow_cycle = -1;
  endtask

  // Decide on the queue head by the engine's rules, then queue the packet taken in this cycle.
  // The model's last decision is compared every cycle, so that a wrong prediction stops the run.
  task automatic track_packets(logic update_taken, logic redirect_taken_now);
    queued_packet_t packet;
    if (!setting_tracked)
      return;
    if (model.last_decision != queue_last_decision)
      bench_fail($sformatf("model decided in cycle %0d, the testbench expected cycle %0d",
                           model.last_decision, queue_last_decision));

    // Decision
    if (queued_packets.size() > 0 && now >= queued_packets[0].ready &&
        now >= queue_last_decision + 5) begin
      packet = queued_packets.pop_front();
      queue_last_decision = now;
      if (packet.op == 2'd1) begin
        change_from.push_back(now + 1);
        change_value.push_back(packet.value);
        if (packet.probe) begin
          probe_decision = now;
          probe_old = setting_latest;
          probe_new = packet.value;
        end
        setting_latest = packet.value;
      end
    end

    // Acceptance. A redirect in the same cycle delays a training read by one cycle.
    if (update_taken) begin
      if (upd_op == 2'd2)
        bench_fail("clear packet taken while the configuration register is tracked");
      packet.op = upd_op;
      packet.value = upd_addr[2:0];
      packet.ready = upd_op == 2'd0 ? now + (redirect_taken_now ? 4 : 3) : now + 1;
      packet.probe = probe_armed && upd_op == 2'd1;
      if (packet.probe) begin
        probe_armed = 1'b0;
        probe_position = queued_packets.size();
      end
      queued_packets.push_back(packet);
    end
  endtask

  function automatic logic answer_disagrees(logic [15:0] directions, logic [23:0] meta);
    logic taken;
    logic [3:0] slot;
    taken = |directions;
    slot = 4'd0;
    for (int s = 15; s >= 0; s--)
      if (directions[s])
        slot = 4'(s);
    return taken != meta[16] || (taken && slot != meta[20:17]);
  endfunction

  // Redirect of each tagged answer against the register of its provider select, the cycle
  // before the answer
  task automatic check_redirect_rule();
    longint select;
    logic base;
    logic disagree;
    logic expected;
    int side;
    if (!setting_tracked || now < check_from || !tage_valid)
      return;
    select = now - 1;
    while (change_from.size() > 0 && change_from[0] <= select) begin
      setting_value = change_value.pop_front();
      void'(change_from.pop_front());
    end
    base = tage_meta[8:6] == 3'd0;
    disagree = answer_disagrees(tage_dir, tage_meta);
    expected = setting_value[0] && disagree && !(setting_value[2] && base);
    if (tage_redirect !== expected)
      bench_fail($sformatf("tag %0d from table %0d, disagreeing %0d under setting %b, tage_redirect %0d",
                           tage_tag, tage_meta[8:6], disagree, setting_value, tage_redirect));

    // Count by provider and setting
    if (disagree && setting_value[0] && setting_value[2] && base)
      held_base++;
    if (disagree && setting_value[0] && !setting_value[2] && base)
      redirected_base++;
    if (disagree && setting_value[0] && setting_value[2] && !base)
      redirected_tagged++;
    if (disagree && !setting_value[0] && base)
      quiet_base++;
    if (disagree && !setting_value[0] && !base)
      quiet_tagged++;

    // Answer of the block behind a held one, in the next cycle
    if (now == follow_cycle && tage_tag == 6'(follow_tag))
      kept_after_held++;
    if (disagree && setting_value[0] && setting_value[2] && base) begin
      follow_cycle = -1;
      foreach (in_flight[i])
        if (block_accept[in_flight[i]] == now - 3) begin
          follow_cycle = now + 1;
          follow_tag = in_flight[i];
        end
    end

    // Base answers selected in the probe's decision cycle and the next one
    if (probe_decision >= 0 && (select == probe_decision || select == probe_decision + 1)) begin
      side = int'(select - probe_decision);
      if (setting_value != (side == 0 ? probe_old : probe_new))
        bench_fail("predicted register and probe values differ");
      if (base && disagree && probe_old[0] && probe_new[0] && probe_old[2] != probe_new[2])
        boundary_hits[probe_new[2]][probe_position][side]++;
    end
  endtask

  // Tracked traffic from a fresh reset
  task automatic tracked_start();
    track_setting = 1'b1;
    apply_reset(4);
    quiet_settings();
    wait_reset_done();
    if (!setting_tracked)
      bench_fail("configuration register not tracked after the reset");
  endtask

  task automatic tracked_end();
    track_setting = 1'b0;
    setting_tracked = 1'b0;
  endtask

  // Noisy branches on a path through three functions, so that the tagged rows fill up
  task automatic override_traffic();
    req_percent = 95;
    noisy_program = 1'b1;
    function_limit = 3;
    flush_percent = 30;
    flush_late_percent = 50;
    update_percent = 70;
    retire_percent = 20;
    backlog_limit = 10;
    redirect_permille = 15;
  endtask

  // Base answers held and tagged ones redirecting with the bit set, then the bit cleared, then
  // random traffic with config packets that set the bit at random
  task automatic test_base_disable();
    longint held;
    longint tagged_overrides;
    longint kept;
    longint base;
    tracked_start();
    override_traffic();
    run_cycles(1500);
    $display("base_disable: warm-up done at cycle %0d, %0d base answers overrode", now, redirected_base);

    // Bit set
    held = held_base;
    tagged_overrides = redirected_tagged;
    kept = kept_after_held;
    offer_packet(2'd1, 3'b111);
    for (int i = 0; i < 3; i++) begin
      run_cycles(1000);
      $display("base_disable: cycle %0d, %0d base answers held, %0d tagged answers overrode, %0d younger blocks answered",
               now, held_base - held, redirected_tagged - tagged_overrides, kept_after_held - kept);
    end
    if (held_base - held < 50 || redirected_tagged - tagged_overrides < 50)
      bench_fail("too few base and tagged disagreements with base override disable set");
    if (kept_after_held - kept < 20)
      bench_fail("too few blocks answered right behind a held base answer");

    // Bit cleared
    base = redirected_base;
    offer_packet(2'd1, 3'b011);
    run_cycles(1500);
    $display("base_disable: cycle %0d, %0d base answers overrode with the bit cleared", now, redirected_base - base);
    if (redirected_base - base < 20)
      bench_fail("too few base answers overrode with base override disable cleared");

    // Bit set at random
    for (int phase = 0; phase < 4; phase++) begin
      random_settings();
      clear_permille = 0;
      config_permille = 30;
      base_disable_percent = 50;
      run_random(1000);
      $display("base_disable: random phase %0d to cycle %0d, %0d configs, %0d base answers held, %0d repairs",
               phase, now, model.count_configs, model.count_base_held, model.count_repairs);
    end
    tracked_end();
  endtask

  // Drive a test's packet. A training update names the oldest answered block, and becomes a
  // none packet without one.
  task automatic drive_offer();
    int tag;
    offer_pending = 1'b0;
    tag = -1;
    if (offer_training)
      foreach (answered[i])
        if (tag < 0 && !block_pending[answered[i]])
          tag = answered[i];
    if (tag >= 0) begin
      training_fields(tag);
      block_pending[tag] = 1'b1;
    end else begin
      packet_fields(offer_training ? 2'd3 : offer_op);
      upd_addr[2:0] = offer_value;
    end
    update_block = tag;
    update_offered = 1'b1;
    update_forced = 1'b1;
    upd_valid = 1'b1;
  endtask

  // Offer a packet from the next falling edge, since a value set here would already reach the
  // rising edge that ends this cycle
  task automatic offer_packet(logic [1:0] op, logic [2:0] value);
    while (update_offered || offer_pending)
      cycle();
    offer_pending = 1'b1;
    offer_op = op;
    offer_value = value;
    offer_training = 1'b0;
    cycle();
  endtask

  task automatic offer_training_update();
    while (update_offered || offer_pending)
      cycle();
    offer_pending = 1'b1;
    offer_training = 1'b1;
    offer_value = 3'b000;
    cycle();
  endtask

  // Config packet behind a number of packets. A none packet decided first holds the next
  // decision five cycles off, so that every packet behind it is still queued when the probe
  // enters.
  task automatic boundary_trial(int position, logic [2:0] value);
    while (update_offered || queued_packets.size() != 0 || now < queue_last_decision + 5)
      cycle();
    offer_packet(2'd3, 3'b000);
    for (int i = 0; i < position; i++)
      case (below(3))
        0: offer_training_update();
        1: offer_packet(2'd1, setting_latest);
        default: offer_packet(2'd3, 3'b000);
      endcase
    probe_armed = 1'b1;
    probe_decision = -1;
    offer_packet(2'd1, value);
    while (update_offered || probe_decision < 0 || now < probe_decision + 3)
      cycle();
  endtask

  function automatic int boundary_missing();
    int missing;
    missing = 0;
    for (int bit_value = 0; bit_value < 2; bit_value++)
      for (int position = 0; position < 4; position++)
        for (int side = 0; side < 2; side++)
          if (boundary_hits[bit_value][position][side] == 0)
            missing++;
    return missing;
  endfunction

  // Bit 2 toggled by config packets at queue positions 0 to 3, with base answers selected in
  // the decision cycle and in the next one. Allocation is off, so that every answer comes from
  // the base table.
  task automatic test_base_disable_boundary();
    logic [2:0] value;
    int trial;
    tracked_start();
    offer_packet(2'd1, 3'b001);
    req_percent = 100;
    noisy_program = 1'b1;
    flush_percent = 10;
    update_percent = 70;
    retire_percent = 20;
    backlog_limit = 10;
    run_cycles(2000);
    $display("base_disable_boundary: tables trained at cycle %0d, %0d base answers overrode", now, redirected_base);

    // Trials until every case is met
    update_percent = 0;
    value = 3'b001;
    for (trial = 0; trial < 1600 && (trial < 160 || boundary_missing() > 0); trial++) begin
      value[2] = ~value[2];
      boundary_trial((trial / 2) % 4, value);
      if (trial % 200 == 199)
        $display("base_disable_boundary: %0d trials to cycle %0d, %0d of 16 cases missing", trial + 1, now,
                 boundary_missing());
    end
    for (int bit_value = 0; bit_value < 2; bit_value++)
      for (int position = 0; position < 4; position++)
        $display("base_disable_boundary: bit to %0d behind %0d packets, base answers selected in the decision cycle %0d, in the next cycle %0d",
                 bit_value, position, boundary_hits[bit_value][position][0], boundary_hits[bit_value][position][1]);
    $display("base_disable_boundary: %0d trials", trial);
    if (boundary_missing() > 0)
      bench_fail("base answers not met on both sides of every config decision");
    tracked_end();
  endtask

  // Base override disable set with override enable clear, then the settings around it
  task automatic test_base_disable_override_off();
    logic [2:0] settings [6] = '{3'b100, 3'b111, 3'b110, 3'b011, 3'b101, 3'b100};
    longint quiet_base_start;
    longint quiet_tagged_start;
    longint held;
    longint tagged_overrides;
    longint deadline;
    tracked_start();
    override_traffic();
    run_cycles(1500);
    $display("base_disable_override_off: warm-up done at cycle %0d", now);
    for (int i = 0; i < 6; i++) begin
      quiet_base_start = quiet_base;
      quiet_tagged_start = quiet_tagged;
      held = held_base;
      tagged_overrides = redirected_tagged;
      offer_packet(2'd1, settings[i]);

      // Tagged providers on the short path, then mostly the base table on the whole program.
      // The short path is kept until ten tagged answers disagree, since their number varies
      // widely with the traffic.
      function_limit = 3;
      run_cycles(600);
      deadline = now + 2400;
      while (now < deadline &&
             ((!settings[i][0] && quiet_tagged - quiet_tagged_start < 10) ||
              (settings[i][0] && settings[i][2] && redirected_tagged - tagged_overrides < 10)))
        cycle();
      function_limit = FUNCTIONS;
      run_cycles(600);
      $display("base_disable_override_off: setting %b to cycle %0d, quiet base %0d, quiet tagged %0d, held base %0d, tagged overrides %0d",
               settings[i], now, quiet_base - quiet_base_start, quiet_tagged - quiet_tagged_start,
               held_base - held, redirected_tagged - tagged_overrides);
      if (!settings[i][0] && (quiet_base - quiet_base_start < 10 || quiet_tagged - quiet_tagged_start < 10))
        bench_fail("too few disagreements with override enable clear");
      if (settings[i][0] && settings[i][2] && (held_base - held < 10 || redirected_tagged - tagged_overrides < 10))
        bench_fail("too few disagreements with base override disable set");
    end
    tracked_end();
  endtask

  // Resets in mid-traffic with the bit set, after which base answers override again. One
  // reset follows a config packet at once, and one is applied with test_mode high.
  task automatic test_base_disable_reset();
    longint held;
    longint base;
    longint deadline;
    tracked_start();
    for (int round = 0; round < 4; round++) begin
      override_traffic();
      stale_percent = 10;
      held = held_base;
      offer_packet(2'd1, round % 2 == 0 ? 3'b101 : 3'b111);
      run_random(800 + below(400));
      if (held_base - held < 5)
        bench_fail("too few base answers held before the reset");
      if (round == 1) begin
        offer_packet(2'd1, 3'b111);
        while (update_offered)
          cycle();
      end
      if (round == 3) begin
        test_mode = 1'b1;
        run_random(2);
      end
      $display("base_disable_reset: round %0d, %0d base answers held, reset at cycle %0d, test_mode %0d",
               round, held_base - held, now + 1, test_mode);
      apply_reset(4 + below(4));
      wait_reset_done();
      test_mode = 1'b0;

      // Base answers override again
      base = redirected_base;
      held = held_base;
      deadline = now + 3000;
      while (now < deadline && redirected_base - base < 10)
        cycle();
      $display("base_disable_reset: round %0d, %0d base answers overrode by cycle %0d", round,
               redirected_base - base, now);
      if (redirected_base - base < 10 || held_base != held)
        bench_fail("base answers did not override after the reset");
    end
    tracked_end();
  endtask

  // End of run
  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    $display("summary: %0d cycles, %0d requests, %0d answers, %0d squashed, %0d updates, %0d redirects",
             now, accepted_requests, answered_blocks, squashed_blocks, accepted_updates,
             accepted_redirects);
    $display("summary: model %0d overrides, %0d repairs, %0d trained, %0d allocations, %0d failed allocations",
             model.count_overrides, model.count_repairs, model.count_trained,
             model.count_allocations, model.count_alloc_failures);
    $display("summary: model %0d dropped updates, %0d clears, %0d configs", model.count_dropped,
             model.count_clears, model.count_configs);
    $display("summary: model %0d fold checks, %0d restores of abandoned paths with the folds off the ring",
             model.count_fold_checks, model.count_restore_off_ring);
    if (fast_latency_max > 0)
      $display("FIGURE fast_latency %0d", fast_latency_max);
    if (tage_latency_max > 0)
      $display("FIGURE tage_latency %0d", tage_latency_max);
    if (mismatches > 0)
      $display("%0d mismatches, the first in cycle %0d", mismatches, first_mismatch);
    if (mismatches > 0 || bench_errors > 0 || model.model_faults > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    #(period_ns * 60000.0);
    $display("ERROR watchdog: run did not finish in time");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk)
    now <= now + 1;

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "flush_reuse": test_flush_reuse();
      "override": test_override();
      "redirect": test_redirect();
      "config": test_config();
      "reset_mid": test_reset_mid();
      "reset_handshake": test_reset_handshake();
      "reset_random": test_reset_random();
      "training": test_training();
      "ckpt_dup_tag": test_ckpt_dup_tag();
      "ckpt_dup_update": test_ckpt_dup_update();
      "ckpt_deep_read": test_ckpt_deep_read();
      "lookup_windows": test_lookup_windows();
      "update_burst": test_update_burst();
      "reset_history_ring": test_reset_history_ring();
      "base_disable": test_base_disable();
      "base_disable_boundary": test_base_disable_boundary();
      "base_disable_override_off": test_base_disable_override_off();
      "base_disable_reset": test_base_disable_reset();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names;
    int comma;
    now = 0;
    mismatches = 0;
    first_mismatch = 0;
    bench_errors = 0;
    finishing = 1'b0;
    check_from = 6;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    traffic_state = mix64(64'(seed) + 1);
    program_state = mix64(64'(seed) + 64'h1234_5678);
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_tag = '0;
    req_flush = 1'b0;
    req_flush_tag = '0;
    upd_valid = 1'b0;
    upd_op = '0;
    upd_addr = '0;
    upd_br_mask = '0;
    upd_taken_mask = '0;
    upd_mispred = 1'b0;
    upd_mispred_slot = '0;
    upd_meta = '0;
    redir_valid = 1'b0;
    redir_tag = '0;
    redir_taken = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    build_program();
    free_tags.delete();
    for (int tag = 0; tag < 64; tag++) begin
      block_live[tag] = 1'b0;
      block_pending[tag] = 1'b0;
      block_answered[tag] = 1'b0;
      block_position[tag] = -1;
      tag_free_from[tag] = 0;
      tag_used[tag] = 1'b0;
      tag_reserved[tag] = 1'b0;
      stale_meta[tag] = '0;
      free_tags.push_back(tag);
    end
    in_flight.delete();
    answered.delete();
    stale_tags.delete();
    sequence_count = 0;
    newest_retired_sequence = -1;
    update_offered = 1'b0;
    update_forced = 1'b0;
    update_block = -1;
    redirect_offered = 1'b0;
    redirect_block = -1;
    flush_due = 1'b0;
    flush_due_tag = '0;
    direct_mode = 1'b0;
    plan_request = 1'b0;
    plan_request_addr = '0;
    plan_request_tag = '0;
    plan_update = 1'b0;
    plan_update_op = 2'd0;
    plan_update_addr = '0;
    plan_update_branches = '0;
    plan_update_taken = '0;
    plan_update_mispred = 1'b0;
    plan_update_slot = '0;
    plan_update_tag = '0;
    plan_update_block = -1;
    plan_flush = 1'b0;
    plan_flush_tag = '0;
    plan_redirect = 1'b0;
    plan_redirect_tag = '0;
    plan_redirect_taken = 1'b0;
    plan_redirect_unwritten = 1'b0;
    pin_unwritten = 1'b0;
    redirect_on_answer = 1'b0;
    update_on_answer = 1'b0;
    pressure_armed = 1'b0;
    pressure_left = 0;
    pressure_answer = -1;
    second_redirect_cycle = -1;
    burst_until = 0;
    reset_fall = 0;
    reset_rise = NEVER;
    reset_left = 0;
    wipe_cycle = 4;
    reset_lead = 3;
    clear_lead = 3;
    accepted_requests = 0;
    accepted_updates = 0;
    accepted_redirects = 0;
    answered_blocks = 0;
    squashed_blocks = 0;
    retired_blocks = 0;
    flushes_driven = 0;
    immediate_reuses = 0;
    overrides_seen = 0;
    back_to_back_overrides = 0;
    same_cycle_pairs = 0;
    stale_updates = 0;
    stale_redirects = 0;
    second_redirects = 0;
    fast_latency_max = 0;
    tage_latency_max = 0;
    previous_overridden = 1'b0;
    override_cycle = -NEVER;
    override_offset = 0;
    last_progress = 0;
    for (int k = 0; k < 6; k++)
      redirects_after_override[k] = 0;
    measuring = 1'b0;
    window_cycles = 0;
    window_lookups = 0;
    slot_updates = 0;
    windows_armed = 1'b0;
    windows_open = 1'b0;
    windows_strict = 1'b0;
    windows_case = "";
    window_accepts = '0;
    window_valids = '0;
    window_fill = 0;
    windows_from = -1;
    windows_counted = 0;
    case_fewest = 4;
    fewest_in_4 = 4;
    stream_period = 0;
    stream_gap = 0;
    stream_unwritten = -1;
    stream_left = 0;
    stream_next = -1;
    stream_offered = -1;
    track_setting = 1'b0;
    restart_tracking();
    probe_position = 0;
    probe_old = '0;
    probe_new = '0;
    follow_tag = 0;
    offer_pending = 1'b0;
    offer_op = 2'd0;
    offer_value = 3'b000;
    offer_training = 1'b0;
    held_base = 0;
    redirected_base = 0;
    redirected_tagged = 0;
    quiet_base = 0;
    quiet_tagged = 0;
    kept_after_held = 0;
    for (int bit_value = 0; bit_value < 2; bit_value++)
      for (int position = 0; position < 4; position++)
        for (int side = 0; side < 2; side++)
          boundary_hits[bit_value][position][side] = 0;
    quiet_settings();

    // Match the directed sequences' table count to the model
    if (model.NUM_TAGGED != TABLES)
      bench_fail($sformatf("testbench built for %0d tagged tables, model has %0d", TABLES, model.NUM_TAGGED));

    // Run the tests named in +test one after another, since the runs are limited in number
    names = test_name;
    while (names.len() > 0) begin
      comma = names.len();
      for (int i = names.len() - 1; i >= 0; i--)
        if (names.getc(i) == ",")
          comma = i;
      current_test = names.substr(0, comma - 1);
      names = comma + 1 < names.len() ? names.substr(comma + 1, names.len() - 1) : "";
      if (current_test != test_name)
        $display("test %s from cycle %0d", current_test, now);
      run_test(current_test);
    end
    run_cycles(12);
    finish_run();
  end

endmodule
