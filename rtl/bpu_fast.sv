// Fast table and fast answer

module bpu_fast
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic logic_reset,
  input  logic scan_en,

  // Macro port
  input  logic memory_enable,
  input  logic memory_write,
  input  logic memory_clear,
  input  logic [INDEX_WIDTH-1:0] memory_address,

  // Lookup in cycle 2
  input  logic cycle2_valid,
  input  logic cycle2_half,
  input  logic [FETCH_TAG_WIDTH-1:0] cycle2_tag,
  input  logic squash_young,

  // Training
  input  logic train_capture,
  input  logic train_form,
  input  logic train_half,
  input  logic [SLOTS-1:0] train_branch,
  input  logic [SLOTS-1:0] train_taken,

  // Fast answer
  output logic fast_valid,
  output logic [FETCH_TAG_WIDTH-1:0] fast_tag,
  output logic [SLOTS-1:0] fast_dir,
  output logic fast_taken,
  output logic [SLOT_WIDTH-1:0] fast_slot
);

  logic [COUNTER_ROW_WIDTH-1:0] read_row;
  logic [COUNTER_ROW_WIDTH-1:0] train_row;
  logic [COUNTER_ROW_WIDTH-1:0] write_data;
  logic [SLOTS-1:0] direction;
  logic answer_valid;
  logic answer_clock;
  logic train_clock;

  // Table macro
  assign write_data = memory_clear ? COUNTER_CLEAR_ROW : train_row;

  bpu_sram_256x64 u_table (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_data),
    .read_data    (read_row)
  );

  // Select the half
  assign direction = row_direction(read_row, cycle2_half);
  assign answer_valid = cycle2_valid && !squash_young;

  // Answer flags
  always_ff @(posedge clk) begin
    if (logic_reset) begin
      fast_valid <= 1'b0;
      fast_taken <= 1'b0;
    end else begin
      fast_valid <= answer_valid;
      fast_taken <= answer_valid && |direction;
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
    fast_tag <= cycle2_tag;
    fast_dir <= direction;
    fast_slot <= first_slot(direction);
  end

  // Capture the row, then replace it with the trained row
  bpu_clock_gate u_train_gate (
    .clk         (clk),
    .enable      (train_capture || train_form),
    .scan_enable (scan_en),
    .gated_clock (train_clock)
  );

  always_ff @(posedge train_clock) begin
    if (train_capture) begin
      train_row <= read_row;
    end else begin
      train_row <= train_counter_row(train_row, train_half, train_branch, train_taken);
    end
  end

endmodule
