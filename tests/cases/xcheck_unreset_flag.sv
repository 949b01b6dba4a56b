// Stand-in top with an unreset answer flag

module mannheim_bpu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [41:0] req_addr,
  input  logic [5:0]  req_tag,
  input  logic        req_flush,
  input  logic [5:0]  req_flush_tag,
  output logic        req_ready,
  output logic        fast_valid,
  output logic [5:0]  fast_tag,
  output logic [15:0] fast_dir,
  output logic        fast_taken,
  output logic [3:0]  fast_slot,
  output logic        tage_valid,
  output logic [5:0]  tage_tag,
  output logic [15:0] tage_dir,
  output logic        tage_redirect,
  output logic [23:0] tage_meta,
  input  logic        upd_valid,
  input  logic [1:0]  upd_op,
  input  logic [41:0] upd_addr,
  input  logic [15:0] upd_br_mask,
  input  logic [15:0] upd_taken_mask,
  input  logic        upd_mispred,
  input  logic [3:0]  upd_mispred_slot,
  input  logic [23:0] upd_meta,
  output logic        upd_ready,
  input  logic        redir_valid,
  input  logic [5:0]  redir_tag,
  input  logic        redir_taken,
  output logic        redir_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [2:0] reset_stages;
  logic       ready;
  logic [3:0] lookup_valid;
  logic [5:0] lookup_tag [1:4];

  always_ff @(posedge clk) begin
    reset_stages <= {reset_stages[1:0], rst_n};
    ready <= reset_stages[1];
  end

  always_ff @(posedge clk) begin
    if (!reset_stages[2])
      lookup_valid <= '0;
    else
      lookup_valid <= {lookup_valid[2:0], req_valid && req_ready};
    lookup_tag[1] <= req_tag;
    for (int k = 2; k <= 4; k++)
      lookup_tag[k] <= lookup_tag[k-1];
  end

  // The fast flag loads only with a new answer, so it stays unknown until the first one
  always_ff @(posedge clk) begin
    if (lookup_valid[1])
      fast_valid <= 1'b1;
    else if (fast_valid)
      fast_valid <= 1'b0;
  end

  assign req_ready = ready;
  assign upd_ready = ready;
  assign redir_ready = ready;
  assign fast_tag = lookup_tag[3];
  assign fast_dir = '0;
  assign fast_taken = 1'b0;
  assign fast_slot = '0;
  assign tage_valid = lookup_valid[3];
  assign tage_tag = lookup_tag[4];
  assign tage_dir = '0;
  assign tage_redirect = 1'b0;
  assign tage_meta = {18'd0, lookup_tag[4]};
  assign scan_out = '0;

endmodule
