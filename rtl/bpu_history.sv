// Global history and checkpoints

module bpu_history
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic logic_reset,
  input  logic scan_en,

  // Answers at the ports
  input  logic fast_valid,
  input  logic [FETCH_TAG_WIDTH-1:0] fast_tag,
  input  logic fast_taken,
  input  logic tage_valid,
  input  logic [FETCH_TAG_WIDTH-1:0] tage_tag,
  input  logic tage_redirect,
  input  logic tage_taken,
  input  logic tage_fast_taken,

  // Fetch flush
  input  logic req_flush,
  input  logic [FETCH_TAG_WIDTH-1:0] req_flush_tag,
  output logic squash_young,
  output logic squash_old,

  // Back-end redirect
  input  logic redirect_accept,
  input  logic [FETCH_TAG_WIDTH-1:0] redir_tag,
  input  logic redir_taken,

  // Lookup in cycle 1
  input  logic cycle1_valid,
  input  logic [FETCH_TAG_WIDTH-1:0] cycle1_tag,
  output logic [INDEX_WIDTH-1:0] fast_fold,
  output table_fold_t [NUM_TAGGED-1:0] table_fold,
  output logic [COUNT_WIDTH-1:0] buffer_count,

  // Checkpoint reads of training updates
  input  logic update_read_request,
  input  logic [FETCH_TAG_WIDTH-1:0] update_read_tag,
  output logic update_read_grant,
  output logic [INDEX_WIDTH-1:0] checkpoint_fast_fold,
  output table_fold_t [NUM_TAGGED-1:0] checkpoint_table_fold,
  output logic checkpoint_known
);

  history_t history;
  history_t checkpoint_history;

  logic flush_fast;
  logic flush_tage;
  logic override;
  logic repair_block;
  logic insert_block;

  logic redirect_read;
  logic restore_load;
  logic restore_insert;
  logic redirect_clock;
  logic [FETCH_TAG_WIDTH-1:0] redirect_tag;
  logic redirect_taken;

  logic history_load;
  logic reset_load;
  logic history_insert;
  logic history_repair;
  logic insert_bit;

  logic [RING_SIZE-1:0] ring;
  logic [RING_SIZE-1:0] pointer_select;
  logic [RING_SIZE-1:0] write_select;
  logic write_value;
  logic [NUM_TAGGED-1:0] tap;
  logic [INDEX_WIDTH-1:0] inserted_fast_fold;
  table_fold_t [NUM_TAGGED-1:0] inserted_table_fold;
  table_fold_t [NUM_TAGGED-1:0] repaired_table_fold;
  history_t inserted;
  history_t repaired;

  logic [BUFFER_INDEX_WIDTH-1:0] buffer_head;
  logic [BUFFER_DEPTH-1:0] head_select;
  logic [FETCH_TAG_WIDTH-1:0] head_tag;
  history_t head_data;
  logic [BUFFER_INDEX_WIDTH-1:0] buffer_tail;
  logic [BUFFER_DEPTH-1:0][FETCH_TAG_WIDTH-1:0] buffer_tag;
  history_t [BUFFER_DEPTH-1:0] buffer_data;
  logic [FETCH_TAGS-1:0] written;

  logic port_read;
  logic buffer_write;
  logic [FETCH_TAG_WIDTH-1:0] read_tag;
  logic match_found;
  logic [BUFFER_INDEX_WIDTH-1:0] match_slot;
  logic read_found;
  logic [BUFFER_INDEX_WIDTH-1:0] read_slot;
  logic read_known;

  logic memory_enable;
  logic [CHECKPOINT_ADDRESS_WIDTH-1:0] memory_address;
  logic [CHECKPOINT_ROW_WIDTH-1:0] memory_write_data;
  // Bits above the history are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECKPOINT_ROW_WIDTH-1:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  history_t macro_history;

  // Squash sets
  assign flush_fast = req_flush && fast_valid && req_flush_tag == fast_tag;
  assign flush_tage = req_flush && !flush_fast && tage_valid && req_flush_tag == tage_tag;
  assign override = tage_valid && tage_redirect;
  assign squash_old = override || flush_tage || redirect_accept;
  assign squash_young = squash_old || flush_fast;

  // Restore sequence
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      redirect_read <= 1'b0;
      restore_load <= 1'b0;
      restore_insert <= 1'b0;
    end else begin
      redirect_read <= redirect_accept;
      restore_load <= redirect_read;
      restore_insert <= restore_load;
    end
  end

  bpu_clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (redirect_accept),
    .scan_enable (scan_en),
    .gated_clock (redirect_clock)
  );

  always_ff @(posedge redirect_clock) begin
    redirect_tag <= redir_tag;
    redirect_taken <= redir_taken;
  end

  // Choose the history change
  assign repair_block = override && tage_taken != tage_fast_taken;
  assign insert_block = fast_valid && !squash_old;
  assign history_load = !redirect_accept && restore_load;
  assign reset_load = history_load && !read_found && !read_known;
  assign history_insert = !redirect_accept && !restore_load && (restore_insert || insert_block);
  assign history_repair = !redirect_accept && !restore_load && !restore_insert && repair_block;
  assign insert_bit = restore_insert ? redirect_taken : fast_taken;

  // Fold taps and insertion
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : fold
    localparam int LENGTH = history_length(i + 1);
    localparam int INDEX_SHIFT = LENGTH % INDEX_WIDTH;
    localparam int TAG1_SHIFT = LENGTH % TAG_WIDTH;
    localparam int TAG2_SHIFT = LENGTH % TAG_FOLD2_WIDTH;

    logic [RING_SIZE-1:0] aligned;
    table_fold_t current;

    // Rotate the ring so that bit p holds H[LENGTH-1] for pointer p
    assign aligned = {ring[RING_SIZE-LENGTH:0], ring[RING_SIZE-1:RING_SIZE-LENGTH+1]};
    assign tap[i] = aligned[history.pointer];
    assign current = history.table_fold[i];

    assign inserted_table_fold[i].index_fold = {current.index_fold[INDEX_WIDTH-2:0], current.index_fold[INDEX_WIDTH-1]}
                                             ^ INDEX_WIDTH'(insert_bit)
                                             ^ (INDEX_WIDTH'(tap[i]) << INDEX_SHIFT);
    assign inserted_table_fold[i].tag_fold1 = {current.tag_fold1[TAG_WIDTH-2:0], current.tag_fold1[TAG_WIDTH-1]}
                                            ^ TAG_WIDTH'(insert_bit)
                                            ^ (TAG_WIDTH'(tap[i]) << TAG1_SHIFT);
    assign inserted_table_fold[i].tag_fold2 = {current.tag_fold2[TAG_FOLD2_WIDTH-2:0], current.tag_fold2[TAG_FOLD2_WIDTH-1]}
                                            ^ TAG_FOLD2_WIDTH'(insert_bit)
                                            ^ (TAG_FOLD2_WIDTH'(tap[i]) << TAG2_SHIFT);

    assign repaired_table_fold[i].index_fold = current.index_fold ^ INDEX_WIDTH'(1);
    assign repaired_table_fold[i].tag_fold1 = current.tag_fold1 ^ TAG_WIDTH'(1);
    assign repaired_table_fold[i].tag_fold2 = current.tag_fold2 ^ TAG_FOLD2_WIDTH'(1);
  end

  // Table 1 has the fast fold's length of 8, so its tap serves the fast fold too
  assign inserted_fast_fold = {history.fast_fold[INDEX_WIDTH-2:0], history.fast_fold[INDEX_WIDTH-1]}
                            ^ INDEX_WIDTH'(insert_bit)
                            ^ (INDEX_WIDTH'(tap[0]) << (FAST_LENGTH % INDEX_WIDTH));

  assign inserted = {inserted_table_fold, inserted_fast_fold, history.pointer + POINTER_WIDTH'(1)};
  assign repaired = {repaired_table_fold, history.fast_fold ^ INDEX_WIDTH'(1), history.pointer};

  // Pointer and folds
  assign fast_fold = history.fast_fold;
  assign table_fold = history.table_fold;

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      history <= '0;
    end else if (history_load) begin
      history <= checkpoint_history;
    end else if (history_insert) begin
      history <= inserted;
    end else if (history_repair) begin
      history <= repaired;
    end
  end

  // Ring write, at pointer + 1 for an insertion and at the pointer for a repair
  assign pointer_select = RING_SIZE'(1) << history.pointer;

  always_comb begin
    write_select = '0;
    if (history_insert) begin
      write_select = {pointer_select[RING_SIZE-2:0], pointer_select[RING_SIZE-1]};
    end else if (history_repair) begin
      write_select = pointer_select;
    end
  end

  // A repair writes the tagged taken flag. The newest bit is always the
  // overridden block's fast flag, so this inverts it without reading it back.
  assign write_value = history_insert ? insert_bit : tage_taken;

  // A restore of the reset history clears the ring too, so that the folds stay the folds of the ring
  always_ff @(posedge clk) begin
    if (logic_reset || reset_load) begin
      ring <= '0;
    end else begin
      ring <= (ring & ~write_select) | (write_select & {RING_SIZE{write_value}});
    end
  end

  // Checkpoint write buffer
  assign buffer_tail = buffer_slot(buffer_head, buffer_count);

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : buffer
    logic entry_clock;
    logic [FETCH_TAG_WIDTH-1:0] entry_tag;
    history_t entry_data;

    bpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (cycle1_valid && buffer_tail == BUFFER_INDEX_WIDTH'(slot)),
      .scan_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_tag <= cycle1_tag;
      entry_data <= history;
    end

    assign buffer_tag[slot] = entry_tag;
    assign buffer_data[slot] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_slot(buffer_head, COUNT_WIDTH'(buffer_write));
      buffer_count <= buffer_count + COUNT_WIDTH'(cycle1_valid) - COUNT_WIDTH'(buffer_write);
    end
  end

  // One-hot copy of the head for the write port
  // The binary head fanned out to every bit of the write data through a long buffer chain, which left
  // the checkpoint macro's data pins short of setup.
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      head_select <= BUFFER_DEPTH'(1);
    end else if (buffer_write) begin
      head_select <= {head_select[BUFFER_DEPTH-2:0], head_select[BUFFER_DEPTH-1]};
    end
  end

  always_comb begin
    head_tag = '0;
    head_data = '0;
    for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
      head_tag |= buffer_tag[slot] & {FETCH_TAG_WIDTH{head_select[slot]}};
      head_data |= buffer_data[slot] & {HISTORY_WIDTH{head_select[slot]}};
    end
  end

  // Tags enqueued since reset
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      written <= '0;
    end else if (cycle1_valid) begin
      written[cycle1_tag] <= 1'b1;
    end
  end

  // Arbitrate the checkpoint port
  // An update whose tag no lookup has written since reset is dropped with the reset history and needs no
  // data from the macro, so its read leaves the port to a buffered write. Had it taken the port, the
  // buffer would stay an entry fuller, as no cycle without a lookup in cycle 1 follows to drain it.
  assign update_read_grant = update_read_request && !redirect_read;
  assign port_read = redirect_read || (update_read_request && written[update_read_tag]);
  assign buffer_write = !port_read && buffer_count != '0;
  assign read_tag = redirect_read ? redirect_tag : update_read_tag;

  assign memory_enable = port_read || buffer_write;
  assign memory_address = port_read ? read_tag : head_tag;
  assign memory_write_data = {{(CHECKPOINT_ROW_WIDTH - HISTORY_WIDTH){1'b0}}, head_data};

  bpu_sram_64x256 u_checkpoint (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (buffer_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data)
  );

  // Find the newest buffered entry of the read tag
  always_comb begin
    logic [BUFFER_INDEX_WIDTH-1:0] slot;
    match_found = 1'b0;
    match_slot = buffer_head;
    for (int position = 0; position < BUFFER_DEPTH; position++) begin
      slot = buffer_slot(buffer_head, COUNT_WIDTH'(position));
      if (COUNT_WIDTH'(position) < buffer_count && buffer_tag[slot] == read_tag) begin
        match_found = 1'b1;
        match_slot = slot;
      end
    end
  end

  // Note the read source for the next cycle
  always_ff @(posedge clk) begin
    read_found <= match_found;
    read_slot <= match_slot;
    read_known <= written[read_tag];
  end

  // Pick the read data. A buffered entry is read a cycle after its match,
  // which is safe because a slot is refilled no earlier than the end of the
  // cycle in which it leaves the buffer.
  assign macro_history = memory_read_data[HISTORY_WIDTH-1:0];
  assign checkpoint_known = read_known;
  assign checkpoint_fast_fold = checkpoint_history.fast_fold;
  assign checkpoint_table_fold = checkpoint_history.table_fold;

  always_comb begin
    if (read_found) begin
      checkpoint_history = buffer_data[read_slot];
    end else if (read_known) begin
      checkpoint_history = macro_history;
    end else begin
      checkpoint_history = '0;
    end
  end

endmodule
