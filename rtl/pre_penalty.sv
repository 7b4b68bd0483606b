// Negative and positive LLR sums of a pruned node for one path, accumulated over beats.
module pre_penalty
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic [127:0] lanes,        // 16 sign-magnitude LLRs of one beat
  input  logic [15:0]  lane_mask,
  input  logic         group_load,   // beat enters the first adder stage
  input  logic         sum_load,     // first stage result enters the accumulator
  input  logic         sum_first,
  input  logic         leaf_load,
  input  logic [7:0]   leaf_llr,
  output logic [PRE_PENALTY_W-1:0] negative,
  output logic [PRE_PENALTY_W-1:0] positive
);

  // GROUPS OF FOUR LANES
  logic [15:0][6:0] neg_lane;
  logic [15:0][6:0] pos_lane;
  logic [3:0][8:0]  neg_group_d;
  logic [3:0][8:0]  pos_group_d;
  logic [3:0][8:0]  neg_group_q;
  logic [3:0][8:0]  pos_group_q;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      neg_lane[i] = {7{lane_mask[i] & lanes[8*i+7]}} & lanes[8*i +: 7];
      pos_lane[i] = {7{lane_mask[i] & !lanes[8*i+7]}} & lanes[8*i +: 7];
    end
    for (int g = 0; g < 4; g++) begin
      neg_group_d[g] = ({2'b00, neg_lane[4*g]} + {2'b00, neg_lane[4*g+1]})
                     + ({2'b00, neg_lane[4*g+2]} + {2'b00, neg_lane[4*g+3]});
      pos_group_d[g] = ({2'b00, pos_lane[4*g]} + {2'b00, pos_lane[4*g+1]})
                     + ({2'b00, pos_lane[4*g+2]} + {2'b00, pos_lane[4*g+3]});
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      neg_group_q <= neg_group_d;
      pos_group_q <= pos_group_d;
    end
  end

  // ACCUMULATORS
  // 256 LLRs of 127 come to 32,512, so the node sums need no saturation.
  logic [PRE_PENALTY_W-1:0] neg_total;
  logic [PRE_PENALTY_W-1:0] pos_total;

  assign neg_total = (sum_first ? '0 : negative)
                   + (PRE_PENALTY_W'(neg_group_q[0]) + PRE_PENALTY_W'(neg_group_q[1]))
                   + (PRE_PENALTY_W'(neg_group_q[2]) + PRE_PENALTY_W'(neg_group_q[3]));
  assign pos_total = (sum_first ? '0 : positive)
                   + (PRE_PENALTY_W'(pos_group_q[0]) + PRE_PENALTY_W'(pos_group_q[1]))
                   + (PRE_PENALTY_W'(pos_group_q[2]) + PRE_PENALTY_W'(pos_group_q[3]));

  always_ff @(posedge clk) begin
    if (leaf_load) begin
      negative <= leaf_llr[7] ? PRE_PENALTY_W'(leaf_llr[6:0]) : '0;
      positive <= leaf_llr[7] ? '0 : PRE_PENALTY_W'(leaf_llr[6:0]);
    end else if (sum_load) begin
      negative <= neg_total;
      positive <= pos_total;
    end
  end

endmodule
