// Reset synchronizer with a test-mode bypass to the raw reset.
module reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // assertion and release both pass the two stages, since the kit's scan
  // flop has no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_raw_n;
    stage2 <= stage1;
  end

  // BYPASS
  // Kit cells, so that synthesis cannot fold the bypass into the reset's
  // loads. Holding test_mode at 0 then cuts the raw reset off everything
  // but stage1 in the timer and the crossing checks.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_raw_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_sync_n)
  );

endmodule
