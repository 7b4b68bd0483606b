`timescale 1ns/1ps

module x_reset_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real REG_PERIOD  = 5.0;
  localparam int  RESET_CORE_CYCLES = 4;     // the shortest the interface allows
  localparam int  RESET_REG_CYCLES = 6;      // at least four of the slower clock
  localparam int  AFTER_CORE_CYCLES = 200;

  // CLOCKS
  // clk_reg starts off the core edges, as it does against a real core clock.
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(1.1);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // DESIGN
  // The resets start unknown like everything else, and every other input
  // stays at 0, as in functional use.
  logic         rst_core_n = 1'bx;
  logic         rst_reg_n  = 1'bx;
  logic [15:0]  scan_out;
  logic         llr_ready;
  logic         desc_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         res_valid;
  logic [159:0] res_data;

  rathlin_pdec dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_first  (1'b0),
    .llr_last   (1'b0),
    .llr_tag    (8'h00),
    .llr_data   (128'h0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (64'h0),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_wr     (1'b0),
    .reg_addr   (16'h0000),
    .reg_wdata  (32'h0),
    .reg_rdata  (reg_rdata),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data)
  );

  // RESET SEQUENCE
  // The core reset is the shortest allowed, so the core's delayed reset
  // starts from a delay line that still holds unknown bits.
  bit released = 1'b0;

  initial begin
    #(2.0 * REG_PERIOD);
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    #(RESET_REG_CYCLES * REG_PERIOD);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    released = 1'b1;
  end

  // CHECKS
  // A domain's ports close at its second rising edge after the raw reset
  // falls. Outputs are read just after every rising edge from there on.
  int core_edges = 0;
  int reg_edges  = 0;
  int core_checks = 0;
  int reg_checks  = 0;
  int unknown = 0;
  int core_after = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 || released)
      core_edges++;
    if (released)
      core_after++;
    if (core_edges >= 2) begin
      #0.05;
      core_checks++;
      if ($isunknown({llr_ready, desc_ready, res_valid})) begin
        if (unknown < 5)
          $display("x_reset: %0.2f ns: llr_ready %b desc_ready %b res_valid %b", $realtime, llr_ready, desc_ready, res_valid);
        unknown++;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b0 || released)
      reg_edges++;
    if (reg_edges >= 2) begin
      #0.05;
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        if (unknown < 5)
          $display("x_reset: %0.2f ns: reg_ack %b", $realtime, reg_ack);
        unknown++;
      end
    end
  end

  initial begin
    wait (released);
    wait (core_after >= AFTER_CORE_CYCLES);
    #(0.1);
    $display("x_reset: %0d core and %0d register samples, %0d unknown", core_checks, reg_checks, unknown);
    if (unknown == 0 && core_checks > AFTER_CORE_CYCLES && reg_checks > RESET_REG_CYCLES) begin
      $display("x_reset: PASS");
    end else begin
      $display("x_reset: FAIL");
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
