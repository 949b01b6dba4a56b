// Table index and tag hashes

module bpu_hash
  import bpu_pkg::*;
(
  input  logic [HASH_MSB:1] address,
  input  logic [INDEX_WIDTH-1:0] fast_fold,
  input  table_fold_t [NUM_TAGGED-1:0] table_fold,
  output logic [INDEX_WIDTH-1:0] fast_index,
  output logic [NUM_TAGGED-1:0][INDEX_WIDTH-1:0] table_index,
  output logic [NUM_TAGGED-1:0][TAG_WIDTH-1:0] table_tag
);

  logic [INDEX_WIDTH-1:0] address_index;
  logic [TAG_WIDTH-1:0] address_tag;

  // Fast table
  assign fast_index = address[8:1] ^ fast_fold;

  // Address parts shared by every tagged table
  assign address_index = address[8:1] ^ address[16:9];
  assign address_tag = address[20:9] ^ address[32:21];

  // Tagged tables
  for (genvar i = 0; i < NUM_TAGGED; i++) begin : table_hash
    assign table_index[i] = address_index ^ table_fold[i].index_fold;
    assign table_tag[i] = address_tag ^ table_fold[i].tag_fold1 ^ {table_fold[i].tag_fold2, 1'b0};
  end

endmodule
