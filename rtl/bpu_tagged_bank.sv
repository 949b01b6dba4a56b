// Tagged table bank

module bpu_tagged_bank
  import bpu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  // Macro port
  input  logic memory_enable,
  input  logic memory_write,
  input  logic memory_clear,
  input  logic [INDEX_WIDTH-1:0] memory_address,

  // Lookup
  input  logic cycle1_valid,
  input  logic [TAG_WIDTH-1:0] cycle1_tag,
  input  logic cycle2_valid,
  output logic result_hit,
  output logic result_way,
  output logic [SLOTS-1:0] result_direction,
  output logic [1:0] result_useful,

  // Training
  input  logic train_read,
  input  logic train_capture,
  input  logic train_form,
  input  logic [TAG_WIDTH-1:0] train_tag,
  input  logic [SLOTS-1:0] train_branch,
  input  logic [SLOTS-1:0] train_taken,
  input  logic train_provider,
  input  logic train_allocate,
  input  logic train_decay,
  input  logic useful_up,
  input  logic useful_down,
  output logic train_hit,
  output logic [SLOTS-1:0] train_direction,
  output logic train_free
);

  tagged_row_t read_row;
  tagged_row_t train_row;
  tagged_row_t new_row;
  logic [TAGGED_ROW_WIDTH-1:0] write_data;
  logic compare_clock;
  logic result_clock;
  logic train_clock;
  logic [TAG_WIDTH-1:0] compare_tag;
  logic [1:0] way_hit;
  logic [3*SLOTS-1:0] allocated_counters;
  logic hit_way;
  logic train_way;
  logic free_way;

  // Table macro
  assign write_data = memory_clear ? '0 : train_row;

  bpu_sram_256x128 u_table (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_data),
    .read_data    (read_row)
  );

  // Compare tag of the next read, from a lookup or from training
  bpu_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (cycle1_valid || train_read),
    .scan_enable (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_tag <= train_read ? train_tag : cycle1_tag;
  end

  // Compare both ways, way 0 first
  assign way_hit[0] = read_row[0].valid && read_row[0].tag == compare_tag;
  assign way_hit[1] = read_row[1].valid && read_row[1].tag == compare_tag;
  assign hit_way = !way_hit[0];

  // Lookup result
  bpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (cycle2_valid),
    .scan_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_hit <= |way_hit;
    result_way <= hit_way;
    result_direction <= way_direction(hit_way ? read_row[1].counter : read_row[0].counter);
    result_useful <= hit_way ? read_row[1].useful : read_row[0].useful;
  end

  // Capture the row, then replace it with the new row
  bpu_clock_gate u_train_gate (
    .clk         (clk),
    .enable      (train_capture || train_form),
    .scan_enable (scan_en),
    .gated_clock (train_clock)
  );

  always_ff @(posedge train_clock) begin
    if (train_capture) begin
      train_row <= read_row;
      train_hit <= |way_hit;
      train_way <= hit_way;
    end else begin
      train_row <= new_row;
    end
  end

  // Report to the allocator
  assign train_direction = way_direction(train_way ? train_row[1].counter : train_row[0].counter);
  assign train_free = train_row[0].useful == 2'd0 || train_row[1].useful == 2'd0;
  assign free_way = train_row[0].useful != 2'd0;

  // Counters of a new entry
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocated_counters[3*s +: 3] = (train_branch[s] && train_taken[s]) ? 3'd4 : 3'd3;
    end
  end

  // Form the new row, one way at a time
  for (genvar w = 0; w < 2; w++) begin : way
    tagged_way_t old_way;
    tagged_way_t new_way;
    logic [3*SLOTS-1:0] old_counters;
    logic [3*SLOTS-1:0] trained_counters;

    assign old_way = train_row[w];
    assign old_counters = old_way.counter;

    always_comb begin
      trained_counters = old_counters;
      for (int s = 0; s < SLOTS; s++) begin
        if (train_branch[s]) begin
          trained_counters[3*s +: 3] = step_counter3(old_counters[3*s +: 3], train_taken[s]);
        end
      end
    end

    always_comb begin
      new_way = old_way;
      if (train_provider) begin
        if (train_way == 1'(w)) begin
          new_way.counter = trained_counters;
          if (useful_up && old_way.useful != 2'd3) begin
            new_way.useful = old_way.useful + 2'd1;
          end
          if (useful_down && old_way.useful != 2'd0) begin
            new_way.useful = old_way.useful - 2'd1;
          end
        end
      end else if (train_allocate) begin
        if (free_way == 1'(w)) begin
          new_way.reserved = 1'b0;
          new_way.valid = 1'b1;
          new_way.useful = 2'd0;
          new_way.counter = allocated_counters;
          new_way.tag = train_tag;
        end
      end else if (train_decay && old_way.useful != 2'd0) begin
        new_way.useful = old_way.useful - 2'd1;
      end
    end

    assign new_row[w] = new_way;
  end

endmodule
