// Mannheim-BPU top level

module mannheim_bpu
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Fetch request
  input  logic req_valid,
  // Only address bits 32:0 enter a hash, and only the tag field of the
  // returned metadata is used. Scan inputs wait for chain stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDRESS_WIDTH-1:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FETCH_TAG_WIDTH-1:0] req_tag,
  input  logic req_flush,
  input  logic [FETCH_TAG_WIDTH-1:0] req_flush_tag,
  output logic req_ready,

  // Fast answer
  output logic fast_valid,
  output logic [FETCH_TAG_WIDTH-1:0] fast_tag,
  output logic [SLOTS-1:0] fast_dir,
  output logic fast_taken,
  output logic [SLOT_WIDTH-1:0] fast_slot,

  // Tagged answer
  output logic tage_valid,
  output logic [FETCH_TAG_WIDTH-1:0] tage_tag,
  output logic [SLOTS-1:0] tage_dir,
  output logic tage_redirect,
  output logic [META_WIDTH-1:0] tage_meta,

  // Updates and packets
  input  logic upd_valid,
  input  logic [OP_WIDTH-1:0] upd_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDRESS_WIDTH-1:0] upd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOTS-1:0] upd_br_mask,
  input  logic [SLOTS-1:0] upd_taken_mask,
  input  logic upd_mispred,
  input  logic [SLOT_WIDTH-1:0] upd_mispred_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [META_WIDTH-1:0] upd_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic upd_ready,

  // Back-end redirect
  input  logic redir_valid,
  input  logic [FETCH_TAG_WIDTH-1:0] redir_tag,
  input  logic redir_taken,
  output logic redir_ready,

  // Test
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic ready_reset;
  logic logic_reset;

  logic request_accept;
  logic redirect_accept;
  logic squash_young;
  logic squash_old;
  logic override_enable;
  logic base_override_disable;

  logic cycle1_valid;
  logic [FETCH_TAG_WIDTH-1:0] cycle1_tag;
  logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] cycle1_table_tag;
  logic cycle2_valid;
  logic cycle2_half;
  logic [FETCH_TAG_WIDTH-1:0] cycle2_tag;

  logic [INDEX_WIDTH-1:0] fast_fold;
  table_fold_t [NUM_TAGGED-1:0] table_fold;
  logic [INDEX_WIDTH-1:0] checkpoint_fast_fold;
  table_fold_t [NUM_TAGGED-1:0] checkpoint_table_fold;
  logic checkpoint_known;
  logic [COUNT_WIDTH-1:0] buffer_count;
  logic update_read_request;
  logic [FETCH_TAG_WIDTH-1:0] update_read_tag;
  logic update_read_grant;

  logic memory_enable;
  logic maintain_enable;
  logic maintain_write;
  logic maintain_clear;
  logic [INDEX_WIDTH-1:0] maintain_fast_index;
  logic [INDEX_WIDTH-1:0] maintain_base_index;
  logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] maintain_table_index;
  logic [INDEX_WIDTH-1:0] fast_address;
  logic [INDEX_WIDTH-1:0] base_address;
  logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] table_address;

  logic train_read;
  logic train_capture;
  logic train_form;
  logic train_half;
  logic [SLOTS-1:0] train_branch;
  logic [SLOTS-1:0] train_taken;
  logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] train_tag;
  logic [NUM_TAGGED-1:0] train_provider;
  logic [NUM_TAGGED-1:0] train_allocate;
  logic [NUM_TAGGED-1:0] train_decay;
  logic useful_up;
  logic useful_down;
  logic [NUM_TAGGED-1:0] table_hit;
  logic [NUM_TAGGED-1:0][SLOTS-1:0] table_direction;
  logic [NUM_TAGGED-1:0] table_free;
  logic [SLOTS-1:0] base_train_direction;

  logic [NUM_TAGGED-1:0] result_hit;
  logic [NUM_TAGGED-1:0] result_way;
  logic [NUM_TAGGED-1:0][SLOTS-1:0] result_direction;
  logic [NUM_TAGGED-1:0][1:0] result_useful;
  logic [SLOTS-1:0] base_result_direction;

  meta_t meta;
  logic tage_taken;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Reset pipeline
  bpu_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .ready_reset (ready_reset),
    .logic_reset (logic_reset)
  );

  // Request registers and table addresses
  bpu_lookup u_lookup (
    .clk                  (clk),
    .logic_reset          (logic_reset),
    .scan_en              (scan_en),
    .request_accept       (request_accept),
    .req_addr             (req_addr[HASH_MSB:0]),
    .req_tag              (req_tag),
    .squash_young         (squash_young),
    .fast_fold            (fast_fold),
    .table_fold           (table_fold),
    .maintain_enable      (maintain_enable),
    .maintain_fast_index  (maintain_fast_index),
    .maintain_base_index  (maintain_base_index),
    .maintain_table_index (maintain_table_index),
    .cycle1_valid         (cycle1_valid),
    .cycle1_tag           (cycle1_tag),
    .cycle1_table_tag     (cycle1_table_tag),
    .cycle2_valid         (cycle2_valid),
    .cycle2_half          (cycle2_half),
    .cycle2_tag           (cycle2_tag),
    .memory_enable        (memory_enable),
    .fast_address         (fast_address),
    .base_address         (base_address),
    .table_address        (table_address)
  );

  // Fast table
  bpu_fast u_fast (
    .clk            (clk),
    .logic_reset    (logic_reset),
    .scan_en        (scan_en),
    .memory_enable  (memory_enable),
    .memory_write   (maintain_write),
    .memory_clear   (maintain_clear),
    .memory_address (fast_address),
    .cycle2_valid   (cycle2_valid),
    .cycle2_half    (cycle2_half),
    .cycle2_tag     (cycle2_tag),
    .squash_young   (squash_young),
    .train_capture  (train_capture),
    .train_form     (train_form),
    .train_half     (train_half),
    .train_branch   (train_branch),
    .train_taken    (train_taken),
    .fast_valid     (fast_valid),
    .fast_tag       (fast_tag),
    .fast_dir       (fast_dir),
    .fast_taken     (fast_taken),
    .fast_slot      (fast_slot)
  );

  // Base table
  bpu_base u_base (
    .clk              (clk),
    .scan_en          (scan_en),
    .memory_enable    (memory_enable),
    .memory_write     (maintain_write),
    .memory_clear     (maintain_clear),
    .memory_address   (base_address),
    .cycle2_valid     (cycle2_valid),
    .cycle2_half      (cycle2_half),
    .result_direction (base_result_direction),
    .train_capture    (train_capture),
    .train_form       (train_form),
    .train_half       (train_half),
    .train_branch     (train_branch),
    .train_taken      (train_taken),
    .train_direction  (base_train_direction)
  );

  // Tagged tables
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : bank
    bpu_tagged_bank u_bank (
      .clk              (clk),
      .scan_en          (scan_en),
      .memory_enable    (memory_enable),
      .memory_write     (maintain_write),
      .memory_clear     (maintain_clear),
      .memory_address   (table_address[i]),
      .cycle1_valid     (cycle1_valid),
      .cycle1_tag       (cycle1_table_tag[i]),
      .cycle2_valid     (cycle2_valid),
      .result_hit       (result_hit[i]),
      .result_way       (result_way[i]),
      .result_direction (result_direction[i]),
      .result_useful    (result_useful[i]),
      .train_read       (train_read),
      .train_capture    (train_capture),
      .train_form       (train_form),
      .train_tag        (train_tag[i]),
      .train_branch     (train_branch),
      .train_taken      (train_taken),
      .train_provider   (train_provider[i]),
      .train_allocate   (train_allocate[i]),
      .train_decay      (train_decay[i]),
      .useful_up        (useful_up),
      .useful_down      (useful_down),
      .train_hit        (table_hit[i]),
      .train_direction  (table_direction[i]),
      .train_free       (table_free[i])
    );
  end

  // Provider select and tagged answer
  bpu_provider u_provider (
    .clk              (clk),
    .logic_reset      (logic_reset),
    .scan_en          (scan_en),
    .result_hit       (result_hit),
    .result_way       (result_way),
    .result_direction (result_direction),
    .result_useful    (result_useful),
    .base_direction   (base_result_direction),
    .fast_valid       (fast_valid),
    .fast_tag         (fast_tag),
    .fast_taken       (fast_taken),
    .fast_slot        (fast_slot),
    .squash_old       (squash_old),
    .override_enable  (override_enable),
    .base_override_disable (base_override_disable),
    .tage_valid       (tage_valid),
    .tage_tag         (tage_tag),
    .tage_dir         (tage_dir),
    .tage_redirect    (tage_redirect),
    .tage_meta        (meta),
    .tage_taken       (tage_taken)
  );

  assign tage_meta = meta;

  // Global history and checkpoints
  bpu_history u_history (
    .clk                 (clk),
    .logic_reset         (logic_reset),
    .scan_en             (scan_en),
    .fast_valid          (fast_valid),
    .fast_tag            (fast_tag),
    .fast_taken          (fast_taken),
    .tage_valid          (tage_valid),
    .tage_tag            (tage_tag),
    .tage_redirect       (tage_redirect),
    .tage_taken          (tage_taken),
    .tage_fast_taken     (meta.fast_taken),
    .req_flush           (req_flush),
    .req_flush_tag       (req_flush_tag),
    .squash_young        (squash_young),
    .squash_old          (squash_old),
    .redirect_accept     (redirect_accept),
    .redir_tag           (redir_tag),
    .redir_taken         (redir_taken),
    .cycle1_valid        (cycle1_valid),
    .cycle1_tag          (cycle1_tag),
    .fast_fold           (fast_fold),
    .table_fold          (table_fold),
    .buffer_count        (buffer_count),
    .update_read_request (update_read_request),
    .update_read_tag     (update_read_tag),
    .update_read_grant   (update_read_grant),
    .checkpoint_fast_fold  (checkpoint_fast_fold),
    .checkpoint_table_fold (checkpoint_table_fold),
    .checkpoint_known    (checkpoint_known)
  );

  // Update engine
  bpu_update u_update (
    .clk                   (clk),
    .ready_reset           (ready_reset),
    .logic_reset           (logic_reset),
    .scan_en               (scan_en),
    .upd_valid             (upd_valid),
    .upd_op                (upd_op),
    .upd_addr              (upd_addr[HASH_MSB:0]),
    .upd_br_mask           (upd_br_mask),
    .upd_taken_mask        (upd_taken_mask),
    .upd_mispred           (upd_mispred),
    .upd_mispred_slot      (upd_mispred_slot),
    .upd_meta_tag          (upd_meta[FETCH_TAG_WIDTH-1:0]),
    .upd_ready             (upd_ready),
    .redir_valid           (redir_valid),
    .redir_ready           (redir_ready),
    .redirect_accept       (redirect_accept),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .request_accept        (request_accept),
    .cycle1_valid          (cycle1_valid),
    .buffer_count          (buffer_count),
    .update_read_request   (update_read_request),
    .update_read_tag       (update_read_tag),
    .update_read_grant     (update_read_grant),
    .checkpoint_fast_fold  (checkpoint_fast_fold),
    .checkpoint_table_fold (checkpoint_table_fold),
    .checkpoint_known      (checkpoint_known),
    .override_enable       (override_enable),
    .base_override_disable (base_override_disable),
    .maintain_enable       (maintain_enable),
    .maintain_write        (maintain_write),
    .maintain_clear        (maintain_clear),
    .maintain_fast_index   (maintain_fast_index),
    .maintain_base_index   (maintain_base_index),
    .maintain_table_index  (maintain_table_index),
    .train_read            (train_read),
    .train_capture         (train_capture),
    .train_form            (train_form),
    .train_half            (train_half),
    .train_branch          (train_branch),
    .train_taken           (train_taken),
    .train_tag             (train_tag),
    .table_hit             (table_hit),
    .table_direction       (table_direction),
    .table_free            (table_free),
    .base_direction        (base_train_direction),
    .train_provider        (train_provider),
    .train_allocate        (train_allocate),
    .train_decay           (train_decay),
    .useful_up             (useful_up),
    .useful_down           (useful_down)
  );

endmodule
