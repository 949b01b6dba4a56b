// Base table

module bpu_base
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Macro port
  input  logic memory_enable,
  input  logic memory_write,
  input  logic memory_clear,
  input  logic [INDEX_WIDTH-1:0] memory_address,

  // Lookup in cycle 2
  input  logic cycle2_valid,
  input  logic cycle2_half,
  output logic [SLOTS-1:0] result_direction,

  // Training
  input  logic train_capture,
  input  logic train_form,
  input  logic train_half,
  input  logic [SLOTS-1:0] train_branch,
  input  logic [SLOTS-1:0] train_taken,
  output logic [SLOTS-1:0] train_direction
);

  logic [COUNTER_ROW_WIDTH-1:0] read_row;
  logic [COUNTER_ROW_WIDTH-1:0] train_row;
  logic [COUNTER_ROW_WIDTH-1:0] write_data;
  logic result_clock;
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

  // Register the directions of the selected half
  bpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (cycle2_valid),
    .scan_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_direction <= row_direction(read_row, cycle2_half);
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

  assign train_direction = row_direction(train_row, train_half);

endmodule
