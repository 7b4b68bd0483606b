// Two-path list pre-decoder with rate-0 and repetition pruning and distributed-CRC early stop.
module predecoder
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CANDIDATE START
  input  logic         start_valid,
  output logic         start_ready,
  input  cand_t        start_cand,

  // CANDIDATE BUFFER
  output logic         cb_req,
  output logic [3:0]   cb_slot,
  output logic [3:0]   cb_row,
  input  logic         cb_gnt,
  input  logic         cb_valid,
  input  logic [127:0] cb_data0,
  input  logic [127:0] cb_data1,

  // BIT-TYPE MAP
  output logic         map_req,
  output logic [5:0]   map_row,
  input  logic         map_gnt,
  input  logic         map_valid,
  input  logic [255:0] map_rdata,

  // CRC TABLE
  output logic         crc_req,
  output logic [7:0]   crc_row,
  input  logic         crc_gnt,
  input  logic         crc_valid,
  input  logic [31:0]  crc_rdata,

  // REGISTERS
  input  logic [9:0]   stop_threshold,   // metric stop in B1, read by no base cell
  output logic [9:0]   better_metric,
  output logic         busy,

  // OUTCOMES
  output logic         stop_valid,
  input  logic         stop_ready,
  output result_t      stop_result,
  output logic         free_valid,
  output logic [3:0]   free_slot,
  output logic         surv_valid,
  input  logic         surv_ready,
  output cand_t        surv_cand,
  output logic [PRE_METRIC_W-1:0] surv_metric
);

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_INIT,
    SEQ_WAIT,
    SEQ_ISSUE,
    SEQ_FINISH,
    SEQ_SURV,
    SEQ_STOP
  } state_e;

  typedef struct packed {
    logic       valid;
    logic       from_cb;
    logic [3:0] row;            // parent row, also the partial-sum chunk
    logic       lower;          // beat fills the lower half of a child row
    logic [2:0] child_row;
    logic       first;
    logic       last;
  } beat_t;

  state_e state;
  logic   gclk;
  logic   stop_decision;

  // CLOCK GATE
  logic gate_enable;

  assign gate_enable = !rst_n || (state != SEQ_IDLE) || start_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // CANDIDATE
  cand_t      cand;
  logic [3:0] code_stages;     // n, with N = 2^n
  logic       start_take;

  logic       starting;        // first cycle of a candidate, clears its state

  assign start_ready = (state == SEQ_IDLE);
  assign start_take = start_valid && start_ready;

  // The clears wait a cycle for this register, because start_valid arrives late and
  // would otherwise fan out to every cleared register.
  always_ff @(posedge gclk) begin
    if (!rst_n)
      starting <= 1'b0;
    else
      starting <= start_take;
  end

  always_ff @(posedge gclk) begin
    if (start_take) begin
      cand <= start_cand;
      case (start_cand.desc.code)
        2'd0:    code_stages <= 4'd7;
        2'd1:    code_stages <= 4'd8;
        default: code_stages <= 4'd9;
      endcase
    end
  end

  // CRC ROWS
  logic        preset_done;
  logic [23:0] preset;
  logic        head_valid;
  logic [23:0] head_column;
  logic [4:0]  head_distance;
  logic        head_parity;
  logic        head_pop;

  pre_crc_fetch u_crc_fetch (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (starting),
    .active        (state != SEQ_IDLE),
    .size_idx      (cand.desc.size_idx),
    .crc_req       (crc_req),
    .crc_row       (crc_row),
    .crc_gnt       (crc_gnt),
    .crc_valid     (crc_valid),
    .crc_rdata     (crc_rdata),
    .preset_done   (preset_done),
    .preset        (preset),
    .head_valid    (head_valid),
    .head_column   (head_column),
    .head_distance (head_distance),
    .head_parity   (head_parity),
    .pop           (head_pop)
  );

  // STEP AND NEXT NODE
  logic [3:0] node_stage;      // node waiting to be produced
  logic [8:0] node_first;
  logic [3:0] step_stage;      // node being produced
  logic [8:0] step_first;
  logic       step_pruned;
  logic       step_info;
  logic [3:0] beat;

  logic       last_beat;
  logic [3:0] beat_row;
  logic       write_now;
  logic       issue_ok;
  logic       beat_go;
  logic       ev_free;

  // The step's sources and beat count are decoded once, when the step is loaded.
  typedef struct packed {
    logic [9:1] parent;         // one-hot parent stage
    logic       is_g;
    logic       src_cb;
    logic       src_ram;
    logic       src_reg;
    logic [3:0] last_index;
    logic [3:0] half_rows;
  } step_decode_t;

  step_decode_t step;
  step_decode_t wait_decode;
  step_decode_t fast_decode;

  function automatic step_decode_t decode_step(input logic [3:0] stage, input logic [8:0] first,
                                               input logic [3:0] stages);
    step_decode_t result;
    logic [15:0] first_wide;
    // A stage past 8 holds no node, but the index can reach 15 (a fast step
    // from stage 0). The padding gives it a defined 0, where a bit select out
    // of range leaves synthesis a free choice that differs from run to run.
    first_wide = {7'd0, first};
    result.parent = 9'(10'd1 << stage);
    result.is_g = first_wide[stage];
    result.src_cb = (stage + 4'd1 == stages);
    result.src_ram = !result.src_cb && (stage >= 4'd5);
    result.src_reg = !result.src_cb && !result.src_ram;
    result.last_index = (stage >= 4'd4) ? 4'((5'd1 << (stage - 4'd4)) - 5'd1) : 4'd0;
    result.half_rows = (stage >= 4'd5) ? 4'(5'd1 << (stage - 4'd5)) : 4'd0;
    return result;
  endfunction

  assign wait_decode = decode_step(node_stage, node_first, code_stages);
  assign fast_decode = decode_step(step_stage - 4'd1, step_first, code_stages);
  assign last_beat = (beat == step.last_index);
  assign beat_row = {1'b0, beat[3:1]} + (beat[0] ? step.half_rows : 4'd0);

  // Events reach the metric loop in node order, so a pruned node starts once the adders are empty.
  assign issue_ok = (state == SEQ_ISSUE) && (!step_pruned || ev_free || beat != 4'd0);

  // A row write takes the path SRAMs for the cycle, so the read waits.
  assign beat_go = issue_ok && (step.src_reg || (step.src_ram && !write_now) || (step.src_cb && cb_gnt));

  assign cb_req = issue_ok && step.src_cb;
  assign cb_slot = cand.slot;
  assign cb_row = beat_row;

  // SUCCESSOR AFTER A PRUNED NODE
  logic       next_found;
  logic [3:0] next_stage;
  logic [8:0] next_first;

  always_comb begin
    next_found = 1'b0;
    next_stage = 4'd0;
    for (int s = 8; s >= 0; s--) begin
      if (4'(s) >= step_stage && 4'(s) < code_stages && !step_first[s]) begin
        next_found = 1'b1;
        next_stage = 4'(s);
      end
    end
    next_first = (step_first & ~((9'd1 << next_stage) - 9'd1)) | (9'd1 << next_stage);
  end

  // NODE TYPE
  logic [255:0] map_bits;
  logic [3:0]   query_stage;     // the node in waiting, or the left child of the step
  logic [8:0]   query_first;
  logic [31:0]  query_word;
  logic         query_pruned;
  logic         query_info;

  pre_node_type u_node_type (
    .map_bits (map_bits),
    .word     (query_word),
    .stage    (query_stage),
    .offset   (query_first[7:0]),
    .pruned   (query_pruned),
    .info     (query_info)
  );

  // MAP ROWS
  logic map_asked;
  logic map_asked_high;
  logic map_loaded;
  logic map_high;
  logic need_high;

  assign need_high = (code_stages == 4'd9) && node_first[8] && !map_high;
  assign map_req = !map_asked && !starting
                && (((state == SEQ_INIT) && !map_loaded) || ((state == SEQ_WAIT) && need_high));
  assign map_row = cand.desc.map_idx + {5'd0, state == SEQ_WAIT};

  always_ff @(posedge gclk) begin
    if (!rst_n || starting) begin
      map_asked <= 1'b0;
      map_loaded <= 1'b0;
      map_high <= 1'b0;
    end else begin
      if (map_req && map_gnt) begin
        map_asked <= 1'b1;
        map_asked_high <= (state == SEQ_WAIT);
      end
      if (map_valid) begin
        map_asked <= 1'b0;
        map_loaded <= 1'b1;
        map_high <= map_asked_high;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (map_valid)
      map_bits <= map_rdata;
  end

  // The chunk of the queried node moves only after a pruned node, or with a new map row.
  always_ff @(posedge gclk) begin
    if (map_valid)
      query_word <= map_rdata[32*query_first[7:5] +: 32];
    else if (beat_go && last_beat && step_pruned)
      query_word <= map_bits[32*next_first[7:5] +: 32];
  end

  // PIPELINE OF READ BEATS
  beat_t issue_beat;
  beat_t s1;
  beat_t s2;
  beat_t s3;
  beat_t pe_beat;
  logic  pe_valid;
  logic  drained;

  assign issue_beat = '{valid: beat_go && !step.src_reg, from_cb: step.src_cb, row: beat_row, lower: !beat[0],
                        child_row: beat[3:1], first: (beat == 4'd0), last: last_beat};

  always_ff @(posedge gclk) begin
    if (!rst_n || starting) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
    end else begin
      s1 <= issue_beat;
      s2 <= s1;
      s3 <= (s2.valid && s2.from_cb) ? s2 : '0;
    end
  end

  // SRAM beats meet the PEs two cycles after the read, candidate beats three.
  always_comb begin
    pe_valid = 1'b0;
    pe_beat = '{valid: 1'b1, from_cb: 1'b0, row: 4'd0, lower: 1'b1, child_row: 3'd0, first: 1'b1, last: 1'b1};
    if (s3.valid) begin
      pe_valid = 1'b1;
      pe_beat = s3;
    end else if (s2.valid && !s2.from_cb) begin
      pe_valid = 1'b1;
      pe_beat = s2;
    end else if (beat_go && step.src_reg) begin
      pe_valid = 1'b1;
    end
  end

  assign drained = !s1.valid && !s2.valid && !s3.valid && !write_now;

  // LLR STORAGE
  logic [1:0][8:1]        loc;          // copy holding each stage of each path
  logic [1:0][255:0]      capture;      // SRAM read rows, and stage 5
  logic [1:0][15:0][7:0]  stage4;       // stage 4, and the lower half of a row being built
  logic [1:0][7:0][7:0]   stage3;
  logic [1:0][3:0][7:0]   stage2;
  logic [1:0][1:0][7:0]   stage1;
  logic [1:0][15:0][7:0]  result;
  logic [1:0][255:0]      ram_rdata;

  // PE OPERANDS
  logic [1:0][15:0][7:0] first_llr;
  logic [1:0][15:0][7:0] second_llr;
  logic [1:0][15:0]      left_bits;
  logic [1:0][15:0][7:0] pe_out;

  logic [1:0] capture_select;

  // candidate rows are shared, so both paths read copy 0 in a root step
  always_comb begin
    for (int r = 0; r < 2; r++)
      capture_select[r] = !step.src_cb && |(step.parent[8:1] & loc[r]);
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 16; i++) begin
        first_llr[r][i] = 8'd0;
        second_llr[r][i] = 8'd0;
        if (step.parent[1]) begin
          if (i < 1) begin
            first_llr[r][i] = stage1[loc[r][1]][i];
            second_llr[r][i] = stage1[loc[r][1]][i+1];
          end
        end else if (step.parent[2]) begin
          if (i < 2) begin
            first_llr[r][i] = stage2[loc[r][2]][i];
            second_llr[r][i] = stage2[loc[r][2]][i+2];
          end
        end else if (step.parent[3]) begin
          if (i < 4) begin
            first_llr[r][i] = stage3[loc[r][3]][i];
            second_llr[r][i] = stage3[loc[r][3]][i+4];
          end
        end else if (step.parent[4]) begin
          if (i < 8) begin
            first_llr[r][i] = stage4[loc[r][4]][i];
            second_llr[r][i] = stage4[loc[r][4]][i+8];
          end
        end else begin
          first_llr[r][i] = capture[capture_select[r]][8*i +: 8];
          second_llr[r][i] = capture[capture_select[r]][128 + 8*i +: 8];
        end
      end
    end
  end

  // PROCESSING ELEMENTS
  for (genvar r = 0; r < 2; r++) begin : g_path
    for (genvar i = 0; i < 16; i++) begin : g_lane
      pre_pe u_pe (
        .is_g       (step.is_g),
        .left_bit   (left_bits[r][i]),
        .first_llr  (first_llr[r][i]),
        .second_llr (second_llr[r][i]),
        .out_llr    (pe_out[r][i])
      );
    end
  end

  // PARTIAL SUMS
  logic       rate0_update;
  logic       info_update;
  logic [3:0] info_stage;
  logic [3:0] info_target;
  logic [1:0] new_parent;
  logic [1:0] new_bit;

  assign rate0_update = beat_go && last_beat && step_pruned && !step_info && next_found;

  pre_psum u_psum (
    .clk          (gclk),
    .read_stage   (step_stage),
    .read_chunk   (pe_beat.row),
    .left_bits    (left_bits),
    .update       (rate0_update || info_update),
    .done_stage   (info_update ? info_stage : step_stage),
    .target_stage (info_update ? info_target : next_stage),
    .copy         (info_update),
    .parent       (info_update ? new_parent : 2'b10),
    .bit_value    (info_update ? new_bit : 2'b00)
  );

  // RESULT STAGE
  logic       res_penalty;         // beat of a pruned node, into the adders next
  logic       res_write;
  logic       res_first;
  logic       res_last;
  logic       res_info;
  logic [3:0] res_stage;
  logic [5:0] res_addr;

  function automatic logic [5:0] ram_base(input logic [3:0] stage);
    case (stage)
      4'd8:    return 6'd0;
      4'd7:    return 6'd8;
      default: return 6'd12;
    endcase
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n || starting) begin
      res_penalty <= 1'b0;
      res_write <= 1'b0;
    end else begin
      res_penalty <= pe_valid && step_pruned && (step_stage != 4'd0);
      res_write <= pe_valid && !step_pruned && (step_stage >= 4'd6) && !pe_beat.lower;
    end
  end

  always_ff @(posedge gclk) begin
    if (pe_valid) begin
      result <= pe_out;
      res_first <= pe_beat.first;
      res_last <= pe_beat.last;
      res_info <= step_info;
      res_stage <= step_stage;
      res_addr <= ram_base(step_stage) + {3'd0, pe_beat.child_row};
    end
  end

  // Candidate LLRs arrive two's complement and -128 is taken as -127.
  function automatic logic [7:0] sign_magnitude(input logic [7:0] value);
    if (!value[7])
      return value;
    else if (value == 8'h80)
      return 8'hFF;
    else
      return {1'b1, 7'(-value)};
  endfunction

  always_ff @(posedge gclk) begin
    for (int r = 0; r < 2; r++) begin
      if (pe_valid && !step_pruned) begin
        case (step_stage)
          4'd1: stage1[r] <= pe_out[r][1:0];
          4'd2: stage2[r] <= pe_out[r][3:0];
          4'd3: stage3[r] <= pe_out[r][7:0];
          4'd4: stage4[r] <= pe_out[r];
          default: begin
            if (pe_beat.lower)
              stage4[r] <= pe_out[r];
          end
        endcase
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s1.valid && !s1.from_cb) begin
      capture <= ram_rdata;
    end else if (cb_valid) begin
      for (int i = 0; i < 16; i++) begin
        capture[0][8*i +: 8] <= sign_magnitude(cb_data0[8*i +: 8]);
        capture[0][128 + 8*i +: 8] <= sign_magnitude(cb_data1[8*i +: 8]);
      end
    end else if (pe_valid && !step_pruned && step_stage == 4'd5 && !pe_beat.lower) begin
      for (int r = 0; r < 2; r++)
        capture[r] <= {pe_out[r], stage4[r]};
    end
  end

  // PATH SRAMS
  logic       ram_read;
  logic       ram_ce;
  logic [5:0] ram_addr;

  assign ram_read = beat_go && step.src_ram;
  assign write_now = res_write;
  assign ram_ce = ram_read || write_now;
  assign ram_addr = write_now ? res_addr : ram_base(step_stage + 4'd1) + {2'd0, beat_row};

  // The gate's enable comes from registers alone, because issue_ok settles
  // late. It covers every read of an SRAM step and every row write.
  logic ram_clock_enable;

  assign ram_clock_enable = ((state == SEQ_ISSUE) && step.src_ram) || write_now;

  sram_64x256 u_sram_path0 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clock_enable (ram_clock_enable),
    .test_enable  (scan_en),
    .ce    (ram_ce),
    .we    (write_now),
    .addr  (ram_addr),
    .wdata ({result[0], stage4[0]}),
    .rdata (ram_rdata[0])
  );

  sram_64x256 u_sram_path1 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clock_enable (ram_clock_enable),
    .test_enable  (scan_en),
    .ce    (ram_ce),
    .we    (write_now),
    .addr  (ram_addr),
    .wdata ({result[1], stage4[1]}),
    .rdata (ram_rdata[1])
  );

  // PENALTIES
  logic             p1_valid;
  logic             p1_first;
  logic             p1_last;
  logic             p1_info;
  logic [15:0]      lane_mask;
  logic             leaf_load;
  logic [1:0][PRE_PENALTY_W-1:0] negative;
  logic [1:0][PRE_PENALTY_W-1:0] positive;
  logic             ev_pending;
  logic             ev_info;
  logic             take;
  logic             info_outstanding;

  assign lane_mask = (res_stage >= 4'd4) ? 16'hFFFF : 16'((17'd1 << (5'd1 << res_stage)) - 17'd1);
  assign leaf_load = pe_valid && step_pruned && (step_stage == 4'd0);

  for (genvar r = 0; r < 2; r++) begin : g_penalty
    pre_penalty u_penalty (
      .clk        (gclk),
      .lanes      (result[r]),
      .lane_mask  (lane_mask),
      .group_load (res_penalty),
      .sum_load   (p1_valid),
      .sum_first  (p1_first),
      .leaf_load  (leaf_load),
      .leaf_llr   (pe_out[r][0]),
      .negative   (negative[r]),
      .positive   (positive[r])
    );
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || starting) begin
      p1_valid <= 1'b0;
      ev_pending <= 1'b0;
    end else begin
      p1_valid <= res_penalty;
      if (leaf_load || (p1_valid && p1_last))
        ev_pending <= 1'b1;
      else if (take)
        ev_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (res_penalty) begin
      p1_first <= res_first;
      p1_last <= res_last;
      p1_info <= res_info;
    end
    if (leaf_load)
      ev_info <= step_info;
    else if (p1_valid && p1_last)
      ev_info <= p1_info;
  end

  assign ev_free = !res_penalty && !p1_valid && !ev_pending;

  // METRIC LOOP, FIRST CYCLE
  logic [1:0][PRE_METRIC_W-1:0] metric;
  logic [1:0]       active;
  logic [1:0][23:0] syndrome;
  logic [1:0]       failed;
  logic             l2_now;
  logic             l2_info;
  logic             l2_parity;
  logic [3:0][PRE_METRIC_W-1:0] child_metric;
  logic [5:0]       child_wins;      // pairs 01 02 03 12 13 23, set when the lower index wins
  logic [3:0]       child_failed_q;
  logic [3:0]       child_inactive_q;
  logic [23:0]      column;

  logic [3:0][PRE_METRIC_W-1:0] child_sum;
  logic [3:0]       child_inactive;
  logic [3:0]       child_failed;

  // The loop stops with the sequencer, so the outcome holds its metric while it waits.
  assign take = ev_pending && !l2_now && (!ev_info || head_valid)
             && (state == SEQ_WAIT || state == SEQ_ISSUE || state == SEQ_FINISH);
  assign head_pop = take && ev_info;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      child_sum[c] = metric[c/2] + PRE_METRIC_W'((c % 2 == 1) ? positive[c/2] : negative[c/2]);
      child_inactive[c] = !active[c/2];
      child_failed[c] = failed[c/2]
                      | (head_parity & (syndrome[c/2][head_distance] ^ ((c % 2 == 1) & head_column[head_distance])));
    end
  end

  // Children of one path differ only in their penalties. Children of different paths are
  // compared by the sign of one four-term difference, so that the adds and the compare share
  // a single carry chain instead of two in a row.
  function automatic logic sum_not_above(input logic [PRE_METRIC_W-1:0] low_metric,
                                         input logic [PRE_PENALTY_W-1:0] low_penalty,
                                         input logic [PRE_METRIC_W-1:0] high_metric,
                                         input logic [PRE_PENALTY_W-1:0] high_penalty);
    logic [PRE_METRIC_W+1:0] margin;
    margin = {2'b00, high_metric} + {3'b000, high_penalty} - {2'b00, low_metric} - {3'b000, low_penalty};
    return !margin[PRE_METRIC_W+1];
  endfunction

  function automatic logic child_beats(input logic not_above, input logic low_inactive, input logic high_inactive);
    return (!low_inactive && high_inactive) || ((low_inactive == high_inactive) && not_above);
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n || starting)
      l2_now <= 1'b0;
    else
      l2_now <= take;
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      l2_info <= ev_info;
      l2_parity <= ev_info && head_parity;
      child_metric <= child_sum;
      child_wins[0] <= child_beats(negative[0] <= positive[0], child_inactive[0], child_inactive[1]);
      child_wins[1] <= child_beats(sum_not_above(metric[0], negative[0], metric[1], negative[1]),
                                   child_inactive[0], child_inactive[2]);
      child_wins[2] <= child_beats(sum_not_above(metric[0], negative[0], metric[1], positive[1]),
                                   child_inactive[0], child_inactive[3]);
      child_wins[3] <= child_beats(sum_not_above(metric[0], positive[0], metric[1], negative[1]),
                                   child_inactive[1], child_inactive[2]);
      child_wins[4] <= child_beats(sum_not_above(metric[0], positive[0], metric[1], positive[1]),
                                   child_inactive[1], child_inactive[3]);
      child_wins[5] <= child_beats(negative[1] <= positive[1], child_inactive[2], child_inactive[3]);
      child_failed_q <= child_failed;
      child_inactive_q <= child_inactive;
      column <= head_column;
    end
  end

  // METRIC LOOP, SECOND CYCLE
  logic [3:0][2:0] wins;
  logic [3:0]      rank0;
  logic [3:0]      rank1;
  logic [PRE_METRIC_W-1:0] rank0_metric;
  logic [PRE_METRIC_W-1:0] rank1_metric;
  logic [3:0][PRE_METRIC_REG_W-1:0] child_capped;     // saturated at 1023
  logic [PRE_METRIC_REG_W-1:0]      rank0_capped;

  always_comb begin
    wins[0] = {child_wins[0], child_wins[1], child_wins[2]};
    wins[1] = {!child_wins[0], child_wins[3], child_wins[4]};
    wins[2] = {!child_wins[1], !child_wins[3], child_wins[5]};
    wins[3] = {!child_wins[2], !child_wins[4], !child_wins[5]};
    for (int c = 0; c < 4; c++) begin
      rank0[c] = &wins[c];
      rank1[c] = (wins[c] == 3'b011) || (wins[c] == 3'b101) || (wins[c] == 3'b110);
    end
    // a rate-0 node keeps the paths in place
    if (!l2_info) begin
      rank0 = 4'b0001;
      rank1 = 4'b0100;
    end
    rank0_metric = '0;
    rank1_metric = '0;
    rank0_capped = '0;
    for (int c = 0; c < 4; c++) begin
      child_capped[c] = child_metric[c][PRE_METRIC_REG_W-1:0]
                      | {PRE_METRIC_REG_W{|child_metric[c][PRE_METRIC_W-1:PRE_METRIC_REG_W]}};
      rank0_metric = rank0_metric | ({PRE_METRIC_W{rank0[c]}} & child_metric[c]);
      rank1_metric = rank1_metric | ({PRE_METRIC_W{rank1[c]}} & child_metric[c]);
      rank0_capped = rank0_capped | ({PRE_METRIC_REG_W{rank0[c]}} & child_capped[c]);
    end
  end

  assign new_parent = {rank1[2] | rank1[3], rank0[2] | rank0[3]};
  assign new_bit = {rank1[1] | rank1[3], rank0[1] | rank0[3]};
  assign info_update = l2_now && l2_info;

  // PATH STATE
  // better_metric_q is path 0's metric saturated at 1023, loaded in the same cycle as
  // path0_metric_q. PRE_METRIC and B1's threshold compare read only this register, so
  // no saturation logic sits between it and them. The saturation is done per child beside
  // the rank logic, which keeps it off the selection path.
  logic [PRE_METRIC_W-1:0]     path0_metric_q;
  logic [PRE_METRIC_W-1:0]     path1_metric_q;
  logic [PRE_METRIC_REG_W-1:0] better_metric_q;
  logic [PRE_METRIC_REG_W-1:0] better_metric_next;

  always_ff @(posedge gclk) begin
    if (!rst_n || starting)
      path0_metric_q <= '0;
    else if (l2_now)
      path0_metric_q <= rank0_metric;
  end

  always_comb begin
    better_metric_next = better_metric_q;
    if (!rst_n || starting)
      better_metric_next = '0;
    else if (l2_now)
      better_metric_next = rank0_capped;
  end

  // Kit flops, so that each bit reaches B1's compare from the flop's pin in the
  // polarity its carry stage takes (complement on bits 2, 4, 6 and 8).
  kit_register #(
    .WIDTH  (PRE_METRIC_REG_W),
    .INVERT (10'b01_0101_0100)
  ) u_better_metric (
    .clk (gclk),
    .d   (better_metric_next),
    .q   (better_metric_q),
    .pin ()
  );

  always_ff @(posedge gclk) begin
    if (starting)
      path1_metric_q <= '0;
    else if (l2_now)
      path1_metric_q <= rank1_metric;
  end

  assign metric = {path1_metric_q, path0_metric_q};
  assign better_metric = better_metric_q;

  // METRIC STOP ENTRY
  // A reserved kit flop on this clock, its D held low by a tie cell. B1 moves D
  // to a compare of better_metric_q against the threshold built from spare
  // cells, so the flop and its join into the stop rule cost B1 no cell. The
  // compare has a whole cycle, because better_metric_q is cleared when a
  // candidate starts, many cycles ahead of its first parity step.
  logic metric_tie;
  logic metric_over_n;
  logic metric_over;

  TIELOx1_ASAP7_75t_R u_metric_tie (
    .L (metric_tie)
  );

  kit_register #(
    .WIDTH  (1),
    .INVERT (1'b1)
  ) u_metric_over (
    .clk (gclk),
    .d   (metric_tie),
    .q   (metric_over),
    .pin (metric_over_n)
  );

  // STOP DECISION
  // Stop at a parity step once both surviving children have failed a parity
  // check, or when the metric entry is set.
  assign stop_decision = l2_now && l2_parity
                      && ((|(rank0 & (child_failed_q | child_inactive_q))
                           && |(rank1 & (child_failed_q | child_inactive_q)))
                          || metric_over);

  always_ff @(posedge gclk) begin
    if (starting) begin
      active <= 2'b01;
      failed <= 2'b00;
    end else if (state == SEQ_INIT) begin
      syndrome[0] <= preset ^ {8'd0, cand.desc.rnti};
      syndrome[1] <= preset ^ {8'd0, cand.desc.rnti};
    end else if (info_update) begin
      active[0] <= |(rank0 & ~child_inactive_q);
      active[1] <= |(rank1 & ~child_inactive_q);
      failed[0] <= |(rank0 & child_failed_q);
      failed[1] <= |(rank1 & child_failed_q);
      for (int r = 0; r < 2; r++)
        syndrome[r] <= syndrome[new_parent[r]] ^ ({24{new_bit[r]}} & column);
    end
  end

  always_ff @(posedge gclk) begin
    if (starting) begin
      loc <= '0;
    end else if (info_update) begin
      for (int r = 0; r < 2; r++)
        loc[r] <= loc[new_parent[r]];
    end else if (beat_go && last_beat && !step_pruned) begin
      for (int r = 0; r < 2; r++)
        loc[r][step_stage] <= 1'(r);
    end
  end

  // SEQUENCER
  logic wait_done;
  logic fast_next;
  logic finish_done;

  // An information node holds the sequencer until the loop chooses the paths, and the next
  // step issues in the cycle after that choice.
  assign wait_done = !need_high && drained && (!info_outstanding || info_update);
  assign fast_next = step.src_reg;
  assign finish_done = drained && !res_penalty && !p1_valid && !ev_pending && !l2_now && !info_outstanding;

  always_ff @(posedge gclk) begin
    if (!rst_n || starting) begin
      info_outstanding <= 1'b0;
    end else if (beat_go && last_beat && step_info) begin
      info_outstanding <= 1'b1;
    end else if (info_update) begin
      info_outstanding <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == SEQ_INIT) begin
      node_stage <= code_stages - 4'd1;
      node_first <= '0;
      query_stage <= code_stages - 4'd1;
      query_first <= '0;
    end else if (state == SEQ_WAIT && wait_done) begin
      step_stage <= node_stage;
      step_first <= node_first;
      step <= wait_decode;
      step_pruned <= query_pruned;
      step_info <= query_info;
      query_stage <= node_stage - 4'd1;
      beat <= '0;
    end else if (beat_go) begin
      beat <= beat + 4'd1;
      if (last_beat) begin
        if (step_pruned) begin
          info_stage <= step_stage;
          info_target <= next_found ? next_stage : 4'd9;
          node_stage <= next_stage;
          node_first <= next_first;
          query_stage <= next_stage;
          query_first <= next_first;
        end else if (fast_next) begin
          step_stage <= step_stage - 4'd1;
          step <= fast_decode;
          step_pruned <= query_pruned;
          step_info <= query_info;
          query_stage <= step_stage - 4'd2;
          beat <= '0;
        end else begin
          node_stage <= step_stage - 4'd1;
          node_first <= step_first;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (start_valid)
            state <= SEQ_INIT;
        end
        SEQ_INIT: begin
          if (!starting && map_loaded && preset_done)
            state <= SEQ_WAIT;
        end
        SEQ_WAIT: begin
          if (stop_decision)
            state <= SEQ_STOP;
          else if (wait_done)
            state <= SEQ_ISSUE;
        end
        SEQ_ISSUE: begin
          if (stop_decision)
            state <= SEQ_STOP;
          else if (beat_go && last_beat) begin
            if (step_pruned)
              state <= next_found ? SEQ_WAIT : SEQ_FINISH;
            else if (!fast_next)
              state <= SEQ_WAIT;
          end
        end
        SEQ_FINISH: begin
          if (stop_decision)
            state <= SEQ_STOP;
          else if (finish_done)
            state <= SEQ_SURV;
        end
        SEQ_SURV: begin
          if (surv_ready)
            state <= SEQ_IDLE;
        end
        default: begin
          if (stop_ready)
            state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // OUTCOMES
  assign busy = (state != SEQ_IDLE);
  assign stop_valid = (state == SEQ_STOP);
  assign surv_valid = (state == SEQ_SURV);
  assign surv_cand = cand;
  assign surv_metric = path0_metric_q;

  always_comb begin
    stop_result = '0;
    stop_result.metric = (better_metric_q > 10'd511) ? 9'd511 : better_metric_q[8:0];
    stop_result.status = ST_STOPPED;
    stop_result.tag = cand.tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= stop_valid && stop_ready;
  end

  always_ff @(posedge clk) begin
    if (stop_valid && stop_ready)
      free_slot <= cand.slot;
  end

endmodule
