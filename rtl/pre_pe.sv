// Min-sum f and g on one pair of sign-magnitude LLRs.
module pre_pe (
  input  logic       is_g,
  input  logic       left_bit,     // partial sum of the left child, g only
  input  logic [7:0] first_llr,    // a_i, sign in bit 7
  input  logic [7:0] second_llr,   // a_(i+m)
  output logic [7:0] out_llr
);

  logic       first_sign;
  logic       second_sign;
  logic [6:0] first_mag;
  logic [6:0] second_mag;
  logic       second_larger;
  logic [7:0] mag_sum;
  logic [6:0] f_mag;
  logic [6:0] g_mag;
  logic       g_sign;

  assign first_mag = first_llr[6:0];
  assign second_mag = second_llr[6:0];
  assign second_larger = (second_mag >= first_mag);

  // F
  assign f_mag = second_larger ? first_mag : second_mag;

  // G
  assign first_sign = first_llr[7] ^ left_bit;
  assign second_sign = second_llr[7];
  assign mag_sum = {1'b0, first_mag} + {1'b0, second_mag};

  always_comb begin
    if (first_sign == second_sign) begin
      g_sign = second_sign;
      g_mag = mag_sum[7] ? 7'd127 : mag_sum[6:0];
    end else if (second_larger) begin
      g_sign = second_sign;
      g_mag = second_mag - first_mag;
    end else begin
      g_sign = first_sign;
      g_mag = first_mag - second_mag;
    end
  end

  assign out_llr = is_g ? {g_sign, g_mag} : {first_llr[7] ^ second_llr[7], f_mag};

endmodule
