// Negative and positive LLR sums of a pruned node for one path, accumulated over beats.
module pre_penalty (
  input  logic         clk,
  input  logic [127:0] lanes,        // 16 sign-magnitude LLRs of one beat
  input  logic [15:0]  lane_mask,
  input  logic         group_load,   // beat enters the first adder stage
  input  logic         sum_load,     // first stage result enters the accumulator
  input  logic         sum_first,
  input  logic         leaf_load,
  input  logic [7:0]   leaf_llr,
  output logic [9:0]   negative,
  output logic [9:0]   positive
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

  // SATURATING ACCUMULATORS
  logic [11:0] neg_total;
  logic [11:0] pos_total;

  assign neg_total = (sum_first ? 12'd0 : {2'b00, negative})
                   + ({3'b000, neg_group_q[0]} + {3'b000, neg_group_q[1]})
                   + ({3'b000, neg_group_q[2]} + {3'b000, neg_group_q[3]});
  assign pos_total = (sum_first ? 12'd0 : {2'b00, positive})
                   + ({3'b000, pos_group_q[0]} + {3'b000, pos_group_q[1]})
                   + ({3'b000, pos_group_q[2]} + {3'b000, pos_group_q[3]});

  always_ff @(posedge clk) begin
    if (leaf_load) begin
      negative <= leaf_llr[7] ? {3'b000, leaf_llr[6:0]} : 10'd0;
      positive <= leaf_llr[7] ? 10'd0 : {3'b000, leaf_llr[6:0]};
    end else if (sum_load) begin
      negative <= (neg_total > 12'd1023) ? 10'd1023 : neg_total[9:0];
      positive <= (pos_total > 12'd1023) ? 10'd1023 : pos_total[9:0];
    end
  end

endmodule
