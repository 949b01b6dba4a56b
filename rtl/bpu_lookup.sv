// Lookup request and table addresses

module bpu_lookup
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic logic_reset,
  input  logic scan_en,

  // Fetch request
  input  logic request_accept,
  input  logic [HASH_MSB:0] req_addr,
  input  logic [FETCH_TAG_WIDTH-1:0] req_tag,
  input  logic squash_young,

  // Current folds
  input  logic [INDEX_WIDTH-1:0] fast_fold,
  input  table_fold_t [NUM_TAGGED-1:0] table_fold,

  // Table maintenance
  input  logic maintain_enable,
  input  logic [INDEX_WIDTH-1:0] maintain_fast_index,
  input  logic [INDEX_WIDTH-1:0] maintain_base_index,
  input  logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] maintain_table_index,

  // Cycle 1
  output logic cycle1_valid,
  output logic [FETCH_TAG_WIDTH-1:0] cycle1_tag,
  output logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] cycle1_table_tag,

  // Cycle 2
  output logic cycle2_valid,
  output logic cycle2_half,
  output logic [FETCH_TAG_WIDTH-1:0] cycle2_tag,

  // Macro ports
  output logic memory_enable,
  output logic [INDEX_WIDTH-1:0] fast_address,
  output logic [INDEX_WIDTH-1:0] base_address,
  output logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] table_address
);

  logic request_clock;
  logic cycle2_clock;
  logic [HASH_MSB:0] cycle1_address;
  logic [INDEX_WIDTH-1:0] fast_index;
  logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] table_index;

  // Request registers
  bpu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_accept),
    .scan_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    cycle1_address <= req_addr;
    cycle1_tag <= req_tag;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cycle1_valid <= 1'b0;
    end else begin
      cycle1_valid <= request_accept && !squash_young;
    end
  end

  // Hash with the current folds
  bpu_hash u_hash (
    .address     (cycle1_address[HASH_MSB:1]),
    .fast_fold   (fast_fold),
    .table_fold  (table_fold),
    .fast_index  (fast_index),
    .table_index (table_index),
    .table_tag   (cycle1_table_tag)
  );

  // Macro addresses, maintenance first
  assign memory_enable = maintain_enable || cycle1_valid;
  assign fast_address = maintain_enable ? maintain_fast_index : fast_index;
  assign base_address = maintain_enable ? maintain_base_index : cycle1_address[8:1];

  for (genvar i = 0; i < NUM_TAGGED; i++) begin : tagged_address
    assign table_address[i] = maintain_enable ? maintain_table_index[i] : table_index[i];
  end

  // Cycle 2 registers
  bpu_clock_gate u_cycle2_gate (
    .clk         (clk),
    .enable      (cycle1_valid),
    .scan_enable (scan_en),
    .gated_clock (cycle2_clock)
  );

  always_ff @(posedge cycle2_clock) begin
    cycle2_half <= cycle1_address[0];
    cycle2_tag <= cycle1_tag;
  end

  always_ff @(posedge clk) begin
    if (logic_reset) begin
      cycle2_valid <= 1'b0;
    end else begin
      cycle2_valid <= cycle1_valid && !squash_young;
    end
  end

endmodule
