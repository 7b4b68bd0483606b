// Register of plain kit flops whose output pins keep the polarity chosen here.
module kit_register #(
  parameter int          WIDTH  = 1,
  parameter logic [WIDTH-1:0] INVERT = '0  // bits whose flop output carries the complement
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic [WIDTH-1:0] pin             // the flops' QN pins as they are
);

  // The kit flop has QN only, so a bit that shows its true value at the pin
  // stores the complement.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (INVERT[i] ? d[i] : ~d[i]),
      .QN  (pin[i])
    );

    assign q[i] = INVERT[i] ? ~pin[i] : pin[i];
  end

endmodule
