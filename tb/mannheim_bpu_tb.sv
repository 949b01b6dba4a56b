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
  logic        plan_redirect;
  logic [5:0]  plan_redirect_tag;
  logic        plan_redirect_taken;
  logic        plan_redirect_unwritten;

  // Tags whose checkpoints a directed sequence still needs
  logic        tag_reserved [64];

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
  int          fewest_in_4;
  logic [3:0]  recent_accepts;
  int          recent_count;
  longint      slot_updates;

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
    if (op == 2'd1)
      upd_addr[1:0] = chance(70) ? 2'b11 : 2'(random32());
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
      recent_accepts = {recent_accepts[2:0], request_taken};
      recent_count++;
      if (recent_count >= 4) begin
        if ($countones(recent_accepts) < fewest_in_4)
          fewest_in_4 = $countones(recent_accepts);
      end
    end
  endtask

  // Drive the planned transfers
  task automatic drive_plan();
    req_flush = 1'b0;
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
    upd_meta = {18'd0, plan_update_tag};
    update_block = -1;
    redir_valid = plan_redirect;
    redir_tag = plan_redirect_tag;
    redir_taken = plan_redirect_taken;
    redirect_block = plan_redirect && !plan_redirect_unwritten ? int'(plan_redirect_tag) : -1;
    plan_request = 1'b0;
    plan_update = 1'b0;
    plan_redirect = 1'b0;
  endtask

  // One cycle: check, drive, account
  event cycle_done;

  always @(negedge clk) begin
    check_outputs();
    observe_answers();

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
      if (test_name == "override")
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

  // Workload: lookups every cycle, one update in each slot of 8 cycles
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
    run_cycles(1000 - int'(now % 8));
    $display("workload: warm-up done at cycle %0d, measuring 8000 cycles", now);
    measuring = 1'b1;
    fewest_in_4 = 4;
    recent_count = 0;
    recent_accepts = '0;
    for (int i = 0; i < 8; i++) begin
      run_cycles(1000);
      $display("workload: %0d cycles measured, %0d lookups", window_cycles, window_lookups);
    end
    measuring = 1'b0;
    run_cycles(16);
    if (window_cycles % 8 != 0 || window_cycles < 8000)
      bench_fail("workload window shorter than 8000 cycles or not a multiple of 8");
    if (slot_updates != window_cycles / 8)
      bench_fail($sformatf("%0d updates accepted in %0d slots", slot_updates, window_cycles / 8));
    if (real'(window_lookups) / real'(window_cycles) < 0.75)
      bench_fail("lookup rate below 0.75");
    if (fewest_in_4 < 3)
      bench_fail("fewer than three lookups in four consecutive cycles");
    $display("workload: %0d updates, %0d blocks retired without an update, %0d squashed, %0d overrides",
             accepted_updates, retired_blocks, squashed_blocks, overrides_seen);
    $display("FIGURE lookup_rate %0.4f", real'(window_lookups) / real'(window_cycles));
    $display("FIGURE fewest_lookups_in_4 %0d", fewest_in_4);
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

  task automatic send_packet(logic [1:0] op, logic [1:0] value);
    while (update_offered)
      cycle();
    packet_fields(op);
    upd_addr[1:0] = value;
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

  task automatic direct_config(logic [1:0] value);
    direct_packet(2'd1, {40'd0, value}, '0, '0, 1'b0, 4'd0, 0);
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

  initial begin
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
    fewest_in_4 = 4;
    recent_accepts = '0;
    recent_count = 0;
    slot_updates = 0;
    quiet_settings();

    // Match the directed sequences' table count to the model
    if (model.NUM_TAGGED != TABLES)
      bench_fail($sformatf("testbench built for %0d tagged tables, model has %0d", TABLES, model.NUM_TAGGED));

    case (test_name)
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
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    run_cycles(12);
    finish_run();
  end

endmodule
