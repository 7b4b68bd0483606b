// Four-state monitor on every clock gate: no unknown enable after the first core reset cycle.
module x_reset_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  // ARMING
  // The core's synchronized reset is read at the top. One rising edge with it
  // asserted has to pass before an enable must be known.
  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  int checks = 0;
  int unknown = 0;

  always @(posedge x_reset_tb.clk_core) begin
    if (reset_seen)
      armed <= 1'b1;
    if (x_reset_tb.dut.core_rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // The latch takes the enable while the clock is low, so it is read at the
  // rising edge that it lets through.
  always @(posedge clk) begin
    if (armed) begin
      checks++;
      if ($isunknown({enable, test_enable})) begin
        if (unknown < 3)
          $display("x_reset_gates: %m: enable %b test_enable %b at %0.2f ns", enable, test_enable, $realtime);
        unknown++;
      end
    end
  end

  final begin
    $display("x_reset_gates: gate %m, %0d checks, %0d unknown", checks, unknown);
  end

endmodule

bind clock_gate x_reset_gate_monitor u_x_reset_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
