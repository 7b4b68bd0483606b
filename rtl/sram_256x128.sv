// Single-port 256x128 SRAM wrapper with its own clock gate, read data registered inside the macro.
module sram_256x128 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clock_enable,  // a read or write in this cycle
  input  logic          test_enable,   // scan_en
  input  logic          ce,     // access this cycle
  input  logic          we,     // write when ce
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata   // valid the cycle after a read
);

  // MACRO CLOCK
  // The gate is held off in reset, so no access reaches the macro then. With
  // the clock stopped the read data holds its last word, and every reader
  // takes it in the cycle after its read.
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable & rst_n),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
