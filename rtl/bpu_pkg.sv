// Mannheim-BPU package

package bpu_pkg;

  // Tagged table count, 5 to 7
  parameter int NUM_TAGGED = 7;

  // Ports and fields
  localparam int ADDRESS_WIDTH = 42;
  localparam int HASH_MSB = 32;
  localparam int SLOTS = 16;
  localparam int SLOT_WIDTH = 4;
  localparam int FETCH_TAG_WIDTH = 6;
  localparam int FETCH_TAGS = 64;
  localparam int META_WIDTH = 24;
  localparam int TABLE_NUMBER_WIDTH = 3;
  localparam int OP_WIDTH = 2;

  // Tables
  localparam int INDEX_WIDTH = 8;
  localparam int TAG_WIDTH = 12;
  localparam int TAG_FOLD2_WIDTH = 11;
  localparam int COUNTER_ROW_WIDTH = 64;
  localparam int TAGGED_ROW_WIDTH = 128;
  localparam int CHECKPOINT_ROW_WIDTH = 256;
  localparam int CHECKPOINT_ADDRESS_WIDTH = 6;

  // History
  localparam int RING_SIZE = 512;
  localparam int POINTER_WIDTH = 9;
  localparam int FAST_LENGTH = 8;
  localparam int TABLE_FOLD_WIDTH = INDEX_WIDTH + TAG_WIDTH + TAG_FOLD2_WIDTH;
  localparam int HISTORY_WIDTH = POINTER_WIDTH + INDEX_WIDTH + NUM_TAGGED * TABLE_FOLD_WIDTH;

  // Queues
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX_WIDTH = 2;
  // The checkpoint buffer holds one entry more than the lookup bound, since a training update's read can
  // take the checkpoint port while lookups go on
  localparam int BUFFER_DEPTH = 5;
  localparam int BUFFER_INDEX_WIDTH = 3;
  localparam int COUNT_WIDTH = 3;
  localparam int LOOKUP_BOUND = BUFFER_DEPTH - 1;

  // Buffer slot at a distance from a slot, modulo the buffer depth
  function automatic logic [BUFFER_INDEX_WIDTH-1:0] buffer_slot(logic [BUFFER_INDEX_WIDTH-1:0] slot,
                                                                logic [COUNT_WIDTH-1:0] distance);
    logic [BUFFER_INDEX_WIDTH:0] sum;
    sum = (BUFFER_INDEX_WIDTH + 1)'(slot) + (BUFFER_INDEX_WIDTH + 1)'(distance);
    return sum >= (BUFFER_INDEX_WIDTH + 1)'(BUFFER_DEPTH) ? BUFFER_INDEX_WIDTH'(sum - (BUFFER_INDEX_WIDTH + 1)'(BUFFER_DEPTH))
                                                         : BUFFER_INDEX_WIDTH'(sum);
  endfunction

  // History lengths of tables 1 to N for N = 5, 6 and 7
  function automatic int history_length(int table_number);
    int length;
    length = 0;
    case (NUM_TAGGED)
      5: begin
        case (table_number)
          1: length = 8;
          2: length = 19;
          3: length = 45;
          4: length = 108;
          default: length = 256;
        endcase
      end
      6: begin
        case (table_number)
          1: length = 8;
          2: length = 16;
          3: length = 32;
          4: length = 64;
          5: length = 128;
          default: length = 256;
        endcase
      end
      default: begin
        case (table_number)
          1: length = 8;
          2: length = 14;
          3: length = 25;
          4: length = 45;
          5: length = 81;
          6: length = 144;
          default: length = 256;
        endcase
      end
    endcase
    return length;
  endfunction

  // Update operations
  localparam logic [OP_WIDTH-1:0] OP_TRAIN = 2'd0;
  localparam logic [OP_WIDTH-1:0] OP_CONFIG = 2'd1;
  localparam logic [OP_WIDTH-1:0] OP_CLEAR = 2'd2;

  // Fast and base rows, half h and slot s at bits 32h+2s+1 : 32h+2s
  localparam logic [COUNTER_ROW_WIDTH-1:0] COUNTER_CLEAR_ROW = 64'h5555_5555_5555_5555;

  // Tagged rows, way w at bits 64w+63 : 64w
  typedef struct packed {
    logic reserved;
    logic valid;
    logic [1:0] useful;
    logic [3*SLOTS-1:0] counter;
    logic [TAG_WIDTH-1:0] tag;
  } tagged_way_t;

  typedef tagged_way_t [1:0] tagged_row_t;

  // Checkpoint rows, table i at bit 17+31(i-1)
  typedef struct packed {
    logic [TAG_FOLD2_WIDTH-1:0] tag_fold2;
    logic [TAG_WIDTH-1:0] tag_fold1;
    logic [INDEX_WIDTH-1:0] index_fold;
  } table_fold_t;

  typedef struct packed {
    table_fold_t [NUM_TAGGED-1:0] table_fold;
    logic [INDEX_WIDTH-1:0] fast_fold;
    logic [POINTER_WIDTH-1:0] pointer;
  } history_t;

  // Tagged answer metadata
  typedef struct packed {
    logic [TABLE_NUMBER_WIDTH-1:0] hit_count;
    logic [SLOT_WIDTH-1:0] fast_slot;
    logic fast_taken;
    logic [1:0] provider_useful;
    logic alternate_way;
    logic [TABLE_NUMBER_WIDTH-1:0] alternate;
    logic provider_way;
    logic [TABLE_NUMBER_WIDTH-1:0] provider;
    logic [FETCH_TAG_WIDTH-1:0] tag;
  } meta_t;

  // Lowest slot with its direction set, 0 when none is
  function automatic logic [SLOT_WIDTH-1:0] first_slot(logic [SLOTS-1:0] direction);
    logic [SLOT_WIDTH-1:0] slot;
    slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (direction[s]) begin
        slot = SLOT_WIDTH'(s);
      end
    end
    return slot;
  endfunction

  // Saturating counter steps
  function automatic logic [1:0] step_counter2(logic [1:0] value, logic taken);
    logic [1:0] result;
    result = value;
    if (taken && value != 2'd3) begin
      result = value + 2'd1;
    end
    if (!taken && value != 2'd0) begin
      result = value - 2'd1;
    end
    return result;
  endfunction

  function automatic logic [2:0] step_counter3(logic [2:0] value, logic taken);
    logic [2:0] result;
    result = value;
    if (taken && value != 3'd7) begin
      result = value + 3'd1;
    end
    if (!taken && value != 3'd0) begin
      result = value - 3'd1;
    end
    return result;
  endfunction

  // Train one half of a fast or base row
  function automatic logic [COUNTER_ROW_WIDTH-1:0] train_counter_row(logic [COUNTER_ROW_WIDTH-1:0] row,
                                                                     logic half,
                                                                     logic [SLOTS-1:0] branch,
                                                                     logic [SLOTS-1:0] taken);
    logic [2*SLOTS-1:0] counters;
    counters = half ? row[COUNTER_ROW_WIDTH-1:2*SLOTS] : row[2*SLOTS-1:0];
    for (int s = 0; s < SLOTS; s++) begin
      if (branch[s]) begin
        counters[2*s +: 2] = step_counter2(counters[2*s +: 2], taken[s]);
      end
    end
    return half ? {counters, row[2*SLOTS-1:0]} : {row[COUNTER_ROW_WIDTH-1:2*SLOTS], counters};
  endfunction

  // Upper counter bits of one half
  function automatic logic [SLOTS-1:0] row_direction(logic [COUNTER_ROW_WIDTH-1:0] row, logic half);
    logic [2*SLOTS-1:0] counters;
    logic [SLOTS-1:0] direction;
    counters = half ? row[COUNTER_ROW_WIDTH-1:2*SLOTS] : row[2*SLOTS-1:0];
    for (int s = 0; s < SLOTS; s++) begin
      direction[s] = counters[2*s+1];
    end
    return direction;
  endfunction

  // Upper counter bits of a tagged way
  function automatic logic [SLOTS-1:0] way_direction(logic [3*SLOTS-1:0] counters);
    logic [SLOTS-1:0] direction;
    for (int s = 0; s < SLOTS; s++) begin
      direction[s] = counters[3*s+2];
    end
    return direction;
  endfunction

endpackage
