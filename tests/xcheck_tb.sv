// Four-state check of the control outputs
`timescale 1ns/1ps

module xcheck_tb;

  logic        clk;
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

  wire         req_ready;
  wire         fast_valid;
  wire  [5:0]  fast_tag;
  wire  [15:0] fast_dir;
  wire         fast_taken;
  wire  [3:0]  fast_slot;
  wire         tage_valid;
  wire  [5:0]  tage_tag;
  wire  [15:0] tage_dir;
  wire         tage_redirect;
  wire  [23:0] tage_meta;
  wire         upd_ready;
  wire         redir_ready;
  wire  [7:0]  scan_out;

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

  localparam integer RESET_CYCLES = 4;
  localparam integer TRAFFIC_START = RESET_CYCLES + 262;
  localparam integer LAST_CYCLE = TRAFFIC_START + 900;

  integer cycle;
  integer offences;
  integer seed;
  integer lookups;
  integer answers;
  integer updates;
  integer redirects;
  logic [23:0] meta_of [0:63];

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Report one control output that is unknown
  task automatic check_bits(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      offences = offences + 1;
      if (offences <= 8)
        $display("xcheck: cycle %0d: %s is %b after reset has acted", cycle, name, value);
    end
  endtask

  // Sample before the inputs change, from the cycles in which reset has acted (rst_n low from cycle 0)
  always @(negedge clk) begin
    if (cycle >= 3) begin
      check_bits("req_ready", {7'd0, req_ready});
      check_bits("upd_ready", {7'd0, upd_ready});
      check_bits("redir_ready", {7'd0, redir_ready});
    end
    if (cycle >= 4) begin
      check_bits("fast_valid", {7'd0, fast_valid});
      check_bits("fast_taken", {7'd0, fast_taken});
      check_bits("tage_valid", {7'd0, tage_valid});
      check_bits("tage_redirect", {7'd0, tage_redirect});
      check_bits("scan_out", scan_out);
    end
    if (fast_valid === 1'b1)
      answers = answers + 1;
    if (tage_valid === 1'b1)
      meta_of[tage_tag] = tage_meta;
  end

  // Drive one cycle of traffic, with data left unknown while its valid is low
  task automatic drive();
    req_valid = 1'b0;
    req_addr = 'x;
    req_tag = 'x;
    req_flush = 1'b0;
    req_flush_tag = 'x;
    upd_valid = 1'b0;
    upd_op = 'x;
    upd_addr = 'x;
    upd_br_mask = 'x;
    upd_taken_mask = 'x;
    upd_mispred = 1'bx;
    upd_mispred_slot = 'x;
    upd_meta = 'x;
    redir_valid = 1'b0;
    redir_tag = 'x;
    redir_taken = 1'bx;
    if (cycle >= TRAFFIC_START) begin
      // Request every cycle, tags in turn
      req_valid = 1'b1;
      req_addr = {$random(seed), $random(seed)};
      req_addr[41:12] = 30'd0;
      req_tag = 6'(lookups);
      if (req_ready === 1'b1)
        lookups = lookups + 1;

      // Flush after a taken fast answer now and then
      if (fast_valid === 1'b1 && fast_taken === 1'b1 && ($random(seed) & 3) == 0) begin
        req_flush = 1'b1;
        req_flush_tag = fast_tag;
      end

      // Training update every 6 cycles for a block answered earlier, the first for an unused tag
      if ((cycle % 6 == 0 && lookups > 20) || cycle == TRAFFIC_START + 1) begin
        upd_valid = 1'b1;
        upd_op = 2'd0;
        upd_meta = meta_of[6'(lookups - 16)];
        upd_meta[5:0] = cycle == TRAFFIC_START + 1 ? 6'd40 : 6'(lookups - 16);
        upd_addr = {$random(seed), $random(seed)};
        upd_addr[41:12] = 30'd0;
        upd_br_mask = 16'($random(seed));
        upd_taken_mask = 16'($random(seed));
        upd_mispred = $random(seed) & 1;
        upd_mispred_slot = 4'($random(seed));
        if (upd_ready === 1'b1)
          updates = updates + 1;
      end

      // Config packets
      if (cycle == TRAFFIC_START + 400) begin
        upd_valid = 1'b1;
        upd_op = 2'd1;
        upd_addr = 42'd2;
      end
      if (cycle == TRAFFIC_START + 600) begin
        upd_valid = 1'b1;
        upd_op = 2'd1;
        upd_addr = 42'd3;
      end

      // Redirect now and then, the first naming an unused tag
      if (cycle % 97 == 0 || cycle == TRAFFIC_START + 2) begin
        redir_valid = 1'b1;
        redir_tag = cycle == TRAFFIC_START + 2 ? 6'd50 : 6'(lookups - 12);
        redir_taken = $random(seed) & 1;
        if (redir_ready === 1'b1)
          redirects = redirects + 1;
      end
    end
  endtask

  initial begin
    cycle = 0;
    offences = 0;
    seed = 7;
    lookups = 0;
    answers = 0;
    updates = 0;
    redirects = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b0;
    drive();
    $display("xcheck: reset low for %0d cycles from an all-X start", RESET_CYCLES);
    while (cycle < LAST_CYCLE) begin
      @(negedge clk);
      #0.1;
      cycle = cycle + 1;
      rst_n = cycle >= RESET_CYCLES;
      drive();
      if (cycle == TRAFFIC_START)
        $display("xcheck: cycle %0d, traffic starts", cycle);
    end
    $display("xcheck: %0d lookups, %0d fast answers, %0d updates, %0d redirects", lookups, answers,
             updates, redirects);
    if (lookups < 100 || answers < 20)
      $display("xcheck: too little traffic reached the design");
    if (offences > 0)
      $display("xcheck: %0d unknown control output samples", offences);
    if (offences > 0 || lookups < 100 || answers < 20)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
