// Update engine

module bpu_update
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic ready_reset,
  input  logic logic_reset,
  input  logic scan_en,

  // Update channel
  input  logic upd_valid,
  input  logic [OP_WIDTH-1:0] upd_op,
  input  logic [HASH_MSB:0] upd_addr,
  input  logic [SLOTS-1:0] upd_br_mask,
  input  logic [SLOTS-1:0] upd_taken_mask,
  input  logic upd_mispred,
  input  logic [SLOT_WIDTH-1:0] upd_mispred_slot,
  input  logic [FETCH_TAG_WIDTH-1:0] upd_meta_tag,
  output logic upd_ready,

  // Redirect and request handshakes
  input  logic redir_valid,
  output logic redir_ready,
  output logic redirect_accept,
  input  logic req_valid,
  output logic req_ready,
  output logic request_accept,
  input  logic cycle1_valid,
  input  logic [COUNT_WIDTH-1:0] buffer_count,

  // Checkpoint reads
  output logic update_read_request,
  output logic [FETCH_TAG_WIDTH-1:0] update_read_tag,
  input  logic update_read_grant,
  input  logic [INDEX_WIDTH-1:0] checkpoint_fast_fold,
  input  table_fold_t [NUM_TAGGED-1:0] checkpoint_table_fold,
  input  logic checkpoint_known,

  // Configuration
  output logic override_enable,
  output logic base_override_disable,

  // Table maintenance
  output logic maintain_enable,
  output logic maintain_write,
  output logic maintain_clear,
  output logic [INDEX_WIDTH-1:0] maintain_fast_index,
  output logic [INDEX_WIDTH-1:0] maintain_base_index,
  output logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] maintain_table_index,

  // Training
  output logic train_read,
  output logic train_capture,
  output logic train_form,
  output logic train_half,
  output logic [SLOTS-1:0] train_branch,
  output logic [SLOTS-1:0] train_taken,
  output logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] train_tag,
  input  logic [NUM_TAGGED-1:0] table_hit,
  input  logic [NUM_TAGGED-1:0][SLOTS-1:0] table_direction,
  input  logic [NUM_TAGGED-1:0] table_free,
  input  logic [SLOTS-1:0] base_direction,
  output logic [NUM_TAGGED-1:0] train_provider,
  output logic [NUM_TAGGED-1:0] train_allocate,
  output logic [NUM_TAGGED-1:0] train_decay,
  output logic useful_up,
  output logic useful_down
);

  logic update_accept;
  logic train_accept;
  logic redirect_accepted;
  logic [SLOTS-1:0] branch_limit;

  logic [QUEUE_INDEX_WIDTH-1:0] queue_head;
  logic [QUEUE_INDEX_WIDTH-1:0] queue_tail;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [COUNT_WIDTH-1:0] queue_next;
  logic [QUEUE_DEPTH-1:0][OP_WIDTH-1:0] entry_op;
  logic [QUEUE_DEPTH-1:0][FETCH_TAG_WIDTH-1:0] entry_tag;
  logic [HASH_MSB:0] entry_address [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0][SLOTS-1:0] entry_branch;
  logic [QUEUE_DEPTH-1:0][SLOTS-1:0] entry_taken;
  logic [QUEUE_DEPTH-1:0] entry_mispred;
  logic [QUEUE_DEPTH-1:0] entry_ready;
  logic [QUEUE_DEPTH-1:0] entry_drop;
  logic [QUEUE_DEPTH-1:0][INDEX_WIDTH-1:0] entry_fast_index;
  logic [QUEUE_DEPTH-1:0][NUM_TAGGED-1:0][INDEX_WIDTH-1:0] entry_table_index;
  logic [QUEUE_DEPTH-1:0][NUM_TAGGED-1:0][TAG_WIDTH-1:0] entry_table_tag;

  logic read_pending;
  logic [QUEUE_INDEX_WIDTH-1:0] read_slot;
  logic arrival;
  logic [QUEUE_INDEX_WIDTH-1:0] arrival_slot;
  logic [INDEX_WIDTH-1:0] hashed_fast_index;
  logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] hashed_table_index;
  logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] hashed_table_tag;

  logic decide;
  logic decide_train;
  logic decide_config;
  logic decide_clear;
  logic [2:0] holdoff;
  logic [2:0] configuration;

  logic [6:1] train_stage;
  logic [QUEUE_INDEX_WIDTH-1:0] load_slot;
  logic flight_clock;
  logic [8:0] flight_address;
  logic [INDEX_WIDTH-1:0] flight_fast_index;
  logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] flight_table_index;
  logic flight_mispred;

  logic [SLOTS-1:0] provider_direction;
  logic [SLOTS-1:0] alternate_direction;
  logic [SLOTS-1:0] differ;
  logic [SLOTS-1:0] agree;
  logic [SLOTS-1:0] disagree;
  logic [NUM_TAGGED-1:0] provider_mask;
  logic [NUM_TAGGED-1:0] candidate;
  logic [NUM_TAGGED-1:0] free_candidate;
  logic [NUM_TAGGED-1:0] allocate_mask;

  logic clear_wait;
  logic sweep_active;
  logic [INDEX_WIDTH-1:0] sweep_row;
  logic clear_next;
  logic maintain_soon;
  logic lookup_room;

  // Handshakes
  assign update_accept = upd_valid && upd_ready;
  assign train_accept = update_accept && upd_op == OP_TRAIN;
  assign redirect_accept = redir_valid && redir_ready;
  assign request_accept = req_valid && req_ready;

  // Keep the branches up to the mispredicted slot
  assign branch_limit = upd_mispred ? {SLOTS{1'b1}} >> (SLOT_WIDTH'(SLOTS - 1) - upd_mispred_slot) : {SLOTS{1'b1}};

  // Queue entries
  assign queue_tail = queue_head + queue_count[QUEUE_INDEX_WIDTH-1:0];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : entry
    logic write_accept;
    logic write_arrival;
    logic accept_clock;
    logic arrival_clock;
    logic [OP_WIDTH-1:0] op;
    logic [FETCH_TAG_WIDTH-1:0] tag;
    logic [HASH_MSB:0] address;
    logic [SLOTS-1:0] branch;
    logic [SLOTS-1:0] taken;
    logic mispred;
    logic ready;
    logic drop;
    logic [INDEX_WIDTH-1:0] fast_index;
    logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] table_index;
    logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] table_tag;

    assign write_accept = update_accept && queue_tail == QUEUE_INDEX_WIDTH'(slot);
    assign write_arrival = arrival && arrival_slot == QUEUE_INDEX_WIDTH'(slot);

    bpu_clock_gate u_accept_gate (
      .clk         (clk),
      .enable      (write_accept),
      .scan_enable (scan_en),
      .gated_clock (accept_clock)
    );

    bpu_clock_gate u_arrival_gate (
      .clk         (clk),
      .enable      (write_arrival),
      .scan_enable (scan_en),
      .gated_clock (arrival_clock)
    );

    // Store the packet
    always_ff @(posedge accept_clock) begin
      op <= upd_op;
      tag <= upd_meta_tag;
      address <= upd_addr;
      branch <= upd_br_mask & branch_limit;
      taken <= upd_taken_mask;
      mispred <= upd_mispred;
    end

    // Store the rebuilt indexes and tags
    always_ff @(posedge arrival_clock) begin
      drop <= !checkpoint_known;
      fast_index <= hashed_fast_index;
      table_index <= hashed_table_index;
      table_tag <= hashed_table_tag;
    end

    // Mark the entry ready to schedule
    always_ff @(posedge clk) begin
      if (write_accept) begin
        ready <= upd_op != OP_TRAIN;
      end else if (write_arrival) begin
        ready <= 1'b1;
      end
    end

    assign entry_op[slot] = op;
    assign entry_tag[slot] = tag;
    assign entry_address[slot] = address;
    assign entry_branch[slot] = branch;
    assign entry_taken[slot] = taken;
    assign entry_mispred[slot] = mispred;
    assign entry_ready[slot] = ready;
    assign entry_drop[slot] = drop;
    assign entry_fast_index[slot] = fast_index;
    assign entry_table_index[slot] = table_index;
    assign entry_table_tag[slot] = table_tag;
  end

  // Checkpoint read of a training update
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      read_pending <= 1'b0;
      arrival <= 1'b0;
    end else begin
      read_pending <= train_accept || (read_pending && !update_read_grant);
      arrival <= update_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (train_accept) begin
      read_slot <= queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot <= read_slot;
  end

  assign update_read_request = read_pending;
  assign update_read_tag = entry_tag[read_slot];

  // Rebuild indexes and tags from the checkpoint
  bpu_hash u_hash (
    .address     (entry_address[arrival_slot][HASH_MSB:1]),
    .fast_fold   (checkpoint_fast_fold),
    .table_fold  (checkpoint_table_fold),
    .fast_index  (hashed_fast_index),
    .table_index (hashed_table_index),
    .table_tag   (hashed_table_tag)
  );

  // Decide on the queue head
  assign decide = queue_count != '0 && entry_ready[queue_head] && !clear_wait && !sweep_active && holdoff == '0;
  assign decide_train = decide && entry_op[queue_head] == OP_TRAIN && !entry_drop[queue_head];
  assign decide_config = decide && entry_op[queue_head] == OP_CONFIG;
  assign decide_clear = decide && entry_op[queue_head] == OP_CLEAR;

  assign queue_next = queue_count + COUNT_WIDTH'(update_accept) - COUNT_WIDTH'(decide);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      queue_head <= '0;
      queue_count <= '0;
      holdoff <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_INDEX_WIDTH'(decide);
      queue_count <= queue_next;
      // Hold the next decision off for four cycles
      if (decide) begin
        holdoff <= 3'd4;
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // Configuration register
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      configuration <= 3'b011;
    end else if (decide_config) begin
      configuration <= entry_address[queue_head][2:0];
    end
  end

  assign override_enable = configuration[0];
  assign base_override_disable = configuration[2];

  // Training schedule, read in stage 2 and write in stage 6
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      train_stage <= '0;
    end else begin
      train_stage <= {train_stage[5:1], decide_train};
    end
  end

  always_ff @(posedge clk) begin
    load_slot <= queue_head;
  end

  // The entry is copied a cycle after it leaves the queue. Its slot can be
  // refilled no earlier than the end of that cycle, and the copy then holds
  // until the write of stage 6, past the next decision.
  bpu_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (train_stage[1]),
    .scan_enable (scan_en),
    .gated_clock (flight_clock)
  );

  always_ff @(posedge flight_clock) begin
    flight_address <= entry_address[load_slot][8:0];
    flight_fast_index <= entry_fast_index[load_slot];
    flight_table_index <= entry_table_index[load_slot];
    train_tag <= entry_table_tag[load_slot];
    train_branch <= entry_branch[load_slot];
    train_taken <= entry_taken[load_slot];
    flight_mispred <= entry_mispred[load_slot];
  end

  assign train_read = train_stage[2];
  assign train_capture = train_stage[3];
  assign train_form = train_stage[5];
  assign train_half = flight_address[0];

  // Find provider and alternate directions
  always_comb begin
    provider_direction = base_direction;
    alternate_direction = base_direction;
    for (int i = 0; i < NUM_TAGGED; i++) begin
      if (table_hit[i]) begin
        alternate_direction = provider_direction;
        provider_direction = table_direction[i];
      end
    end
  end

  // Provider and the candidates above it
  always_comb begin
    logic hit_above;
    hit_above = 1'b0;
    for (int i = NUM_TAGGED - 1; i >= 0; i--) begin
      provider_mask[i] = table_hit[i] && !hit_above;
      candidate[i] = !table_hit[i] && !hit_above;
      hit_above = hit_above || table_hit[i];
    end
  end

  // Useful counter of the provider
  assign differ = train_branch & (provider_direction ^ alternate_direction);
  assign agree = differ & ~(provider_direction ^ train_taken);
  assign disagree = differ & (provider_direction ^ train_taken);

  // Allocate in the lowest candidate with a free way
  assign free_candidate = (flight_mispred && configuration[1]) ? candidate & table_free : '0;
  assign allocate_mask = free_candidate & (~free_candidate + NUM_TAGGED'(1));

  always_ff @(posedge clk) begin
    train_provider <= provider_mask;
    useful_up <= |agree && !(|disagree);
    useful_down <= |disagree && !(|agree);
    train_allocate <= allocate_mask;
    train_decay <= (flight_mispred && configuration[1] && free_candidate == '0) ? candidate : '0;
  end

  // Clear sweep, running from reset. The row counter wraps to 0 as a sweep
  // ends, so a new sweep starts without a load. Because the reset state is a
  // sweep at row 0, that row is also written while the logic is held in reset.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      clear_wait <= 1'b0;
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else begin
      clear_wait <= decide_clear;
      if (clear_wait) begin
        sweep_active <= 1'b1;
      end else if (sweep_row == '1) begin
        sweep_active <= 1'b0;
      end
      if (sweep_active) begin
        sweep_row <= sweep_row + INDEX_WIDTH'(1);
      end
    end
  end

  // Macro controls, sweep rows ahead of training
  assign maintain_write = train_stage[6] || sweep_active;
  assign maintain_enable = train_stage[2] || maintain_write;
  assign maintain_clear = sweep_active;
  assign maintain_fast_index = sweep_active ? sweep_row : flight_fast_index;
  assign maintain_base_index = sweep_active ? sweep_row : flight_address[8:1];

  for (genvar i = 0; i < NUM_TAGGED; i++) begin : maintain
    assign maintain_table_index[i] = sweep_active ? sweep_row : flight_table_index[i];
  end

  // Ready outputs
  assign maintain_soon = decide_train || train_stage[4] || decide_clear || clear_wait
                      || (sweep_active && sweep_row < INDEX_WIDTH'(254));
  assign lookup_room = buffer_count + COUNT_WIDTH'(cycle1_valid) + COUNT_WIDTH'(request_accept)
                     <= COUNT_WIDTH'(LOOKUP_BOUND);
  assign clear_next = decide_clear || clear_wait || (sweep_active && sweep_row != '1);

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      redirect_accepted <= 1'b0;
    end else begin
      redirect_accepted <= redirect_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_reset) begin
      req_ready <= 1'b0;
      upd_ready <= 1'b0;
      redir_ready <= 1'b0;
    end else begin
      req_ready <= !maintain_soon && !redirect_accept && !redirect_accepted && lookup_room;
      upd_ready <= !clear_next && queue_next <= COUNT_WIDTH'(3) && !(update_accept && redirect_accept);
      redir_ready <= !clear_next && !redirect_accept && !redirect_accepted;
    end
  end

endmodule
