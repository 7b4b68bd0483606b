// Rate-0 and repetition test of one node against the loaded half of the bit-type map.
module pre_node_type (
  input  logic [255:0] map_bits,
  input  logic [31:0]  word,       // map chunk that holds the node, kept in a register
  input  logic [3:0]   stage,
  input  logic [7:0]   offset,     // first leaf within the half
  output logic         pruned,
  output logic         info        // repetition node or information leaf
);

  // CHUNK FLAGS
  logic [7:0] chunk_any;
  logic [7:0] chunk_last;          // only the last bit of the chunk is set
  logic [3:0] pair_any;
  logic [3:0] pair_last;
  logic [1:0] quad_any;
  logic [1:0] quad_last;
  logic       half_any;
  logic       half_last;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      chunk_any[g] = |map_bits[32*g +: 32];
      chunk_last[g] = map_bits[32*g + 31] & ~(|map_bits[32*g +: 31]);
    end
    for (int g = 0; g < 4; g++) begin
      pair_any[g] = chunk_any[2*g] | chunk_any[2*g+1];
      pair_last[g] = ~chunk_any[2*g] & chunk_last[2*g+1];
    end
    for (int g = 0; g < 2; g++) begin
      quad_any[g] = pair_any[2*g] | pair_any[2*g+1];
      quad_last[g] = ~pair_any[2*g] & pair_last[2*g+1];
    end
    half_any = quad_any[0] | quad_any[1];
    half_last = ~quad_any[0] & quad_last[1];
  end

  // FLAGS INSIDE THE CHUNK
  logic [15:0] any1;
  logic [15:0] last1;
  logic [7:0]  any2;
  logic [7:0]  last2;
  logic [3:0]  any3;
  logic [3:0]  last3;
  logic [1:0]  any4;
  logic [1:0]  last4;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      any1[j] = word[2*j] | word[2*j+1];
      last1[j] = ~word[2*j] & word[2*j+1];
    end
    for (int j = 0; j < 8; j++) begin
      any2[j] = any1[2*j] | any1[2*j+1];
      last2[j] = ~any1[2*j] & last1[2*j+1];
    end
    for (int j = 0; j < 4; j++) begin
      any3[j] = any2[2*j] | any2[2*j+1];
      last3[j] = ~any2[2*j] & last2[2*j+1];
    end
    for (int j = 0; j < 2; j++) begin
      any4[j] = any3[2*j] | any3[2*j+1];
      last4[j] = ~any3[2*j] & last3[2*j+1];
    end
  end

  // NODE SELECT
  logic node_any;
  logic node_last;

  always_comb begin
    case (stage)
      4'd0: begin
        node_any = word[offset[4:0]];
        node_last = word[offset[4:0]];
      end
      4'd1: begin
        node_any = any1[offset[4:1]];
        node_last = last1[offset[4:1]];
      end
      4'd2: begin
        node_any = any2[offset[4:2]];
        node_last = last2[offset[4:2]];
      end
      4'd3: begin
        node_any = any3[offset[4:3]];
        node_last = last3[offset[4:3]];
      end
      4'd4: begin
        node_any = any4[offset[4]];
        node_last = last4[offset[4]];
      end
      4'd5: begin
        node_any = chunk_any[offset[7:5]];
        node_last = chunk_last[offset[7:5]];
      end
      4'd6: begin
        node_any = pair_any[offset[7:6]];
        node_last = pair_last[offset[7:6]];
      end
      4'd7: begin
        node_any = quad_any[offset[7]];
        node_last = quad_last[offset[7]];
      end
      default: begin
        node_any = half_any;
        node_last = half_last;
      end
    endcase
  end

  assign pruned = ~node_any | node_last;
  assign info = node_last;

endmodule
