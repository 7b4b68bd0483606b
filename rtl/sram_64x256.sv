// Single-port 64x256 SRAM wrapper, read data registered inside the macro.
module sram_64x256 (
  input  logic          clk,
  input  logic          ce,     // access this cycle
  input  logic          we,     // write when ce
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata   // valid the cycle after a read
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
