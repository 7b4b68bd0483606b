// Result port: fixed-priority merge of the four result sources into a short FIFO.
module output_unit
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SOURCES
  input  logic         dec_valid,
  output logic         dec_ready,
  input  result_t      dec_result,
  input  logic         stop_valid,
  output logic         stop_ready,
  input  result_t      stop_result,
  input  logic         drop_valid,
  output logic         drop_ready,
  input  result_t      drop_result,
  input  logic         exp_valid,
  output logic         exp_ready,
  input  result_t      exp_result,

  // RESULT PORT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data,
  output logic         ev_result
);

  // HEAD AND SPARE ENTRY
  logic    head_valid;
  result_t head;
  logic    spare_valid;
  result_t spare;

  // SOURCE ORDER
  logic    room;
  logic    push;
  result_t incoming;

  assign room       = ~spare_valid;
  assign dec_ready  = room;
  assign stop_ready = room & ~dec_valid;
  assign drop_ready = room & ~dec_valid & ~stop_valid;
  assign exp_ready  = room & ~dec_valid & ~stop_valid & ~drop_valid;
  assign push       = room & (dec_valid | stop_valid | drop_valid | exp_valid);

  always_comb begin
    if (dec_valid)
      incoming = dec_result;
    else if (stop_valid)
      incoming = stop_result;
    else if (drop_valid)
      incoming = drop_result;
    else
      incoming = exp_result;
  end

  // FIFO
  logic pop;
  logic head_load;

  assign pop       = head_valid & res_ready;
  assign head_load = (~head_valid | pop) & (spare_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ev_result   <= 1'b0;
    end else begin
      ev_result <= pop;

      if (!head_valid || pop) begin
        head_valid  <= spare_valid | push;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // HEAD AND SPARE BANKS
  // The head keeps its load condition under the gate, because res_data shows
  // it during a core reset as well. The spare loads in reset cycles, but is
  // read only behind spare_valid.
  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      if (spare_valid)
        head <= spare;
      else
        head <= incoming;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  assign res_valid = head_valid;
  assign res_data  = head;

endmodule
