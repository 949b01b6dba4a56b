// Provider select and tagged answer

module bpu_provider
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic logic_reset,
  input  logic scan_en,

  // Table results in cycle 3
  input  logic [NUM_TAGGED-1:0] result_hit,
  input  logic [NUM_TAGGED-1:0] result_way,
  input  logic [NUM_TAGGED-1:0][SLOTS-1:0] result_direction,
  input  logic [NUM_TAGGED-1:0][1:0] result_useful,
  input  logic [SLOTS-1:0] base_direction,

  // Fast answer at the ports
  input  logic fast_valid,
  input  logic [FETCH_TAG_WIDTH-1:0] fast_tag,
  input  logic fast_taken,
  input  logic [SLOT_WIDTH-1:0] fast_slot,

  input  logic squash_old,
  input  logic override_enable,
  input  logic base_override_disable,

  // Tagged answer
  output logic tage_valid,
  output logic [FETCH_TAG_WIDTH-1:0] tage_tag,
  output logic [SLOTS-1:0] tage_dir,
  output logic tage_redirect,
  output meta_t tage_meta,
  output logic tage_taken
);

  logic [SLOTS-1:0] direction;
  logic taken;
  logic [SLOT_WIDTH-1:0] slot;
  logic redirect;
  logic override_allowed;
  logic answer_valid;
  logic answer_clock;
  meta_t meta;

  // Provider and alternate, the highest hits
  always_comb begin
    direction = base_direction;
    meta = '0;
    for (int i = 0; i < NUM_TAGGED; i++) begin
      if (result_hit[i]) begin
        direction = result_direction[i];
        meta.alternate = meta.provider;
        meta.alternate_way = meta.provider_way;
        meta.provider = TABLE_NUMBER_WIDTH'(i + 1);
        meta.provider_way = result_way[i];
        meta.provider_useful = result_useful[i];
        meta.hit_count = meta.hit_count + TABLE_NUMBER_WIDTH'(1);
      end
    end
    meta.fast_slot = fast_slot;
    meta.fast_taken = fast_taken;
    meta.tag = fast_tag;
  end

  // Compare with the fast answer
  assign taken = |direction;
  assign slot = first_slot(direction);
  // Drop the override of a base-table answer when disabled
  // The hit term is ready early, so the compare path keeps its depth.
  assign override_allowed = override_enable && !(base_override_disable && result_hit == '0);
  assign redirect = override_allowed && (taken != fast_taken || (taken && slot != fast_slot));
  assign answer_valid = fast_valid && !squash_old;

  // Answer flags
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      tage_valid <= 1'b0;
      tage_redirect <= 1'b0;
    end else begin
      tage_valid <= answer_valid;
      tage_redirect <= answer_valid && redirect;
    end
  end

  // Answer data, held while no answer is given
  bpu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_valid),
    .scan_enable (scan_en),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    tage_tag <= fast_tag;
    tage_dir <= direction;
    tage_meta <= meta;
    tage_taken <= taken;
  end

endmodule
