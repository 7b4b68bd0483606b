`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 32;

  // CLOCKS
  // Both shift clocks run at 100 MHz in phase, so chain 15 on clk_reg shifts with the rest.
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  always begin
    #(PERIOD / 2.0);
    clk_core = ~clk_core;
    clk_reg  = ~clk_reg;
  end

  // DESIGN
  logic [15:0]  scan_in  = '0;
  logic [15:0]  scan_out;
  logic         llr_ready;
  logic         desc_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         res_valid;
  logic [159:0] res_data;

  rathlin_pdec dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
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

  // CHAINS
  // One word a chain: bit 16 set when the chain inverts, bits 15:0 its length.
  logic [19:0] chain_words [CHAINS];
  int          length  [CHAINS];
  bit          inverts [CHAINS];
  int          longest = 0;

  // A walking one, placed apart for each chain, then an alternating pattern
  // whose phase differs between neighbouring chains.
  int walk_cycles;

  function automatic bit pattern(int chain, int cycle);
    if (cycle < 0)
      return 1'b0;
    if (cycle < walk_cycles)
      return cycle == 3 + 5 * chain;
    return 1'((cycle + chain) % 2);
  endfunction

  // SHIFT
  int mismatches [CHAINS];
  int checks = 0;

  initial begin
    string chain_file;
    int    cycles;
    int    total;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_flush: no +chains file");
      $display("scan_flush: FAIL");
      $error("no chain file");
      $finish;
    end
    foreach (chain_words[i])
      chain_words[i] = 'x;
    $readmemh(chain_file, chain_words);
    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_words[i]) || chain_words[i][15:0] == 0) begin
        $display("scan_flush: chain %0d has no length in %s", i, chain_file);
        $display("scan_flush: FAIL");
        $error("bad chain file");
        $finish;
      end
      length[i]  = int'(chain_words[i][15:0]);
      inverts[i] = chain_words[i][16];
      total += length[i];
      if (length[i] > longest)
        longest = length[i];
      mismatches[i] = 0;
    end
    walk_cycles = longest + MARGIN;
    cycles = walk_cycles + longest + MARGIN + longest;

    // Input is set at the falling edge and the output read at the next one,
    // after the rising edge between them.
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = pattern(i, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] - 1) begin
          logic expected;
          expected = pattern(i, cycle - length[i] + 1) ^ inverts[i];
          checks++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < 3)
              $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern(i, cycle + 1);
      end
    end

    total = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] > 0)
        $display("scan_flush: chain %0d, %0d flops, %0d mismatches", i, length[i], mismatches[i]);
      total += mismatches[i];
    end
    $display("scan_flush: %0d cycles, %0d bits checked, %0d mismatches", cycles, checks, total);
    if (total == 0 && checks > 0) begin
      $display("scan_flush: PASS");
    end else begin
      $display("scan_flush: FAIL");
      $error("scan flush failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $display("scan_flush: watchdog");
    $display("scan_flush: FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
