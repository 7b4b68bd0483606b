// Partial sums of the pending left children of both paths.
module pre_psum (
  input  logic             clk,

  // G STEP OPERANDS
  input  logic [3:0]       read_stage,
  input  logic [3:0]       read_chunk,     // beat row, stages 4 and up
  output logic [1:0][15:0] left_bits,

  // NODE COMPLETION
  input  logic             update,
  input  logic [3:0]       done_stage,     // stage of the pruned node that finished
  input  logic [3:0]       target_stage,   // left child that now completes, 9 for none
  input  logic             copy,           // paths take their parents' sums
  input  logic [1:0]       parent,         // parent of each new path
  input  logic [1:0]       bit_value       // decided bit of each new path
);

  // Stage s of a path sits at bits 2^s - 1 up to 2^(s+1) - 2.
  logic [1:0][510:0] sums;
  logic [1:0][510:0] chain;
  logic [8:0]        chain_enable;

  // COMPLETION CHAIN
  always_comb begin
    for (int s = 0; s < 9; s++)
      chain_enable[s] = (4'(s) >= done_stage);
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      chain[p] = '0;
      for (int s = 1; s < 9; s++) begin
        for (int i = 0; i < (1 << (s - 1)); i++) begin
          chain[p][(1 << s) - 1 + i] = chain[p][(1 << (s - 1)) - 1 + i]
                                     ^ (chain_enable[s-1] & sums[p][(1 << (s - 1)) - 1 + i]);
          chain[p][(1 << s) - 1 + (1 << (s - 1)) + i] = chain[p][(1 << (s - 1)) - 1 + i];
        end
      end
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (update) begin
      for (int r = 0; r < 2; r++) begin
        for (int s = 0; s < 9; s++) begin
          for (int i = 0; i < (1 << s); i++) begin
            if (4'(s) == target_stage)
              sums[r][(1 << s) - 1 + i] <= chain[copy ? parent[r] : 1'(r)][(1 << s) - 1 + i] ^ bit_value[r];
            else if (copy)
              sums[r][(1 << s) - 1 + i] <= sums[parent[r]][(1 << s) - 1 + i];
          end
        end
      end
    end
  end

  // READ
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      left_bits[r] = '0;
      case (read_stage)
        4'd0: left_bits[r][0] = sums[r][0];
        4'd1: left_bits[r][1:0] = sums[r][2:1];
        4'd2: left_bits[r][3:0] = sums[r][6:3];
        4'd3: left_bits[r][7:0] = sums[r][14:7];
        4'd4: left_bits[r] = sums[r][30:15];
        4'd5: left_bits[r] = sums[r][31 + 16*read_chunk[0] +: 16];
        4'd6: left_bits[r] = sums[r][63 + 16*read_chunk[1:0] +: 16];
        4'd7: left_bits[r] = sums[r][127 + 16*read_chunk[2:0] +: 16];
        default: left_bits[r] = sums[r][255 + 16*read_chunk +: 16];
      endcase
    end
  end

endmodule
