// Mannheim-BPU reference model

module bpu_model #(
  parameter int NUM_TAGGED = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [41:0] req_addr,
  input  logic [5:0]  req_tag,
  input  logic        req_flush,
  input  logic [5:0]  req_flush_tag,
  output logic        req_ready,
  output logic        fast_valid,
  output logic [5:0]  fast_tag,
  output logic [15:0] fast_dir,
  output logic        fast_taken,
  output logic [3:0]  fast_slot,
  output logic        tage_valid,
  output logic [5:0]  tage_tag,
  output logic [15:0] tage_dir,
  output logic        tage_redirect,
  output logic [23:0] tage_meta,
  input  logic        upd_valid,
  input  logic [1:0]  upd_op,
  input  logic [41:0] upd_addr,
  input  logic [15:0] upd_br_mask,
  input  logic [15:0] upd_taken_mask,
  input  logic        upd_mispred,
  input  logic [3:0]  upd_mispred_slot,
  input  logic [23:0] upd_meta,
  output logic        upd_ready,
  input  logic        redir_valid,
  input  logic [5:0]  redir_tag,
  input  logic        redir_taken,
  output logic        redir_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [7:0]  scan_out,
  output logic        fast_known,
  output logic        tage_known
);

  localparam int MAX_TAGGED = 7;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [1:0] OP_TRAIN = 2'd0;
  localparam logic [1:0] OP_CONFIG = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  localparam logic [63:0] PAIR_CLEAR = 64'h5555_5555_5555_5555;

  // History used by a lookup, table i at [i-1]
  typedef struct packed {
    logic [8:0]                  ptr;
    logic [7:0]                  fast;
    logic [MAX_TAGGED-1:0][7:0]  index;
    logic [MAX_TAGGED-1:0][11:0] tag1;
    logic [MAX_TAGGED-1:0][10:0] tag2;
  } history_t;

  typedef struct packed {
    logic [7:0]                  fast_index;
    logic [7:0]                  base_index;
    logic [MAX_TAGGED-1:0][7:0]  index;
    logic [MAX_TAGGED-1:0][11:0] tag;
  } hashes_t;

  typedef struct packed {
    logic [15:0] fast_dir;
    logic        fast_taken;
    logic [3:0]  fast_slot;
    logic [15:0] tage_dir;
    logic        tage_taken;
    logic [3:0]  tage_slot;
    logic        disagree;
    logic [23:0] meta;
  } answer_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [41:0] addr;
    logic [15:0] br_mask;
    logic [15:0] taken_mask;
    logic        mispred;
    logic [3:0]  mispred_slot;
    logic [5:0]  tag;
    longint      read_cycle;
    longint      ready_cycle;
    logic        dropped;
    history_t    history;
  } entry_t;

  typedef struct packed {
    longint                       read_cycle;
    longint                       write_cycle;
    entry_t                       entry;
    hashes_t                      hashes;
    logic [63:0]                  fast_row;
    logic [63:0]                  base_row;
    logic [MAX_TAGGED-1:0][127:0] tagged_row;
  } job_t;

  // Checkpoint with the cycle it was taken and whether its folds were those of the ring
  typedef struct packed {
    logic [5:0] tag;
    history_t   history;
    longint     taken;
    logic       on_ring;
  } buffered_t;

  // Prediction tables
  logic [63:0]  fast_table [256];
  logic [63:0]  base_table [256];
  logic [127:0] tagged_table [MAX_TAGGED][256];

  // History and checkpoints
  logic [511:0] ring;
  longint       ring_written [512];
  logic         folds_on_ring;
  history_t     history;
  buffered_t    checkpoint_macro [64];
  logic [63:0]  checkpoint_written;
  buffered_t    checkpoint_buffer [5];
  int           buffer_count;
  int           buffer_head;         // slot of the oldest entry, drains since reset modulo 5
  logic [63:0]  checkpoint_shadowed;

  // Update engine
  entry_t       queue [5];
  int           queue_count;
  job_t         jobs [2];
  int           job_count;
  longint       last_decision;
  longint       sweep_first;
  longint       sweep_last;
  logic [2:0]   config_reg;

  // Redirect restore
  longint       redirect_cycle;
  logic [5:0]   redirect_tag;
  logic         redirect_taken;
  history_t     restore_history;
  logic         restore_reset;
  longint       restore_taken;
  logic         restore_on_ring;

  // Lookup pipeline, cycles 1 to 3
  logic         stage_valid [1:3];
  logic [5:0]   stage_tag [1:3];
  logic [41:0]  lookup_addr;
  answer_t      stage_answer [1:3];
  logic         shown_fast_taken;
  logic         shown_tage_taken;
  logic [3:1]   would_override;

  // Reset pipeline
  logic         reset_port_n;
  logic         reset_first_n;
  logic         reset_second_n;

  // Counts read by the testbench
  longint       cycle;
  int           model_faults;
  int           count_overrides;
  int           count_repairs;
  int           count_squashed;
  int           count_flush_fast;
  int           count_flush_tage;
  int           count_restores;
  int           count_restore_buffer;
  int           count_restore_macro;
  int           count_restore_reset;
  int           count_update_buffer;
  int           count_update_macro;
  int           count_dropped;
  int           count_trained;
  int           count_allocations;
  int           count_alloc_failures;
  int           count_alloc_disabled;
  int           count_clears;
  int           count_configs;
  int           count_disabled_overrides;
  int           count_base_held;
  int           count_buffer_full;
  int           count_displaced_reads;
  int           count_duplicate_tags;
  int           count_restore_both;
  int           count_restore_drained;
  int           count_update_both;
  int           count_update_drained;
  int           count_fold_checks;
  int           count_restore_off_ring;

  // Buffered reads by position from the head and head slot, and the last of each kind
  int           count_restore_depth [5][5];
  int           count_update_depth [5][5];
  int           last_restore_position;
  int           last_restore_head;
  longint       last_restore_cycle;
  int           last_update_position;
  int           last_update_head;
  longint       last_update_cycle;

  initial begin
    cycle = 0;
    model_faults = 0;
    count_overrides = 0;
    count_repairs = 0;
    count_squashed = 0;
    count_flush_fast = 0;
    count_flush_tage = 0;
    count_restores = 0;
    count_restore_buffer = 0;
    count_restore_macro = 0;
    count_restore_reset = 0;
    count_update_buffer = 0;
    count_update_macro = 0;
    count_dropped = 0;
    count_trained = 0;
    count_allocations = 0;
    count_alloc_failures = 0;
    count_alloc_disabled = 0;
    count_clears = 0;
    count_configs = 0;
    count_disabled_overrides = 0;
    count_base_held = 0;
    count_buffer_full = 0;
    count_displaced_reads = 0;
    count_duplicate_tags = 0;
    count_restore_both = 0;
    count_restore_drained = 0;
    count_update_both = 0;
    count_update_drained = 0;
    count_fold_checks = 0;
    count_restore_off_ring = 0;
    for (int position = 0; position < 5; position++)
      for (int slot = 0; slot < 5; slot++) begin
        count_restore_depth[position][slot] = 0;
        count_update_depth[position][slot] = 0;
      end
    last_restore_position = -1;
    last_restore_head = -1;
    last_restore_cycle = -1;
    last_update_position = -1;
    last_update_head = -1;
    last_update_cycle = -1;
    reset_port_n = 1'b0;
    reset_first_n = 1'b0;
    reset_second_n = 1'b0;
    req_ready = 1'b0;
    upd_ready = 1'b0;
    redir_ready = 1'b0;
    reset_state(0);
  end

  assign scan_out = 8'h00;

  // History lengths
  function automatic int history_length(int table_number);
    int lengths5 [5] = '{8, 19, 45, 108, 256};
    int lengths6 [6] = '{8, 16, 32, 64, 128, 256};
    int lengths7 [7] = '{8, 14, 25, 45, 81, 144, 256};
    case (NUM_TAGGED)
      5: return lengths5[table_number - 1];
      6: return lengths6[table_number - 1];
      default: return lengths7[table_number - 1];
    endcase
  endfunction

  // Insert one bit into a fold of the given width and history length
  function automatic int unsigned fold_step(int unsigned fold, int width, int length,
                                            logic inserted, logic oldest);
    int unsigned mask;
    int unsigned rotated;
    mask = (32'd1 << width) - 1;
    rotated = ((fold << 1) | (fold >> (width - 1))) & mask;
    rotated = rotated ^ 32'(inserted);
    rotated = rotated ^ ((32'(oldest) << (length % width)) & mask);
    return rotated & mask;
  endfunction

  function automatic logic oldest_bit(int length);
    logic [8:0] position;
    position = history.ptr - 9'(length - 1);
    return ring[position];
  endfunction

  task automatic insert_bit(logic inserted);
    history_t next;
    int length;
    next = history;
    next.fast = 8'(fold_step(history.fast, 8, 8, inserted, oldest_bit(8)));
    for (int i = 1; i <= NUM_TAGGED; i++) begin
      length = history_length(i);
      next.index[i-1] = 8'(fold_step(history.index[i-1], 8, length, inserted, oldest_bit(length)));
      next.tag1[i-1] = 12'(fold_step(history.tag1[i-1], 12, length, inserted, oldest_bit(length)));
      next.tag2[i-1] = 11'(fold_step(history.tag2[i-1], 11, length, inserted, oldest_bit(length)));
    end
    next.ptr = history.ptr + 9'd1;
    ring[next.ptr] = inserted;
    ring_written[next.ptr] = cycle;
    history = next;
  endtask

  task automatic repair_newest();
    ring[history.ptr] = ~ring[history.ptr];
    ring_written[history.ptr] = cycle;
    history.fast[0] = ~history.fast[0];
    for (int i = 1; i <= NUM_TAGGED; i++) begin
      history.index[i-1][0] = ~history.index[i-1][0];
      history.tag1[i-1][0] = ~history.tag1[i-1][0];
      history.tag2[i-1][0] = ~history.tag2[i-1][0];
    end
  endtask

  // Fold of the ring's newest bits by definition, H[k] entering at bit k mod width
  function automatic int unsigned ring_fold(int width, int length);
    int unsigned fold;
    logic [8:0] position;
    fold = 0;
    for (int k = 0; k < length; k++) begin
      position = history.ptr - 9'(k);
      if (ring[position])
        fold = fold ^ (32'd1 << (k % width));
    end
    return fold;
  endfunction

  // Ring bits of a checkpoint still as they were when it was taken
  function automatic logic ring_kept(logic [8:0] ptr, longint taken);
    logic [8:0] position;
    for (int k = 0; k < history_length(NUM_TAGGED); k++) begin
      position = ptr - 9'(k);
      if (ring_written[position] >= taken)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic clear_ring();
    ring = '0;
    for (int position = 0; position < 512; position++)
      ring_written[position] = cycle;
  endtask

  // Compare every fold with the ring
  task automatic check_folds(string event_name);
    int length;
    count_fold_checks++;
    if (32'(history.fast) != ring_fold(8, 8))
      fault($sformatf("fast fold 'h%0h differs from the ring's 'h%0h after %s", history.fast,
                      ring_fold(8, 8), event_name));
    for (int i = 1; i <= NUM_TAGGED; i++) begin
      length = history_length(i);
      if (32'(history.index[i-1]) != ring_fold(8, length))
        fault($sformatf("index fold of table %0d 'h%0h differs from the ring's 'h%0h after %s", i,
                        history.index[i-1], ring_fold(8, length), event_name));
      if (32'(history.tag1[i-1]) != ring_fold(12, length))
        fault($sformatf("first tag fold of table %0d 'h%0h differs from the ring's 'h%0h after %s", i,
                        history.tag1[i-1], ring_fold(12, length), event_name));
      if (32'(history.tag2[i-1]) != ring_fold(11, length))
        fault($sformatf("second tag fold of table %0d 'h%0h differs from the ring's 'h%0h after %s", i,
                        history.tag2[i-1], ring_fold(11, length), event_name));
    end
  endtask

  // Index and tag hashes
  function automatic hashes_t hash(logic [41:0] addr, history_t used);
    hashes_t result;
    result = '0;
    result.fast_index = addr[8:1] ^ used.fast;
    result.base_index = addr[8:1];
    for (int i = 1; i <= NUM_TAGGED; i++) begin
      result.index[i-1] = addr[8:1] ^ addr[16:9] ^ used.index[i-1];
      result.tag[i-1] = addr[20:9] ^ addr[32:21] ^ used.tag1[i-1] ^ {used.tag2[i-1], 1'b0};
    end
    return result;
  endfunction

  // Row fields
  function automatic logic [15:0] pair_directions(logic [63:0] row, logic half);
    logic [15:0] directions;
    for (int s = 0; s < 16; s++)
      directions[s] = row[32 * half + 2 * s + 1];
    return directions;
  endfunction

  function automatic logic [15:0] way_directions(logic [127:0] row, logic way);
    logic [15:0] directions;
    for (int s = 0; s < 16; s++)
      directions[s] = row[64 * way + 12 + 3 * s + 2];
    return directions;
  endfunction

  function automatic logic way_hit(logic [127:0] row, logic way, logic [11:0] tag);
    return row[64 * way + 62] && row[64 * way +: 12] == tag;
  endfunction

  function automatic logic [1:0] way_useful(logic [127:0] row, logic way);
    return row[64 * way + 60 +: 2];
  endfunction

  function automatic logic [3:0] first_slot(logic [15:0] directions);
    for (int s = 0; s < 16; s++)
      if (directions[s])
        return 4'(s);
    return 4'd0;
  endfunction

  // Provider and alternate of a set of rows
  function automatic void find_provider(input logic [MAX_TAGGED-1:0][127:0] rows,
                                       input hashes_t hashes,
                                       output int provider, output logic provider_way,
                                       output int alternate, output logic alternate_way,
                                       output int hits);
    logic hit;
    logic way;
    provider = 0;
    provider_way = 1'b0;
    alternate = 0;
    alternate_way = 1'b0;
    hits = 0;
    for (int i = 1; i <= NUM_TAGGED; i++) begin
      hit = way_hit(rows[i-1], 1'b0, hashes.tag[i-1]) || way_hit(rows[i-1], 1'b1, hashes.tag[i-1]);
      way = !way_hit(rows[i-1], 1'b0, hashes.tag[i-1]);
      if (hit) begin
        alternate = provider;
        alternate_way = provider_way;
        provider = i;
        provider_way = way;
        hits++;
      end
    end
  endfunction

  // Lookup of one block with the current tables and history
  function automatic answer_t lookup(logic [41:0] addr);
    answer_t answer;
    hashes_t hashes;
    logic [MAX_TAGGED-1:0][127:0] rows;
    int provider;
    logic provider_way;
    int alternate;
    logic alternate_way;
    int hits;
    hashes = hash(addr, history);
    rows = '0;
    for (int i = 1; i <= NUM_TAGGED; i++)
      rows[i-1] = tagged_table[i-1][hashes.index[i-1]];
    find_provider(rows, hashes, provider, provider_way, alternate, alternate_way, hits);

    answer.fast_dir = pair_directions(fast_table[hashes.fast_index], addr[0]);
    answer.fast_taken = |answer.fast_dir;
    answer.fast_slot = first_slot(answer.fast_dir);
    if (provider == 0)
      answer.tage_dir = pair_directions(base_table[hashes.base_index], addr[0]);
    else
      answer.tage_dir = way_directions(rows[provider-1], provider_way);
    answer.tage_taken = |answer.tage_dir;
    answer.tage_slot = first_slot(answer.tage_dir);
    answer.disagree = answer.tage_taken != answer.fast_taken ||
                      (answer.tage_taken && answer.tage_slot != answer.fast_slot);

    answer.meta = '0;
    answer.meta[8:6] = 3'(provider);
    answer.meta[9] = provider == 0 ? 1'b0 : provider_way;
    answer.meta[12:10] = 3'(alternate);
    answer.meta[13] = alternate == 0 ? 1'b0 : alternate_way;
    answer.meta[15:14] = provider == 0 ? 2'd0 : way_useful(rows[provider-1], provider_way);
    answer.meta[16] = answer.fast_taken;
    answer.meta[20:17] = answer.fast_slot;
    answer.meta[23:21] = 3'(hits);
    return answer;
  endfunction

  // Override decision under the configuration register
  function automatic logic overrides(answer_t answer);
    return config_reg[0] && answer.disagree && !(config_reg[2] && answer.meta[8:6] == 3'd0);
  endfunction

  // Buffered checkpoints of a tag
  function automatic int buffered_entries(logic [5:0] tag);
    int found;
    found = 0;
    for (int i = 0; i < buffer_count; i++)
      if (checkpoint_buffer[i].tag == tag)
        found++;
    return found;
  endfunction

  // Position of the newest buffered checkpoint of a tag from the head, or -1
  function automatic int newest_position(logic [5:0] tag);
    for (int i = buffer_count - 1; i >= 0; i--)
      if (checkpoint_buffer[i].tag == tag)
        return i;
    return -1;
  endfunction

  // Checkpoint read, buffer first. The reset history is on the ring, which its restore clears.
  function automatic buffered_t checkpoint_read(logic [5:0] tag, output int source);
    buffered_t reset_history;
    for (int i = buffer_count - 1; i >= 0; i--)
      if (checkpoint_buffer[i].tag == tag) begin
        source = 0;
        return checkpoint_buffer[i];
      end
    if (checkpoint_written[tag]) begin
      source = 1;
      return checkpoint_macro[tag];
    end
    source = 2;
    reset_history = '0;
    reset_history.on_ring = 1'b1;
    return reset_history;
  endfunction

  // Clear in progress or pending, pending being the cycle between the decision and row 0
  function automatic logic clear_busy(longint when);
    return when >= sweep_first - 1 && when <= sweep_last;
  endfunction

  function automatic logic macro_busy(longint when);
    if (when >= sweep_first && when <= sweep_last)
      return 1'b1;
    for (int j = 0; j < job_count; j++)
      if (jobs[j].read_cycle == when || jobs[j].write_cycle == when)
        return 1'b1;
    return 1'b0;
  endfunction

  // Counter steps
  function automatic logic [63:0] train_pair(logic [63:0] row, logic half,
                                             logic [15:0] mask, logic [15:0] taken);
    logic [1:0] counter;
    for (int s = 0; s < 16; s++)
      if (mask[s]) begin
        counter = row[32 * half + 2 * s +: 2];
        if (taken[s] && counter != 2'd3)
          counter = counter + 2'd1;
        else if (!taken[s] && counter != 2'd0)
          counter = counter - 2'd1;
        row[32 * half + 2 * s +: 2] = counter;
      end
    return row;
  endfunction

  function automatic logic [127:0] set_useful(logic [127:0] row, logic way, logic [1:0] useful);
    row[64 * way + 60 +: 2] = useful;
    return row;
  endfunction

  // Read-modify-write of one training update, rows read now
  task automatic train_read(inout job_t job);
    logic [15:0] mask;
    logic [15:0] taken;
    logic half;
    logic [15:0] base_dir;
    logic [15:0] provider_dir;
    logic [15:0] alternate_dir;
    logic [15:0] differ;
    logic [15:0] agree;
    logic [15:0] disagree;
    logic [MAX_TAGGED-1:0][127:0] rows;
    int provider;
    logic provider_way;
    int alternate;
    logic alternate_way;
    int hits;
    logic [2:0] counter;
    logic [1:0] useful;
    int target;
    logic target_way;
    logic [63:0] entry;

    mask = job.entry.br_mask;
    if (job.entry.mispred)
      mask = mask & 16'((32'd2 << job.entry.mispred_slot) - 1);
    taken = job.entry.taken_mask;
    half = job.entry.addr[0];

    job.fast_row = fast_table[job.hashes.fast_index];
    job.base_row = base_table[job.hashes.base_index];
    rows = '0;
    for (int i = 1; i <= NUM_TAGGED; i++)
      rows[i-1] = tagged_table[i-1][job.hashes.index[i-1]];

    // Find provider and alternate
    find_provider(rows, job.hashes, provider, provider_way, alternate, alternate_way, hits);
    base_dir = pair_directions(job.base_row, half);
    provider_dir = provider == 0 ? base_dir : way_directions(rows[provider-1], provider_way);
    alternate_dir = alternate == 0 ? base_dir : way_directions(rows[alternate-1], alternate_way);

    // Train fast and base counters
    job.fast_row = train_pair(job.fast_row, half, mask, taken);
    job.base_row = train_pair(job.base_row, half, mask, taken);

    // Train provider counters and useful counter
    if (provider != 0) begin
      for (int s = 0; s < 16; s++)
        if (mask[s]) begin
          counter = rows[provider-1][64 * provider_way + 12 + 3 * s +: 3];
          if (taken[s] && counter != 3'd7)
            counter = counter + 3'd1;
          else if (!taken[s] && counter != 3'd0)
            counter = counter - 3'd1;
          rows[provider-1][64 * provider_way + 12 + 3 * s +: 3] = counter;
        end
      differ = mask & (provider_dir ^ alternate_dir);
      agree = differ & ~(provider_dir ^ taken);
      disagree = differ & (provider_dir ^ taken);
      useful = way_useful(rows[provider-1], provider_way);
      if (agree != 0 && disagree == 0 && useful != 2'd3)
        useful = useful + 2'd1;
      else if (disagree != 0 && agree == 0 && useful != 2'd0)
        useful = useful - 2'd1;
      rows[provider-1] = set_useful(rows[provider-1], provider_way, useful);
    end

    // Allocate above the provider
    if (job.entry.mispred && !config_reg[1] && provider < NUM_TAGGED)
      count_alloc_disabled++;
    if (job.entry.mispred && config_reg[1] && provider < NUM_TAGGED) begin
      target = 0;
      target_way = 1'b0;
      for (int i = NUM_TAGGED; i > provider; i--) begin
        if (way_useful(rows[i-1], 1'b0) == 2'd0) begin
          target = i;
          target_way = 1'b0;
        end else if (way_useful(rows[i-1], 1'b1) == 2'd0) begin
          target = i;
          target_way = 1'b1;
        end
      end
      if (target != 0) begin
        entry = '0;
        entry[11:0] = job.hashes.tag[target-1];
        for (int s = 0; s < 16; s++)
          entry[12 + 3 * s +: 3] = (mask[s] && taken[s]) ? 3'd4 : 3'd3;
        entry[62] = 1'b1;
        rows[target-1][64 * target_way +: 64] = entry;
        count_allocations++;
      end else begin
        for (int i = provider + 1; i <= NUM_TAGGED; i++)
          for (int w = 0; w < 2; w++) begin
            useful = way_useful(rows[i-1], w[0]);
            if (useful != 2'd0)
              rows[i-1] = set_useful(rows[i-1], w[0], useful - 2'd1);
          end
        count_alloc_failures++;
      end
    end

    job.tagged_row = rows;
    count_trained++;
  endtask

  task automatic train_write(job_t job);
    fast_table[job.hashes.fast_index] = job.fast_row;
    base_table[job.hashes.base_index] = job.base_row;
    for (int i = 1; i <= NUM_TAGGED; i++)
      tagged_table[i-1][job.hashes.index[i-1]] = job.tagged_row[i-1];
  endtask

  task automatic clear_row(int row);
    fast_table[row] = PAIR_CLEAR;
    base_table[row] = PAIR_CLEAR;
    for (int i = 0; i < MAX_TAGGED; i++)
      tagged_table[i][row] = '0;
  endtask

  // Values after the second reset stage. The tables are cleared at once because no lookup can
  // read them before the sweep ends.
  task automatic reset_state(longint now);
    for (int row = 0; row < 256; row++)
      clear_row(row);
    ring = '0;
    for (int position = 0; position < 512; position++)
      ring_written[position] = now;
    folds_on_ring = 1'b1;
    history = '0;
    checkpoint_written = '0;
    checkpoint_shadowed = '0;
    buffer_count = 0;
    buffer_head = 0;
    queue_count = 0;
    job_count = 0;
    last_decision = -NEVER;
    sweep_first = now + 1;
    sweep_last = now + 256;
    config_reg = 3'b011;
    redirect_cycle = -NEVER;
    redirect_tag = '0;
    redirect_taken = 1'b0;
    restore_history = '0;
    restore_reset = 1'b0;
    restore_taken = 0;
    restore_on_ring = 1'b1;
    for (int k = 1; k <= 3; k++) begin
      stage_valid[k] = 1'b0;
      stage_tag[k] = '0;
      stage_answer[k] = '0;
    end
    shown_fast_taken = 1'b0;
    shown_tage_taken = 1'b0;
    fast_valid = 1'b0;
    fast_taken = 1'b0;
    tage_valid = 1'b0;
    tage_redirect = 1'b0;
    fast_known = 1'b0;
    tage_known = 1'b0;
  endtask

  task automatic fault(string text);
    model_faults++;
    $display("MODEL FAULT cycle %0d: %s", cycle, text);
  endtask

  // One clock edge
  task automatic step();
    logic reset_first;
    logic reset_second;
    logic request_taken;
    logic update_taken;
    logic redirect_taken_now;
    logic override;
    logic flush_fast;
    logic flush_tage;
    logic squash_young;
    logic squash_third;
    logic port_busy;
    logic config_now;
    logic [2:0] config_value;
    logic write_buffer;
    logic next_req_ready;
    logic next_upd_ready;
    logic next_redir_ready;
    logic show_fast;
    logic show_tage;
    logic history_event;
    int source;
    int lookups_in_flight;
    int kept;
    buffered_t restored;
    string history_change;
    entry_t head;
    entry_t arriving;
    job_t job;
    answer_t answer;

    reset_first = test_mode ? !rst_n : !reset_first_n;
    reset_second = test_mode ? !rst_n : !reset_second_n;

    request_taken = req_valid && req_ready;
    update_taken = upd_valid && upd_ready;
    redirect_taken_now = redir_valid && redir_ready;

    if (reset_second) begin
      if (!test_mode && (request_taken || update_taken || redirect_taken_now))
        fault("transfer accepted while the logic is in reset");
      next_req_ready = !reset_first && !macro_busy(cycle + 2) && buffer_count <= 4;
      next_upd_ready = !reset_first && !clear_busy(cycle + 1);
      next_redir_ready = !reset_first && !clear_busy(cycle + 1);
      reset_state(cycle);
    end else begin

      // Squash events at the ports
      override = tage_valid && tage_redirect;
      flush_fast = req_flush && fast_valid && fast_tag == req_flush_tag;
      flush_tage = req_flush && !flush_fast && tage_valid && tage_tag == req_flush_tag;
      squash_young = override || flush_fast || flush_tage || redirect_taken_now;
      squash_third = override || flush_tage || redirect_taken_now;
      if (override)
        count_overrides++;
      if (flush_fast)
        count_flush_fast++;
      if (flush_tage)
        count_flush_tage++;
      for (int k = 1; k <= 2; k++)
        if (stage_valid[k] && squash_young)
          count_squashed++;
      if (stage_valid[3] && squash_third)
        count_squashed++;

      // Share the checkpoint port, redirect read first, then update read, then buffer write.
      // An update read of a tag not enqueued since reset drops the update and leaves the port
      // to the buffer write.
      port_busy = 1'b0;
      if (redirect_cycle == cycle - 1) begin
        if (buffered_entries(redirect_tag) > 1)
          count_restore_both++;
        else if (buffered_entries(redirect_tag) == 1 && checkpoint_shadowed[redirect_tag])
          count_restore_drained++;
        last_restore_position = newest_position(redirect_tag);
        last_restore_head = buffer_head;
        last_restore_cycle = cycle;
        if (last_restore_position >= 0)
          count_restore_depth[last_restore_position][buffer_head]++;
        restored = checkpoint_read(redirect_tag, source);
        restore_history = restored.history;
        restore_taken = restored.taken;
        restore_on_ring = restored.on_ring;
        restore_reset = source == 2;
        port_busy = 1'b1;
        count_restores++;
        if (source == 0)
          count_restore_buffer++;
        else if (source == 1)
          count_restore_macro++;
        else
          count_restore_reset++;
      end
      for (int i = 0; i < queue_count; i++)
        if (queue[i].op == OP_TRAIN && queue[i].read_cycle == cycle) begin
          if (!checkpoint_written[queue[i].tag]) begin
            queue[i].dropped = 1'b1;
            count_dropped++;
          end else begin
            if (port_busy)
              fault("checkpoint port taken twice");
            port_busy = 1'b1;
            if (buffered_entries(queue[i].tag) > 1)
              count_update_both++;
            else if (buffered_entries(queue[i].tag) == 1 && checkpoint_shadowed[queue[i].tag])
              count_update_drained++;
            last_update_position = newest_position(queue[i].tag);
            last_update_head = buffer_head;
            last_update_cycle = cycle;
            if (last_update_position >= 0)
              count_update_depth[last_update_position][buffer_head]++;
            queue[i].history = checkpoint_read(queue[i].tag, source).history;
            if (source == 0)
              count_update_buffer++;
            else
              count_update_macro++;
          end
          queue[i].ready_cycle = cycle + 2;
        end
      write_buffer = !port_busy && buffer_count > 0;

      // Decide on the queue head. Config, none and dropped entries count as decisions for the
      // five-cycle spacing too.
      config_now = 1'b0;
      config_value = config_reg;
      if (queue_count > 0 && cycle >= queue[0].ready_cycle && !clear_busy(cycle) &&
          cycle >= last_decision + 5) begin
        head = queue[0];
        for (int i = 0; i < queue_count - 1; i++)
          queue[i] = queue[i + 1];
        queue_count--;
        last_decision = cycle;
        if (head.op == OP_TRAIN && !head.dropped) begin
          job = '0;
          job.read_cycle = cycle + 2;
          job.write_cycle = cycle + 6;
          job.entry = head;
          job.hashes = hash(head.addr, head.history);
          jobs[job_count] = job;
          job_count++;
        end else if (head.op == OP_CONFIG) begin
          config_now = 1'b1;
          config_value = head.addr[2:0];
          count_configs++;
        end else if (head.op == OP_CLEAR) begin
          sweep_first = cycle + 2;
          sweep_last = cycle + 257;
          count_clears++;
        end
      end

      // Flag a lookup in a macro cycle of the engine, which the ready rule excludes
      if (stage_valid[1] && macro_busy(cycle))
        fault("lookup in a macro cycle of the update engine");

      // Macro cycles of the engine
      for (int j = 0; j < job_count; j++)
        if (jobs[j].read_cycle == cycle)
          train_read(jobs[j]);
      for (int j = 0; j < job_count; j++)
        if (jobs[j].write_cycle == cycle)
          train_write(jobs[j]);
      kept = 0;
      for (int j = 0; j < job_count; j++)
        if (jobs[j].write_cycle != cycle) begin
          jobs[kept] = jobs[j];
          kept++;
        end
      job_count = kept;
      if (cycle >= sweep_first && cycle <= sweep_last)
        clear_row(int'(cycle - sweep_first));

      // Ready registers
      lookups_in_flight = buffer_count + (stage_valid[1] ? 1 : 0) + (request_taken ? 1 : 0);
      next_req_ready = !reset_first && !macro_busy(cycle + 2) && !redirect_taken_now &&
                       redirect_cycle != cycle - 1 && lookups_in_flight <= 4;
      next_upd_ready = !reset_first && !clear_busy(cycle + 1) &&
                       queue_count + (update_taken ? 1 : 0) <= 3 &&
                       !(update_taken && redirect_taken_now);
      next_redir_ready = !reset_first && !clear_busy(cycle + 1) && !redirect_taken_now &&
                         redirect_cycle != cycle - 1;

      // Queue entry of an accepted packet
      if (update_taken) begin
        arriving = '0;
        arriving.op = upd_op;
        arriving.addr = upd_addr;
        arriving.br_mask = upd_br_mask;
        arriving.taken_mask = upd_taken_mask;
        arriving.mispred = upd_mispred;
        arriving.mispred_slot = upd_mispred_slot;
        arriving.tag = upd_meta[5:0];
        if (upd_op == OP_TRAIN) begin
          arriving.read_cycle = redirect_taken_now ? cycle + 2 : cycle + 1;
          arriving.ready_cycle = NEVER;
          if (redirect_taken_now)
            count_displaced_reads++;
        end else begin
          arriving.read_cycle = NEVER;
          arriving.ready_cycle = cycle + 1;
        end
        if (queue_count >= 4)
          fault("update queue overflow");
        else begin
          queue[queue_count] = arriving;
          queue_count++;
        end
      end

      // Checkpoint buffer. A tag is shadowed while its older checkpoint is in the table and a
      // newer one is still buffered.
      if (write_buffer) begin
        checkpoint_shadowed[checkpoint_buffer[0].tag] = buffered_entries(checkpoint_buffer[0].tag) > 1;
        checkpoint_macro[checkpoint_buffer[0].tag] = checkpoint_buffer[0];
        for (int i = 0; i < buffer_count - 1; i++)
          checkpoint_buffer[i] = checkpoint_buffer[i + 1];
        buffer_count--;
        buffer_head = (buffer_head + 1) % 5;
      end
      if (stage_valid[1]) begin
        if (buffered_entries(stage_tag[1]) > 0)
          count_duplicate_tags++;
        if (buffer_count >= 5)
          fault("checkpoint buffer overflow");
        else begin
          checkpoint_buffer[buffer_count].tag = stage_tag[1];
          checkpoint_buffer[buffer_count].history = history;
          checkpoint_buffer[buffer_count].taken = cycle;
          checkpoint_buffer[buffer_count].on_ring = folds_on_ring;
          buffer_count++;
          if (buffer_count == 5)
            count_buffer_full++;
        end
        checkpoint_written[stage_tag[1]] = 1'b1;
      end

      // Tagged answer of the block in cycle 3
      show_tage = stage_valid[3] && !squash_third;
      answer = stage_answer[3];
      history_event = 1'b0;

      // Change the history at the end of the cycle. A redirect accepted in the cycle of an
      // earlier restore's insertion also holds the history, since its own restore replaces it.
      history_change = "";
      if (redirect_taken_now) begin
        history_event = 1'b1;
      end else if (redirect_cycle == cycle - 3) begin
        insert_bit(redirect_taken);
        history_event = 1'b1;
        history_change = "the bit of a restore";
      end else if (redirect_cycle == cycle - 2) begin
        history = restore_history;
        history_event = 1'b1;
        history_change = "a restore";
        if (restore_reset) begin
          clear_ring();
          folds_on_ring = 1'b1;
          history_change = "a restore of the reset history";
        end else if (!(restore_on_ring && ring_kept(restore_history.ptr, restore_taken))) begin
          folds_on_ring = 1'b0;
          count_restore_off_ring++;
        end else
          folds_on_ring = 1'b1;
      end
      if (!redirect_taken_now && history_event && (override || show_tage))
        fault("restore step meets a live block");
      if (!history_event) begin
        if (override && shown_tage_taken != shown_fast_taken) begin
          repair_newest();
          count_repairs++;
          history_change = "a repair";
        end else if (show_tage) begin
          insert_bit(answer.fast_taken);
          history_change = "an insertion";
        end
      end

      // Check the folds against the ring. A redirect naming a freed tag restores the history of
      // an abandoned path whose ring bits have since been overwritten, and the folds then stay
      // off the ring until a restore brings back one that is on it.
      if (history_change != "" && folds_on_ring)
        check_folds(history_change);

      // Tagged answer registers, data held like the fast answer's
      tage_valid = show_tage;
      tage_redirect = show_tage && overrides(answer);
      if (show_tage) begin
        tage_tag = stage_tag[3];
        tage_dir = answer.tage_dir;
        tage_meta = answer.meta;
        tage_meta[5:0] = stage_tag[3];
        shown_fast_taken = answer.fast_taken;
        shown_tage_taken = answer.tage_taken;
        tage_known = 1'b1;
        if (!config_reg[0] && answer.disagree)
          count_disabled_overrides++;
        if (config_reg[0] && config_reg[2] && answer.disagree && answer.meta[8:6] == 3'd0)
          count_base_held++;
      end

      // Configuration register
      if (config_now)
        config_reg = config_value;

      // Load the answer data only for an answer that is shown, so the ports hold the last one
      show_fast = stage_valid[2] && !squash_young;
      fast_valid = show_fast;
      fast_taken = show_fast && stage_answer[2].fast_taken;
      if (show_fast) begin
        fast_tag = stage_tag[2];
        fast_dir = stage_answer[2].fast_dir;
        fast_slot = stage_answer[2].fast_slot;
        fast_known = 1'b1;
      end
      stage_valid[3] = show_fast;
      stage_tag[3] = stage_tag[2];
      stage_answer[3] = stage_answer[2];
      stage_valid[2] = stage_valid[1] && !squash_young;
      stage_tag[2] = stage_tag[1];
      stage_answer[2] = stage_answer[1];
      stage_valid[1] = request_taken && !squash_young;
      stage_tag[1] = req_tag;
      lookup_addr = req_addr;

      // Redirect restore sequence
      if (redirect_taken_now) begin
        redirect_cycle = cycle;
        redirect_tag = redir_tag;
        redirect_taken = redir_taken;
      end
    end

    // Lookup of the block now in cycle 1, with the tables and history of that cycle
    if (stage_valid[1])
      stage_answer[1] = lookup(lookup_addr);
    for (int k = 1; k <= 3; k++)
      would_override[k] = stage_valid[k] && overrides(stage_answer[k]);

    req_ready = next_req_ready;
    upd_ready = next_upd_ready;
    redir_ready = next_redir_ready;

    reset_second_n = reset_first_n;
    reset_first_n = reset_port_n;
    reset_port_n = rst_n;
    cycle++;
  endtask

  always @(posedge clk)
    step();

endmodule
