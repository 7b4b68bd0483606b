// Survivor scheduler: deadline drops and lowest-metric dispatch to the full decoder.
module sched
  import pdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] now,
  input  logic [23:0] dec_time,

  // SURVIVORS
  input  logic        surv_valid,
  output logic        surv_ready,
  input  cand_t       surv_cand,
  input  logic [PRE_METRIC_W-1:0] surv_metric,

  // DISPATCH
  output logic        start_valid,
  input  logic        start_ready,
  output cand_t       start_cand,

  // DROPS
  output logic        drop_valid,
  input  logic        drop_ready,
  output result_t     drop_result,
  output logic        free_valid,
  output logic [3:0]  free_slot,
  output logic        ev_drop
);

  // SURVIVOR TABLE
  logic [15:0] present;
  logic [15:0] judged;                  // expiry flag computed for this occupant
  logic [15:0] late;
  cand_t       entry [16];
  logic [PRE_METRIC_W-1:0] metric [16];

  // a slot is held by one candidate at a time, so its entry is always free
  assign surv_ready = 1'b1;

  // EXPIRY
  logic [15:0] late_now;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0]  budget;
      logic [15:0] margin;
      case (entry[i].desc.code)
        CODE_128: budget = dec_time[7:0];
        CODE_256: budget = dec_time[15:8];
        default:  budget = dec_time[23:16];
      endcase
      margin      = entry[i].desc.deadline - now - {8'd0, budget};
      late_now[i] = margin[15];
    end
  end

  // DROP PICK
  logic [15:0] droppable;
  logic        drop_any;
  logic [3:0]  drop_slot;
  logic        drop_load;

  assign droppable = present & judged & late;
  assign drop_any  = |droppable;
  assign drop_load = drop_any & (~drop_valid | drop_ready);

  always_comb begin
    drop_slot = '0;
    for (int i = 15; i >= 0; i--)
      if (droppable[i])
        drop_slot = 4'(i);
  end

  // DISPATCH PICK
  // Two register stages, each taking the lowest of four. The six compares of a
  // stage work side by side, so that a stage is one 16-bit compare deep. The
  // lower slot wins a tie, because the four always come in slot order.
  typedef struct packed {
    logic       valid;
    logic [PRE_METRIC_W-1:0] metric;
    logic [3:0] slot;
  } pick_t;

  // set when first, the lower slot of the two, goes ahead of second
  function automatic logic ahead(pick_t first, pick_t second);
    return !second.valid || (first.valid && first.metric <= second.metric);
  endfunction

  function automatic pick_t lowest(pick_t p0, pick_t p1, pick_t p2, pick_t p3);
    logic [5:0] order;                  // pairs 01 02 03 12 13 23
    logic [3:0] win;
    order = {ahead(p2, p3), ahead(p1, p3), ahead(p1, p2), ahead(p0, p3), ahead(p0, p2), ahead(p0, p1)};
    win[0] = order[0] & order[1] & order[2];
    win[1] = !order[0] & order[3] & order[4];
    win[2] = !order[1] & !order[3] & order[5];
    win[3] = !order[2] & !order[4] & !order[5];
    return ({$bits(pick_t){win[0]}} & p0) | ({$bits(pick_t){win[1]}} & p1)
         | ({$bits(pick_t){win[2]}} & p2) | ({$bits(pick_t){win[3]}} & p3);
  endfunction

  logic [15:0] eligible;
  pick_t       leaf [16];
  pick_t       group_q [4];
  pick_t       best;
  logic        pick_valid;
  logic [3:0]  pick_slot;

  assign eligible = present & judged & ~late;

  always_comb begin
    for (int i = 0; i < 16; i++)
      leaf[i] = '{valid: eligible[i], metric: metric[i], slot: 4'(i)};
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_q[g] <= lowest(leaf[4*g], leaf[4*g+1], leaf[4*g+2], leaf[4*g+3]);
      if (!rst_n)
        group_q[g].valid <= 1'b0;
    end
  end

  assign best = lowest(group_q[0], group_q[1], group_q[2], group_q[3]);

  always_ff @(posedge clk) begin
    pick_slot <= best.slot;
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= best.valid;
  end

  // DISPATCH
  // The pick is two cycles old, so it is checked again against this cycle's
  // table: an entry that has since expired or left is not offered.
  logic dispatch;

  assign start_valid = pick_valid & eligible[pick_slot];
  assign start_cand  = entry[pick_slot];
  assign dispatch    = start_valid & start_ready;

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
      judged  <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (surv_valid && surv_cand.slot == 4'(i)) begin
          present[i] <= 1'b1;
          judged[i]  <= 1'b0;
        end else if ((dispatch && pick_slot == 4'(i)) || (drop_load && drop_slot == 4'(i))) begin
          present[i] <= 1'b0;
          judged[i]  <= 1'b0;
        end else begin
          judged[i]  <= present[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    late <= late_now;
  end

  // ENTRY BANKS
  // Entries have no reset and load the survivor port in reset cycles. This is
  // harmless because no slot is present before its survivor arrives.
  logic [15:0] entry_load;
  logic [15:0] entry_clk;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    cand_t                   entry_q;   // per slot, as the simulator flags an array written under several clocks
    logic [PRE_METRIC_W-1:0] metric_q;

    assign entry_load[i] = surv_valid & (surv_cand.slot == 4'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q  <= surv_cand;
      metric_q <= surv_metric;
    end

    assign entry[i]  = entry_q;
    assign metric[i] = metric_q;
  end

  // DROP RESULT
  logic [7:0] drop_tag;
  logic [8:0] drop_metric;
  logic       drop_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (drop_load)
        drop_valid <= 1'b1;
      else if (drop_ready)
        drop_valid <= 1'b0;
      free_valid <= drop_load;
    end
  end

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  // loaded in reset as well, but read only behind drop_valid and free_valid
  always_ff @(posedge drop_clk) begin
    free_slot   <= drop_slot;
    drop_tag    <= entry[drop_slot].tag;
    drop_metric <= (metric[drop_slot] > PRE_METRIC_W'(511)) ? 9'd511 : metric[drop_slot][8:0];
  end

  // the drop event is the free pulse itself, a plain net for the deadline flag
  assign ev_drop = free_valid;

  assign drop_result = '{metric: drop_metric, status: ST_DROPPED, tag: drop_tag, payload: '0};

endmodule
