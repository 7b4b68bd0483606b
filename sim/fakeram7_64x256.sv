// Behavioural model of the fakeram7_64x256 macro, with plain writes.
module fakeram7_64x256 (
  input  logic [5:0]  addr_in,
  input  logic          we_in,
  input  logic [255:0] wd_in,
  input  logic          clk,
  input  logic          ce_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // read data is unknown after a cycle without access, as on the macro
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
