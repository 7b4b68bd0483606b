// Reset synchronizer with a test-mode bypass and an optional delayed reset.
module reset_sync #(
  parameter int DELAY = 0                      // cycles from the request to the registers' reset
) (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic ports_open,                     // low from the request to the end of the reset
  output logic notice,                         // register, high while ports_open is low and one cycle on
  output logic rst_sync_n
);

  localparam int LENGTH = DELAY > 0 ? DELAY : 1;

  logic              stage1;
  logic              stage2;
  logic              test_mode_n;
  logic [LENGTH:0]   shifted;
  logic [LENGTH-1:0] history;                  // stage2 over the last DELAY cycles, newest in bit 0
  logic              quiet;                    // every bit of history high
  logic              delayed_n;

  // assertion and release both pass the two stages, since the kit's scan
  // flop has no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_raw_n;
    stage2 <= stage1;
  end

  // DELAY
  // The request closes the ports at once. The registers' reset follows DELAY
  // cycles later and lasts exactly as long as the request, which gives the
  // other domain time to see the notice first. quiet is registered so that
  // the ports' path from stage2 keeps one gate.
  assign shifted = {history, stage2};

  if (DELAY > 0) begin : g_delay
    always_ff @(posedge clk) begin
      history <= shifted[LENGTH-1:0];
      quiet   <= &shifted[LENGTH-1:0];
      notice  <= ~(stage2 & quiet);
    end

    assign delayed_n = history[LENGTH-1];

    AO32x1_ASAP7_75t_R u_open_bypass (
      .A1 (test_mode_n),
      .A2 (stage2),
      .A3 (quiet),
      .B1 (test_mode),
      .B2 (rst_raw_n),
      .Y  (ports_open)
    );
  end else begin : g_no_delay
    assign history    = '1;
    assign quiet      = 1'b1;
    assign notice     = 1'b0;
    assign delayed_n  = stage2;
    assign ports_open = rst_sync_n;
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
    .B2 (delayed_n),
    .Y  (rst_sync_n)
  );

endmodule
