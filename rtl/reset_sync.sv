// Reset synchronizer with a test-mode bypass to the raw reset.
module reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // assertion and release both pass the two stages, since the kit's scan
  // flop has no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_raw_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_raw_n : stage2;

endmodule
