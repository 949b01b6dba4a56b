// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 256;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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

  // Hold every functional input low
  mannheim_bpu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (1'b0),
    .req_addr         (42'd0),
    .req_tag          (6'd0),
    .req_flush        (1'b0),
    .req_flush_tag    (6'd0),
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
    .upd_valid        (1'b0),
    .upd_op           (2'd0),
    .upd_addr         (42'd0),
    .upd_br_mask      (16'd0),
    .upd_taken_mask   (16'd0),
    .upd_mispred      (1'b0),
    .upd_mispred_slot (4'd0),
    .upd_meta         (24'd0),
    .upd_ready        (upd_ready),
    .redir_valid      (1'b0),
    .redir_tag        (6'd0),
    .redir_taken      (1'b0),
    .redir_ready      (redir_ready),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  int value_length;
  int value_invert;
  int cycles;
  int longest;
  int errors [CHAINS];
  int unknown [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  logic expected;
  logic observed;
  int failed;
  int seed;
  logic [31:0] state;

  initial begin
    // Read the chain lengths and inversions
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value_invert)) begin
        $display("scan_shift: no length or inversion given for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value_length;
      invert[chain] = value_invert;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d length %0d out of range", chain, length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Draw one pseudo-random pattern for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (seed * 32'd7919) ^ (chain * 32'd104729);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      errors[chain] = 0;
      unknown[chain] = 0;
    end

    // Enter shift mode
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift, comparing each scan_out just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain][0];
          observed = scan_out[chain];
          if (observed !== expected) begin
            if (observed !== 1'b0 && observed !== 1'b1)
              unknown[chain]++;
            if (errors[chain] == 0)
              $display("scan_shift: chain %0d first mismatch in cycle %0d, scan_out %b, expected %b",
                       chain, cycle, observed, expected);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d invert %0d, %0d bits compared, %0d wrong, %0d unknown",
               chain, length[chain], invert[chain], cycles - length[chain], errors[chain], unknown[chain]);
      if (errors[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
