// Reset pipeline

module bpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic ready_reset,
  output logic logic_reset
);

  logic port_n;
  logic first_n;
  logic second_n;

  // Register the port, then two stages
  always_ff @(posedge clk) begin
    port_n <= rst_n;
    first_n <= port_n;
    second_n <= first_n;
  end

  // The ready registers clear one cycle ahead of the logic behind them. The
  // tester drives reset straight through in test mode.
  assign ready_reset = test_mode ? !rst_n : !first_n;
  assign logic_reset = test_mode ? !rst_n : !second_n;

endmodule
