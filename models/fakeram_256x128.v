// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer row;

  // A write replaces the row, and read data is valid only after a read
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end
    // Spoil every row on an unknown write, as the kit's model does
    if (ce_in !== 1'b0 && (^we_in === 1'bx || ^ce_in === 1'bx || (we_in !== 1'b0 && ^addr_in === 1'bx))) begin
      for (row = 0; row < WORD_DEPTH; row = row + 1) begin
        mem[row] <= {BITS{1'bx}};
      end
    end
  end

endmodule
