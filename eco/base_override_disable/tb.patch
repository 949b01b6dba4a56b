Testbench runs for base override disable, checked against the model and against the register value that the testbench predicts
diff --git a/design.json b/design.json
index 3d2cd36..a775c51 100644
--- a/design.json
+++ b/design.json
@@ -32,11 +32,11 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=flush_reuse +seed=3",
-      "+test=override +seed=4",
+      "+test=override,base_disable +seed=4",
       "+test=redirect +seed=5",
-      "+test=config +seed=6",
-      "+test=reset_mid +seed=7",
-      "+test=reset_handshake +seed=8",
+      "+test=config,base_disable_boundary +seed=6",
+      "+test=reset_mid,base_disable_reset +seed=7",
+      "+test=reset_handshake,base_disable_override_off +seed=8",
       "+test=reset_random +seed=9",
       "+test=training +seed=10",
       "+test=ckpt_dup_tag +seed=11"
diff --git a/tb/mannheim_bpu_tb.sv b/tb/mannheim_bpu_tb.sv
index 0da0a98..9e99694 100644
--- a/tb/mannheim_bpu_tb.sv
+++ b/tb/mannheim_bpu_tb.sv
@@ -150,6 +150,7 @@ module mannheim_bpu_tb;
 
   // Run control
   string  test_name;
+  string  current_test;
   int     seed;
   longint now;
   longint check_from;
@@ -224,6 +225,7 @@ module mannheim_bpu_tb;
   int     second_redirect_percent;
   logic   hold_valids;
   logic   noisy_program;
+  int     base_disable_percent;
   int     function_limit;
 
   // Program of sequential blocks joined by taken branches
@@ -310,6 +312,47 @@ module mannheim_bpu_tb;
   int          reset_lead;
   int          clear_lead;
 
+  // Configuration register as the testbench predicts it
+  typedef struct {
+    logic [1:0] op;
+    logic [2:0] value;
+    longint     ready;
+    logic       probe;
+  } queued_packet_t;
+
+  logic           track_setting;
+  logic           setting_tracked;
+  logic [2:0]     setting_value;
+  logic [2:0]     setting_latest;
+  longint         change_from [$];
+  logic [2:0]     change_value [$];
+  queued_packet_t queued_packets [$];
+  longint         queue_last_decision;
+
+  // Boundary probe, hits by new bit 2, queue position and select cycle
+  logic           probe_armed;
+  int             probe_position;
+  longint         probe_decision;
+  logic [2:0]     probe_old;
+  logic [2:0]     probe_new;
+  int             boundary_hits [2][4][2];
+
+  // Disagreements by provider and setting
+  longint         held_base;
+  longint         redirected_base;
+  longint         redirected_tagged;
+  longint         quiet_base;
+  longint         quiet_tagged;
+  longint         kept_after_held;
+  longint         follow_cycle;
+  int             follow_tag;
+
+  // Packet offer of a test, driven from the next cycle
+  logic           offer_pending;
+  logic [1:0]     offer_op;
+  logic [2:0]     offer_value;
+  logic           offer_training;
+
   // Statistics
   longint      accepted_requests;
   longint      accepted_updates;
@@ -548,6 +591,7 @@ module mannheim_bpu_tb;
       redirect_block = -1;
     previous_overridden = 1'b0;
     override_cycle = -NEVER;
+    restart_tracking();
   endtask
 
   // Answers at the ports
@@ -634,8 +678,10 @@ module mannheim_bpu_tb;
   task automatic packet_fields(logic [1:0] op);
     upd_op = op;
     upd_addr = random_addr();
-    if (op == 2'd1)
+    if (op == 2'd1) begin
       upd_addr[1:0] = chance(70) ? 2'b11 : 2'(random32());
+      upd_addr[2] = base_disable_percent > 0 && chance(base_disable_percent);
+    end
     upd_br_mask = 16'(random32());
     upd_taken_mask = 16'(random32());
     upd_mispred = random32()[0];
@@ -657,6 +703,12 @@ module mannheim_bpu_tb;
     if (!update_offered)
       upd_valid = 1'b0;
 
+    // Packet of a test
+    if (offer_pending) begin
+      drive_offer();
+      return;
+    end
+
     // The back end never updates a block younger than the one it redirects to
     if (update_offered && !update_forced && update_block >= 0 && redirect_offered &&
         redirect_block >= 0 && block_sequence[update_block] > block_sequence[redirect_block]) begin
@@ -976,6 +1028,7 @@ module mannheim_bpu_tb;
     flush_tage = req_flush && !flush_fast && tage_valid && tage_tag == req_flush_tag;
     squash_young = override || flush_fast || flush_tage || redirect_taken_now;
     squash_third = override || flush_tage || redirect_taken_now;
+    track_packets(update_taken, redirect_taken_now);
 
     // Back-end protocol
     if (update_taken && update_block >= 0 && !(block_live[update_block] && block_answered[update_block]))
@@ -1126,6 +1179,7 @@ module mannheim_bpu_tb;
   always @(negedge clk) begin
     check_outputs();
     observe_answers();
+    check_redirect_rule();
 
     if (reset_left > 0) begin
       // With test_mode high, rst_n reaches the readies and the logic directly
@@ -1148,7 +1202,7 @@ module mannheim_bpu_tb;
       drive_plan();
     else begin
       drive_fetch();
-      if (test_name == "override")
+      if (current_test == "override")
         drive_override_redirect();
       else
         drive_redirects();
@@ -1208,6 +1262,7 @@ module mannheim_bpu_tb;
     second_redirect_percent = 0;
     hold_valids = 1'b0;
     noisy_program = 1'b0;
+    base_disable_percent = 0;
     function_limit = FUNCTIONS;
   endtask
 
@@ -1405,11 +1460,11 @@ module mannheim_bpu_tb;
       bench_fail("too few redirects three cycles after another");
   endtask
 
-  task automatic send_packet(logic [1:0] op, logic [1:0] value);
+  task automatic send_packet(logic [1:0] op, logic [2:0] value);
     while (update_offered)
       cycle();
     packet_fields(op);
-    upd_addr[1:0] = value;
+    upd_addr[2:0] = value;
     update_block = -1;
     update_offered = 1'b1;
     update_forced = 1'b1;
@@ -1612,8 +1667,8 @@ module mannheim_bpu_tb;
     direct_packet(2'd0, addr, 16'hffff, taken, mispred, 4'd15, tag);
   endtask
 
-  task automatic direct_config(logic [1:0] value);
-    direct_packet(2'd1, {40'd0, value}, '0, '0, 1'b0, 4'd0, 0);
+  task automatic direct_config(logic [2:0] value);
+    direct_packet(2'd1, {39'd0, value}, '0, '0, 1'b0, 4'd0, 0);
   endtask
 
   task automatic direct_redirect(int tag, logic taken, output longint taken_cycle);
@@ -2438,6 +2493,396 @@ module mannheim_bpu_tb;
       bench_fail("aliases missed the trained entries");
   endtask
 
+  // Register and queue as the logic reset leaves them
+  task automatic restart_tracking();
+    setting_tracked = track_setting;
+    setting_value = 3'b011;
+    setting_latest = 3'b011;
+    change_from.delete();
+    change_value.delete();
+    queued_packets.delete();
+    queue_last_decision = -NEVER;
+    probe_armed = 1'b0;
+    probe_decision = -1;
+    follow_cycle = -1;
+  endtask
+
+  // Decide on the queue head by the engine's rules, then queue the packet taken in this cycle.
+  // The model's last decision is compared every cycle, so that a wrong prediction stops the run.
+  task automatic track_packets(logic update_taken, logic redirect_taken_now);
+    queued_packet_t packet;
+    if (!setting_tracked)
+      return;
+    if (model.last_decision != queue_last_decision)
+      bench_fail($sformatf("model decided in cycle %0d, the testbench expected cycle %0d",
+                           model.last_decision, queue_last_decision));
+
+    // Decision
+    if (queued_packets.size() > 0 && now >= queued_packets[0].ready &&
+        now >= queue_last_decision + 5) begin
+      packet = queued_packets.pop_front();
+      queue_last_decision = now;
+      if (packet.op == 2'd1) begin
+        change_from.push_back(now + 1);
+        change_value.push_back(packet.value);
+        if (packet.probe) begin
+          probe_decision = now;
+          probe_old = setting_latest;
+          probe_new = packet.value;
+        end
+        setting_latest = packet.value;
+      end
+    end
+
+    // Acceptance. A redirect in the same cycle delays a training read by one cycle.
+    if (update_taken) begin
+      if (upd_op == 2'd2)
+        bench_fail("clear packet taken while the configuration register is tracked");
+      packet.op = upd_op;
+      packet.value = upd_addr[2:0];
+      packet.ready = upd_op == 2'd0 ? now + (redirect_taken_now ? 4 : 3) : now + 1;
+      packet.probe = probe_armed && upd_op == 2'd1;
+      if (packet.probe) begin
+        probe_armed = 1'b0;
+        probe_position = queued_packets.size();
+      end
+      queued_packets.push_back(packet);
+    end
+  endtask
+
+  function automatic logic answer_disagrees(logic [15:0] directions, logic [23:0] meta);
+    logic taken;
+    logic [3:0] slot;
+    taken = |directions;
+    slot = 4'd0;
+    for (int s = 15; s >= 0; s--)
+      if (directions[s])
+        slot = 4'(s);
+    return taken != meta[16] || (taken && slot != meta[20:17]);
+  endfunction
+
+  // Redirect of each tagged answer against the register of its provider select, the cycle
+  // before the answer
+  task automatic check_redirect_rule();
+    longint select;
+    logic base;
+    logic disagree;
+    logic expected;
+    int side;
+    if (!setting_tracked || now < check_from || !tage_valid)
+      return;
+    select = now - 1;
+    while (change_from.size() > 0 && change_from[0] <= select) begin
+      setting_value = change_value.pop_front();
+      void'(change_from.pop_front());
+    end
+    base = tage_meta[8:6] == 3'd0;
+    disagree = answer_disagrees(tage_dir, tage_meta);
+    expected = setting_value[0] && disagree && !(setting_value[2] && base);
+    if (tage_redirect !== expected)
+      bench_fail($sformatf("tag %0d from table %0d, disagreeing %0d under setting %b, tage_redirect %0d",
+                           tage_tag, tage_meta[8:6], disagree, setting_value, tage_redirect));
+
+    // Count by provider and setting
+    if (disagree && setting_value[0] && setting_value[2] && base)
+      held_base++;
+    if (disagree && setting_value[0] && !setting_value[2] && base)
+      redirected_base++;
+    if (disagree && setting_value[0] && setting_value[2] && !base)
+      redirected_tagged++;
+    if (disagree && !setting_value[0] && base)
+      quiet_base++;
+    if (disagree && !setting_value[0] && !base)
+      quiet_tagged++;
+
+    // Answer of the block behind a held one, in the next cycle
+    if (now == follow_cycle && tage_tag == 6'(follow_tag))
+      kept_after_held++;
+    if (disagree && setting_value[0] && setting_value[2] && base) begin
+      follow_cycle = -1;
+      foreach (in_flight[i])
+        if (block_accept[in_flight[i]] == now - 3) begin
+          follow_cycle = now + 1;
+          follow_tag = in_flight[i];
+        end
+    end
+
+    // Base answers selected in the probe's decision cycle and the next one
+    if (probe_decision >= 0 && (select == probe_decision || select == probe_decision + 1)) begin
+      side = int'(select - probe_decision);
+      if (setting_value != (side == 0 ? probe_old : probe_new))
+        bench_fail("predicted register and probe values differ");
+      if (base && disagree && probe_old[0] && probe_new[0] && probe_old[2] != probe_new[2])
+        boundary_hits[probe_new[2]][probe_position][side]++;
+    end
+  endtask
+
+  // Tracked traffic from a fresh reset
+  task automatic tracked_start();
+    track_setting = 1'b1;
+    apply_reset(4);
+    quiet_settings();
+    wait_reset_done();
+    if (!setting_tracked)
+      bench_fail("configuration register not tracked after the reset");
+  endtask
+
+  task automatic tracked_end();
+    track_setting = 1'b0;
+    setting_tracked = 1'b0;
+  endtask
+
+  // Noisy branches on a path through three functions, so that the tagged rows fill up
+  task automatic override_traffic();
+    req_percent = 95;
+    noisy_program = 1'b1;
+    function_limit = 3;
+    flush_percent = 30;
+    flush_late_percent = 50;
+    update_percent = 70;
+    retire_percent = 20;
+    backlog_limit = 10;
+    redirect_permille = 15;
+  endtask
+
+  // Base answers held and tagged ones redirecting with the bit set, then the bit cleared, then
+  // random traffic with config packets that set the bit at random
+  task automatic test_base_disable();
+    longint held;
+    longint tagged_overrides;
+    longint kept;
+    longint base;
+    tracked_start();
+    override_traffic();
+    run_cycles(1500);
+    $display("base_disable: warm-up done at cycle %0d, %0d base answers overrode", now, redirected_base);
+
+    // Bit set
+    held = held_base;
+    tagged_overrides = redirected_tagged;
+    kept = kept_after_held;
+    offer_packet(2'd1, 3'b111);
+    for (int i = 0; i < 3; i++) begin
+      run_cycles(1000);
+      $display("base_disable: cycle %0d, %0d base answers held, %0d tagged answers overrode, %0d younger blocks answered",
+               now, held_base - held, redirected_tagged - tagged_overrides, kept_after_held - kept);
+    end
+    if (held_base - held < 50 || redirected_tagged - tagged_overrides < 50)
+      bench_fail("too few base and tagged disagreements with base override disable set");
+    if (kept_after_held - kept < 20)
+      bench_fail("too few blocks answered right behind a held base answer");
+
+    // Bit cleared
+    base = redirected_base;
+    offer_packet(2'd1, 3'b011);
+    run_cycles(1500);
+    $display("base_disable: cycle %0d, %0d base answers overrode with the bit cleared", now, redirected_base - base);
+    if (redirected_base - base < 20)
+      bench_fail("too few base answers overrode with base override disable cleared");
+
+    // Bit set at random
+    for (int phase = 0; phase < 4; phase++) begin
+      random_settings();
+      clear_permille = 0;
+      config_permille = 30;
+      base_disable_percent = 50;
+      run_random(1000);
+      $display("base_disable: random phase %0d to cycle %0d, %0d configs, %0d base answers held, %0d repairs",
+               phase, now, model.count_configs, model.count_base_held, model.count_repairs);
+    end
+    tracked_end();
+  endtask
+
+  // Drive a test's packet. A training update names the oldest answered block, and becomes a
+  // none packet without one.
+  task automatic drive_offer();
+    int tag;
+    offer_pending = 1'b0;
+    tag = -1;
+    if (offer_training)
+      foreach (answered[i])
+        if (tag < 0 && !block_pending[answered[i]])
+          tag = answered[i];
+    if (tag >= 0) begin
+      training_fields(tag);
+      block_pending[tag] = 1'b1;
+    end else begin
+      packet_fields(offer_training ? 2'd3 : offer_op);
+      upd_addr[2:0] = offer_value;
+    end
+    update_block = tag;
+    update_offered = 1'b1;
+    update_forced = 1'b1;
+    upd_valid = 1'b1;
+  endtask
+
+  // Offer a packet from the next falling edge, since a value set here would already reach the
+  // rising edge that ends this cycle
+  task automatic offer_packet(logic [1:0] op, logic [2:0] value);
+    while (update_offered || offer_pending)
+      cycle();
+    offer_pending = 1'b1;
+    offer_op = op;
+    offer_value = value;
+    offer_training = 1'b0;
+    cycle();
+  endtask
+
+  task automatic offer_training_update();
+    while (update_offered || offer_pending)
+      cycle();
+    offer_pending = 1'b1;
+    offer_training = 1'b1;
+    offer_value = 3'b000;
+    cycle();
+  endtask
+
+  // Config packet behind a number of packets. A none packet decided first holds the next
+  // decision five cycles off, so that every packet behind it is still queued when the probe
+  // enters.
+  task automatic boundary_trial(int position, logic [2:0] value);
+    while (update_offered || queued_packets.size() != 0 || now < queue_last_decision + 5)
+      cycle();
+    offer_packet(2'd3, 3'b000);
+    for (int i = 0; i < position; i++)
+      case (below(3))
+        0: offer_training_update();
+        1: offer_packet(2'd1, setting_latest);
+        default: offer_packet(2'd3, 3'b000);
+      endcase
+    probe_armed = 1'b1;
+    probe_decision = -1;
+    offer_packet(2'd1, value);
+    while (update_offered || probe_decision < 0 || now < probe_decision + 3)
+      cycle();
+  endtask
+
+  function automatic int boundary_missing();
+    int missing;
+    missing = 0;
+    for (int bit_value = 0; bit_value < 2; bit_value++)
+      for (int position = 0; position < 4; position++)
+        for (int side = 0; side < 2; side++)
+          if (boundary_hits[bit_value][position][side] == 0)
+            missing++;
+    return missing;
+  endfunction
+
+  // Bit 2 toggled by config packets at queue positions 0 to 3, with base answers selected in
+  // the decision cycle and in the next one. Allocation is off, so that every answer comes from
+  // the base table.
+  task automatic test_base_disable_boundary();
+    logic [2:0] value;
+    int trial;
+    tracked_start();
+    offer_packet(2'd1, 3'b001);
+    req_percent = 100;
+    noisy_program = 1'b1;
+    flush_percent = 10;
+    update_percent = 70;
+    retire_percent = 20;
+    backlog_limit = 10;
+    run_cycles(2000);
+    $display("base_disable_boundary: tables trained at cycle %0d, %0d base answers overrode", now, redirected_base);
+
+    // Trials until every case is met
+    update_percent = 0;
+    value = 3'b001;
+    for (trial = 0; trial < 1600 && (trial < 160 || boundary_missing() > 0); trial++) begin
+      value[2] = ~value[2];
+      boundary_trial((trial / 2) % 4, value);
+      if (trial % 200 == 199)
+        $display("base_disable_boundary: %0d trials to cycle %0d, %0d of 16 cases missing", trial + 1, now,
+                 boundary_missing());
+    end
+    for (int bit_value = 0; bit_value < 2; bit_value++)
+      for (int position = 0; position < 4; position++)
+        $display("base_disable_boundary: bit to %0d behind %0d packets, base answers selected in the decision cycle %0d, in the next cycle %0d",
+                 bit_value, position, boundary_hits[bit_value][position][0], boundary_hits[bit_value][position][1]);
+    $display("base_disable_boundary: %0d trials", trial);
+    if (boundary_missing() > 0)
+      bench_fail("base answers not met on both sides of every config decision");
+    tracked_end();
+  endtask
+
+  // Base override disable set with override enable clear, then the settings around it
+  task automatic test_base_disable_override_off();
+    logic [2:0] settings [6] = '{3'b100, 3'b111, 3'b110, 3'b011, 3'b101, 3'b100};
+    longint quiet_base_start;
+    longint quiet_tagged_start;
+    longint held;
+    longint tagged_overrides;
+    tracked_start();
+    override_traffic();
+    run_cycles(1500);
+    $display("base_disable_override_off: warm-up done at cycle %0d", now);
+    for (int i = 0; i < 6; i++) begin
+      quiet_base_start = quiet_base;
+      quiet_tagged_start = quiet_tagged;
+      held = held_base;
+      tagged_overrides = redirected_tagged;
+      offer_packet(2'd1, settings[i]);
+
+      // Tagged providers on the short path, then mostly the base table on the whole program
+      function_limit = 3;
+      run_cycles(600);
+      function_limit = FUNCTIONS;
+      run_cycles(600);
+      $display("base_disable_override_off: setting %b to cycle %0d, quiet base %0d, quiet tagged %0d, held base %0d, tagged overrides %0d",
+               settings[i], now, quiet_base - quiet_base_start, quiet_tagged - quiet_tagged_start,
+               held_base - held, redirected_tagged - tagged_overrides);
+      if (!settings[i][0] && (quiet_base - quiet_base_start < 10 || quiet_tagged - quiet_tagged_start < 10))
+        bench_fail("too few disagreements with override enable clear");
+      if (settings[i][0] && settings[i][2] && (held_base - held < 10 || redirected_tagged - tagged_overrides < 10))
+        bench_fail("too few disagreements with base override disable set");
+    end
+    tracked_end();
+  endtask
+
+  // Resets in mid-traffic with the bit set, after which base answers override again. One
+  // reset follows a config packet at once, and one is applied with test_mode high.
+  task automatic test_base_disable_reset();
+    longint held;
+    longint base;
+    longint deadline;
+    tracked_start();
+    for (int round = 0; round < 4; round++) begin
+      override_traffic();
+      stale_percent = 10;
+      held = held_base;
+      offer_packet(2'd1, round % 2 == 0 ? 3'b101 : 3'b111);
+      run_random(800 + below(400));
+      if (held_base - held < 5)
+        bench_fail("too few base answers held before the reset");
+      if (round == 1) begin
+        offer_packet(2'd1, 3'b111);
+        while (update_offered)
+          cycle();
+      end
+      if (round == 3) begin
+        test_mode = 1'b1;
+        run_random(2);
+      end
+      $display("base_disable_reset: round %0d, %0d base answers held, reset at cycle %0d, test_mode %0d",
+               round, held_base - held, now + 1, test_mode);
+      apply_reset(4 + below(4));
+      wait_reset_done();
+      test_mode = 1'b0;
+
+      // Base answers override again
+      base = redirected_base;
+      held = held_base;
+      deadline = now + 3000;
+      while (now < deadline && redirected_base - base < 10)
+        cycle();
+      $display("base_disable_reset: round %0d, %0d base answers overrode by cycle %0d", round,
+               redirected_base - base, now);
+      if (redirected_base - base < 10 || held_base != held)
+        bench_fail("base answers did not override after the reset");
+    end
+    tracked_end();
+  endtask
+
   // End of run
   task automatic finish_run();
     if (finishing)
@@ -2476,7 +2921,30 @@ module mannheim_bpu_tb;
   always @(posedge clk)
     now <= now + 1;
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "random": test_random();
+      "flush_reuse": test_flush_reuse();
+      "override": test_override();
+      "redirect": test_redirect();
+      "config": test_config();
+      "reset_mid": test_reset_mid();
+      "reset_handshake": test_reset_handshake();
+      "reset_random": test_reset_random();
+      "training": test_training();
+      "ckpt_dup_tag": test_ckpt_dup_tag();
+      "base_disable": test_base_disable();
+      "base_disable_boundary": test_base_disable_boundary();
+      "base_disable_override_off": test_base_disable_override_off();
+      "base_disable_reset": test_base_disable_reset();
+      default: bench_fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
+    string names;
+    int comma;
     now = 0;
     mismatches = 0;
     first_mismatch = 0;
@@ -2599,26 +3067,45 @@ module mannheim_bpu_tb;
     recent_accepts = '0;
     recent_count = 0;
     slot_updates = 0;
+    track_setting = 1'b0;
+    restart_tracking();
+    probe_position = 0;
+    probe_old = '0;
+    probe_new = '0;
+    follow_tag = 0;
+    offer_pending = 1'b0;
+    offer_op = 2'd0;
+    offer_value = 3'b000;
+    offer_training = 1'b0;
+    held_base = 0;
+    redirected_base = 0;
+    redirected_tagged = 0;
+    quiet_base = 0;
+    quiet_tagged = 0;
+    kept_after_held = 0;
+    for (int bit_value = 0; bit_value < 2; bit_value++)
+      for (int position = 0; position < 4; position++)
+        for (int side = 0; side < 2; side++)
+          boundary_hits[bit_value][position][side] = 0;
     quiet_settings();
 
     // Match the directed sequences' table count to the model
     if (model.NUM_TAGGED != TABLES)
       bench_fail($sformatf("testbench built for %0d tagged tables, model has %0d", TABLES, model.NUM_TAGGED));
 
-    case (test_name)
-      "workload": test_workload();
-      "random": test_random();
-      "flush_reuse": test_flush_reuse();
-      "override": test_override();
-      "redirect": test_redirect();
-      "config": test_config();
-      "reset_mid": test_reset_mid();
-      "reset_handshake": test_reset_handshake();
-      "reset_random": test_reset_random();
-      "training": test_training();
-      "ckpt_dup_tag": test_ckpt_dup_tag();
-      default: bench_fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run the tests named in +test one after another, since the runs are limited in number
+    names = test_name;
+    while (names.len() > 0) begin
+      comma = names.len();
+      for (int i = names.len() - 1; i >= 0; i--)
+        if (names.getc(i) == ",")
+          comma = i;
+      current_test = names.substr(0, comma - 1);
+      names = comma + 1 < names.len() ? names.substr(comma + 1, names.len() - 1) : "";
+      if (current_test != test_name)
+        $display("test %s from cycle %0d", current_test, now);
+      run_test(current_test);
+    end
     run_cycles(12);
     finish_run();
   end
