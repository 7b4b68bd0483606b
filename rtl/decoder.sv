// Eight-path list decoder with rate-0 pruning, metric sorter and distributed CRC.
module decoder
  import pdec_pkg::*;
#(
  parameter int DEC_PES = 8                    // PEs per path, 4 or 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // START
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

  // TABLES
  output logic         map_req,
  output logic [5:0]   map_row,
  input  logic         map_gnt,
  input  logic         map_valid,
  input  logic [255:0] map_rdata,
  output logic         crc_req,
  output logic [7:0]   crc_row,
  input  logic         crc_gnt,
  input  logic         crc_valid,
  output logic         tb_crc_req,
  output logic [7:0]   tb_crc_row,
  input  logic         tb_crc_gnt,
  input  logic         tb_crc_valid,
  input  logic [31:0]  crc_rdata,

  // SLOT FREE, ACTIVITY
  output logic         free_valid,
  output logic [3:0]   free_slot,
  output logic         busy,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output result_t      res_result
);

  // SIZES
  localparam int P     = DEC_PES;
  localparam int PW    = 16 * P;               // row bits of one path
  localparam int PPM   = 16 / P;               // paths per LLR macro
  localparam int NM    = P / 2;                // LLR macros
  localparam int GW    = 7;                    // group index width
  localparam int LOGP  = $clog2(P);
  localparam int PPM_W = (PPM > 1) ? $clog2(PPM) : 1;

  // step sources and destinations
  localparam logic [1:0] SRC_ROOT = 2'd0;
  localparam logic [1:0] SRC_SRAM = 2'd1;
  localparam logic [1:0] SRC_REG  = 2'd2;
  localparam logic [1:0] SRC_CASCADE = 2'd3;  // psum cascade read

  localparam logic [2:0] DST_NONE = 3'd0;
  localparam logic [2:0] DST_LEAF = 3'd1;
  localparam logic [2:0] DST_PEN  = 3'd2;
  localparam logic [2:0] DST_REGS = 3'd3;
  localparam logic [2:0] DST_HALF = 3'd4;      // first half of an output row
  localparam logic [2:0] DST_OUT  = 3'd5;      // second half of an output row

  // child node types
  localparam logic [1:0] NODE_INT  = 2'd0;
  localparam logic [1:0] NODE_R0   = 2'd1;
  localparam logic [1:0] NODE_LEAF = 2'd2;

  typedef struct packed {
    logic          valid;
    logic          g;
    logic [1:0]    src;
    logic [2:0]    dst;
    logic [GW-1:0] group;
    logic [3:0]    in_stage;
    logic          rd_llr;
    logic          rd_psum;
    logic          term;                       // last penalty op of a rate-0 node
    logic [3:0]    term_stage;
    logic [2:0]    term_target;                // 6 stands for 6 and above
    logic [3:0]    cascade_stage;
    logic          cascade_first;
    logic          root;                       // decoded copies for the PE cycle
    logic [3:1]    reg_in;
    logic [3:1]    reg_out;
  } op_t;

  // ROW BASES
  function automatic logic [5:0] llr_base(input logic [3:0] stage);
    int rows;
    rows = ((1 << stage) - 16) / (2 * P);
    return rows[5:0];
  endfunction

  function automatic logic [5:0] psum_base(input logic [3:0] stage);
    int rows;
    rows = (1 << (stage - 5)) - 2;
    return rows[5:0];
  endfunction

  // TOP STATE
  typedef enum logic [3:0] {
    S_IDLE,
    S_PRESET,
    S_PRESET_WAIT,
    S_MAP0,
    S_MAP0_WAIT,
    S_MAP1,
    S_MAP1_WAIT,
    S_TREE,
    S_ROOT,
    S_RUN,
    S_DRAIN,
    S_SELECT,
    S_HANDOFF
  } state_e;

  state_e state;
  cand_t  cand;
  logic [3:0] code_n;                          // log2 N
  logic [7:0] k_bits;
  logic [23:0] preset;

  logic start_fire;
  assign start_ready = (state == S_IDLE);
  assign start_fire = start_valid & start_ready;
  assign busy = (state != S_IDLE);

  // CLOCK GATES
  logic dp_enable;
  logic dp_clk;
  logic loop_enable;
  logic loop_clk;

  assign dp_enable = busy | start_fire | ~rst_n;

  clock_gate u_dp_gate (
    .clk         (clk),
    .enable      (dp_enable),
    .test_enable (scan_en),
    .gated_clk   (dp_clk)
  );

  // MAP AND NODE TYPES
  logic [511:0] map_bits;
  logic [255:0] info1;
  logic [127:0] info2;
  logic [63:0]  info3;
  logic [31:0]  info4;
  logic [15:0]  info5;
  logic [7:0]   info6;
  logic [3:0]   info7;
  logic [1:0]   info8;

  always_ff @(posedge dp_clk) begin
    if (state == S_TREE) begin
      for (int j = 0; j < 256; j++)
        info1[j] <= |map_bits[2*j +: 2];
      for (int j = 0; j < 128; j++)
        info2[j] <= |map_bits[4*j +: 4];
      for (int j = 0; j < 64; j++)
        info3[j] <= |map_bits[8*j +: 8];
      for (int j = 0; j < 32; j++)
        info4[j] <= |map_bits[16*j +: 16];
      for (int j = 0; j < 16; j++)
        info5[j] <= |map_bits[32*j +: 32];
      for (int j = 0; j < 8; j++)
        info6[j] <= |map_bits[64*j +: 64];
      for (int j = 0; j < 4; j++)
        info7[j] <= |map_bits[128*j +: 128];
      for (int j = 0; j < 2; j++)
        info8[j] <= |map_bits[256*j +: 256];
    end
  end

  // node (s, j) has heap index 2^(9-s) + j, so children of h are 2h and 2h + 1
  logic [1023:1] info_heap;

  assign info_heap = {map_bits, info1, info2, info3, info4, info5, info6, info7, info8, 1'b1};

  // next node after a terminal: up through right children, then the right sibling
  function automatic int next_after(input int h);
    int up;
    up = h;
    while (up % 2 == 1)
      up = up / 2;
    return up + 1;
  endfunction

  // information below the left child (down) and below the next node (across) of each node
  logic [1023:1] down_info;
  logic [1023:1] across_info;

  for (genvar h = 1; h < 1024; h++) begin : g_types
    if (h < 512) begin : g_down
      assign down_info[h] = info_heap[2 * h];
    end else begin : g_leaf
      assign down_info[h] = 1'b0;
    end
    if (next_after(h) > 1 && next_after(h) < 1024) begin : g_across
      assign across_info[h] = info_heap[next_after(h)];
    end else begin : g_last
      assign across_info[h] = 1'b0;
    end
  end

  // CRC ROW QUEUE
  logic [3:0][23:0] crc_queue;                 // columns of the next information bits
  logic [1:0]       crc_queue_head;
  logic [2:0]       crc_queue_count;
  logic [1:0]       crc_queue_pending;         // granted and not yet sorted
  logic [7:0]       crc_scan_row;
  logic             crc_queue_pop;
  logic             crc_queue_push;
  logic             crc_row_valid;             // registered table row
  logic [31:0]      crc_row_data;
  logic             scan_on;
  logic             scan_req;

  assign scan_on = (state == S_MAP0) || (state == S_MAP0_WAIT) || (state == S_MAP1) ||
                    (state == S_MAP1_WAIT) || (state == S_TREE) || (state == S_ROOT) ||
                    (state == S_RUN);
  assign scan_req = scan_on && (crc_scan_row < 8'd164) &&
                    (crc_queue_count + {1'b0, crc_queue_pending} < 3'd4);
  assign crc_queue_push = crc_row_valid && (crc_row_data[31:24] >= 8'd164 - k_bits);

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_IDLE) begin
      crc_row_valid <= 1'b0;
      crc_queue_head <= '0;
      crc_queue_count <= '0;
      crc_queue_pending <= '0;
      crc_scan_row <= '0;
    end else begin
      crc_row_valid <= crc_valid && (state != S_PRESET_WAIT);
      if (scan_req && crc_gnt)
        crc_scan_row <= crc_scan_row + 8'd1;
      crc_queue_pending <= crc_queue_pending + {1'b0, scan_req && crc_gnt} - {1'b0, crc_row_valid};
      crc_queue_count <= crc_queue_count + {2'b0, crc_queue_push} - {2'b0, crc_queue_pop};
      if (crc_queue_pop)
        crc_queue_head <= crc_queue_head + 2'd1;
    end
    crc_row_data <= crc_rdata;
    if (crc_queue_push)
      crc_queue[crc_queue_head + crc_queue_count[1:0]] <= crc_row_data[23:0];
  end

  // TABLE REQUESTS
  always_comb begin
    crc_req = 1'b0;
    crc_row = crc_scan_row;
    map_req = 1'b0;
    map_row = cand.desc.map_idx;
    if (state == S_PRESET) begin
      crc_req = 1'b1;
      crc_row = 8'd164 + {2'b0, cand.desc.size_idx};
    end else if (scan_req) begin
      crc_req = 1'b1;
    end
    if (state == S_MAP0)
      map_req = 1'b1;
    if (state == S_MAP1) begin
      map_req = 1'b1;
      map_row = cand.desc.map_idx + 6'd1;
    end
  end

  // PATH STATE
  logic [7:0][DEC_METRIC_W-1:0] metric;
  logic [7:0]       active;
  logic [7:0][23:0] syndrome;

  // POINTER TABLES
  logic [7:0][8:1][2:0] llr_ptr;               // physical array a path reads, by stage
  logic [7:0][8:6][2:0] psum_ptr;
  logic [8:6]           psum_zero;             // stage psums all zero

  // REGISTER STAGES
  logic [7:0][1:0][7:0] llr1;
  logic [7:0][3:0][7:0] llr2;
  logic [7:0][7:0][7:0] llr3;
  logic [7:0][7:0]      leaf_llr;
  logic [7:0]           psum0;
  logic [7:0][1:0]      psum1;
  logic [7:0][3:0]      psum2;
  logic [7:0][7:0]      psum3;
  logic [7:0][15:0]     psum4;
  logic [7:0][31:0]     psum5;
  logic [7:0][31:0]     psum5_right;           // completed right node at stage 5

  // OPERAND AND RESULT REGISTERS
  logic [NM-1:0][255:0]       llr_operand;
  logic [255:0]               psum_operand;
  // The row buffers are idle outside steps into SRAM stages, so a cascade
  // accumulates in half_buf and penalty ops leave their outputs in out_buf.
  logic [7:0][P-1:0][7:0]     half_buf;
  logic [7:0][P-1:0][7:0]     out_buf;

  // SRAM PORTS
  logic                 llr_ce;
  logic                 llr_we;
  logic [5:0]           llr_addr;
  logic [NM-1:0][255:0] llr_wdata;
  logic [NM-1:0][255:0] llr_rdata;
  logic                 psum_ce;
  logic                 psum_we;
  logic [5:0]           psum_addr;
  logic [255:0]         psum_wdata;
  logic [255:0]         psum_rdata;

  // LOOP REGISTERS
  logic             l1_valid;
  logic             l2_valid;
  logic             l3_valid;
  logic             l4_valid;
  logic [2:0]       l1_target;
  logic [2:0]       l2_target;
  logic [2:0]       l3_target;
  logic [2:0]       l4_target;
  logic [15:0][DEC_METRIC_W-1:0] child_metric;
  logic [15:0]      child_idle;
  logic [15:0][15:0] beats;                    // beats[a][b]: child a ranks above child b
  logic [7:0][2:0]  new_parent;
  logic [7:0]       new_bit;
  logic [23:0]      crc_cur;
  logic [7:0]       info_index;

  // FINAL SELECTION AND HAND-OFF
  logic [2:0]  select_index;
  logic        select_found;
  logic [2:0]  select_path;
  logic [DEC_METRIC_W-1:0] select_metric;
  logic        tb_ready;
  logic        tb_start;

  // WALKER
  logic            act_step;
  logic            act_cascade;
  logic            step_g;
  logic [3:0]      step_in_stage;
  logic [8:0]      step_index;
  logic [9:0]      step_h;                     // heap index of the child
  logic [1:0]      step_type;
  logic [3:0]      step_stage;
  logic [1:0]      step_src;
  logic [GW:0]     step_groups;
  logic [GW-1:0]   step_half;
  logic [GW-1:0]   step_k;
  logic [2:0]      step_phase;
  logic [1:0]      step_drain;
  logic [2:0]      hold;

  // A step into an SRAM stage reads the two halves of each output row (A, B)
  // and writes the previous row in the next slot, since the macros are
  // single-port. The last row waits until its second half is out of E.
  localparam logic [2:0] PH_A   = 3'd0;        // first-half read
  localparam logic [2:0] PH_B   = 3'd1;        // second-half read
  localparam logic [2:0] PH_W   = 3'd2;        // row write
  localparam logic [2:0] PH_D   = 3'd3;        // drain before the last write
  localparam logic [2:0] PH_WL  = 3'd4;        // last write
  localparam logic [2:0] PH_SEQ = 3'd5;        // plain sequence of ops

  logic [3:0]  cascade_target;
  logic [3:0]  cascade_start;
  logic [2:0]  cascade_chunk;
  logic [2:0]  cascade_phase;
  logic [1:0]  cascade_wait;
  logic        cascade_reads;

  // cascade of a completed left child into a psum SRAM stage, chunk by chunk
  localparam logic [2:0] CP_QUIET = 3'd0;
  localparam logic [2:0] CP_R6    = 3'd1;
  localparam logic [2:0] CP_R7    = 3'd2;
  localparam logic [2:0] CP_WAIT  = 3'd3;
  localparam logic [2:0] CP_W     = 3'd4;

  // pipeline
  op_t  i_op;
  op_t  c_op;
  op_t  e_op;
  logic issue;
  logic step_last;
  logic step_done;
  logic cascade_last;
  logic quiet;

  logic [3:0] e_stage;

  assign step_stage = step_in_stage - 4'd1;
  assign e_stage = e_op.in_stage - 4'd1;

  always_comb begin
    if (step_in_stage == code_n)
      step_src = SRC_ROOT;
    else if (step_in_stage >= 4'd4)
      step_src = SRC_SRAM;
    else
      step_src = SRC_REG;
  end

  // groups of P pairs in the step
  always_comb begin
    if (step_src == SRC_REG)
      step_groups = 1;
    else
      step_groups = (GW+1)'((1 << (step_in_stage - 4'd1)) / P);
    step_half = step_groups[GW:1];
  end

  // NEXT STEP
  logic [9:0]  term_next;                      // leaf after the current child
  logic [3:0]  term_target;
  logic        term_end;
  logic [3:0]  next_in_stage;
  logic [8:0]  next_index;
  logic        next_g;
  logic [1:0]  next_type;
  logic [9:0]  next_h;
  logic        next_cascade;
  logic        next_zero;                      // rate-0 left child at a psum SRAM stage

  always_comb begin
    term_next = ({1'b0, step_index} + 10'd1) << step_stage;
    term_target = 4'd0;
    for (int b = 9; b >= 0; b--)
      if (term_next[b])
        term_target = 4'(b);
    term_end = (term_next == (10'd1 << code_n));
    next_cascade = 1'b0;
    next_zero = 1'b0;
    if (step_type == NODE_INT) begin
      next_g = 1'b0;
      next_in_stage = step_stage;
      next_index = {step_index[7:0], 1'b0};
      next_h = {step_h[8:0], 1'b0};
      next_type = !down_info[step_h] ? NODE_R0 : ((step_stage == 4'd1) ? NODE_LEAF : NODE_INT);
    end else begin
      next_g = 1'b1;
      next_in_stage = term_target + 4'd1;
      next_index = 9'(term_next >> term_target);
      next_h = (10'd1 << (4'd9 - term_target)) + {1'b0, next_index};
      next_type = !across_info[step_h] ? NODE_R0 : ((term_target == 4'd0) ? NODE_LEAF : NODE_INT);
      if (term_target >= 4'd6) begin
        if (term_target == step_stage)
          next_zero = 1'b1;
        else
          next_cascade = 1'b1;
      end
    end
  end

  // I STAGE
  logic       llr_rd;
  logic       llr_wr;
  logic [5:0] llr_rd_row;
  logic [5:0] llr_wr_row;
  logic       cand_rd;
  logic [3:0] cand_row;
  logic [GW-1:0] i_group;
  logic       i_pe_op;

  always_comb begin
    i_op = '0;
    i_pe_op = 1'b0;
    llr_rd = 1'b0;
    llr_wr = 1'b0;
    llr_rd_row = '0;
    llr_wr_row = llr_base(step_stage) + 6'(step_k) - 6'd1;
    cand_rd = 1'b0;
    cand_row = '0;
    psum_ce = 1'b0;
    psum_we = 1'b0;
    psum_addr = '0;
    step_last = 1'b0;
    cascade_last = 1'b0;
    i_group = step_k;
    crc_queue_pop = 1'b0;

    if (state == S_RUN && act_step && hold == 3'd0) begin
      case (step_phase)
        PH_A: begin
          i_pe_op = 1'b1;
          i_group = step_k;
        end
        PH_B: begin
          i_pe_op = 1'b1;
          i_group = step_k + step_half;
        end
        PH_W, PH_WL: begin
          llr_wr = 1'b1;
          if (step_phase == PH_WL)
            llr_wr_row = llr_base(step_stage) + 6'(step_k);
          step_last = (step_phase == PH_WL);
        end
        PH_SEQ: begin
          i_pe_op = 1'b1;
          i_group = step_k;
          step_last = ({1'b0, step_k} == step_groups - 1);
        end
        default: ;
      endcase

      // a leaf waits for its CRC row
      if (i_pe_op && step_type == NODE_LEAF && crc_queue_count == 3'd0) begin
        i_pe_op = 1'b0;
        step_last = 1'b0;
      end

      if (i_pe_op) begin
        i_op.valid = 1'b1;
        i_op.g = step_g;
        i_op.src = step_src;
        i_op.in_stage = step_in_stage;
        i_op.group = i_group;
        i_op.root = (step_src == SRC_ROOT);
        for (int s = 1; s <= 3; s++)
          i_op.reg_in[s] = (step_src == SRC_REG) && (step_in_stage == 4'(s));
        case (step_type)
          NODE_LEAF: i_op.dst = DST_LEAF;
          NODE_R0:   i_op.dst = DST_PEN;
          default: begin
            if (step_stage >= 4'd4) begin
              i_op.dst = (step_phase == PH_B) ? DST_OUT : DST_HALF;
            end else begin
              i_op.dst = DST_REGS;
              for (int s = 1; s <= 3; s++)
                i_op.reg_out[s] = (step_stage == 4'(s));
            end
          end
        endcase
        if (step_src == SRC_SRAM) begin
          llr_rd = 1'b1;
          llr_rd_row = llr_base(step_in_stage) + 6'(i_group);
          i_op.rd_llr = 1'b1;
        end
        if (step_src == SRC_ROOT) begin
          cand_rd = 1'b1;
          cand_row = 4'((i_group * P) / 16);
        end
        if (step_g && step_stage >= 4'd6 && !psum_zero[step_stage]) begin
          psum_ce = 1'b1;
          psum_addr = psum_base(step_stage) + 6'((i_group * P) / 32);
          i_op.rd_psum = 1'b1;
        end
        if (step_type == NODE_R0 && step_last) begin
          i_op.term = 1'b1;
          i_op.term_stage = step_stage;
          i_op.term_target = (term_target >= 4'd6) ? 3'd6 : term_target[2:0];
        end
        if (step_type == NODE_LEAF) begin
          i_op.term_target = (term_target >= 4'd6) ? 3'd6 : term_target[2:0];
          crc_queue_pop = 1'b1;
        end
      end
    end

    // psum cascade
    if (state == S_RUN && act_cascade) begin
      case (cascade_phase)
        CP_R6, CP_R7: begin
          psum_ce = 1'b1;
          psum_addr = (cascade_phase == CP_R6) ? (psum_base(4'd6) + {5'd0, cascade_chunk[0]})
                                            : (psum_base(4'd7) + {4'd0, cascade_chunk[1:0]});
          i_op.valid = 1'b1;
          i_op.src = SRC_CASCADE;
          i_op.dst = DST_NONE;
          i_op.rd_psum = 1'b1;
          i_op.cascade_stage = (cascade_phase == CP_R6) ? 4'd6 : 4'd7;
          i_op.cascade_first = (cascade_phase == CP_R6) || !cascade_reads;
        end
        CP_W: begin
          psum_ce = 1'b1;
          psum_we = 1'b1;
          psum_addr = psum_base(cascade_target) + {3'd0, cascade_chunk};
          cascade_last = ({1'b0, cascade_chunk} == 4'((1 << (cascade_target - 4'd5)) - 1));
        end
        default: ;
      endcase
    end
  end

  assign issue = i_op.valid && !(cand_rd && !cb_gnt);
  assign step_done = step_last && (issue || step_phase == PH_WL);
  assign llr_ce = (llr_rd && issue) || llr_wr;
  assign llr_we = llr_wr;
  assign llr_addr = llr_wr ? llr_wr_row : llr_rd_row;

  // SRAM CLOCK ENABLES
  // The macros' own enables settle too late in the cycle for a gate that sits
  // ahead of the clock pin. These cover every cycle that can access a macro
  // and are decoded from registers alone: a step that reads an SRAM stage or
  // writes a row, and a cascade read or write of the partial sums.
  logic llr_clock_enable;
  logic psum_clock_enable;
  logic walking;

  assign walking = (state == S_RUN) && act_step && (hold == 3'd0);
  assign llr_clock_enable = walking && (step_src == SRC_SRAM || step_phase == PH_W || step_phase == PH_WL);
  assign psum_clock_enable = (walking && step_g && step_stage >= 4'd6)
                          || ((state == S_RUN) && act_cascade
                              && (cascade_phase == CP_R6 || cascade_phase == CP_R7 || cascade_phase == CP_W));

  assign cb_req = cand_rd;
  assign cb_slot = cand.slot;
  assign cb_row = cand_row;

  // psum cascade reads needed by chunk q
  logic read6;
  logic read7;
  always_comb begin
    read6 = (cascade_start <= 4'd6) && (cascade_target > 4'd6) && !cascade_chunk[1] && !psum_zero[6];
    read7 = (cascade_start <= 4'd7) && (cascade_target > 4'd7) && !cascade_chunk[2] && !psum_zero[7];
  end

  logic [7:0][31:0] cascade_wdata;
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      cascade_wdata[l] = cascade_reads ? half_buf[l][3:0] : '0;
      if (cascade_start <= 4'd5)
        cascade_wdata[l] = cascade_wdata[l] ^ psum5_right[l] ^ (cascade_chunk[0] ? 32'd0 : psum5[l]);
    end
    psum_wdata = cascade_wdata;
  end


  // WALKER AND SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      act_step <= 1'b0;
      act_cascade <= 1'b0;
      hold <= '0;
    end else begin
      if (hold != 3'd0)
        hold <= hold - 3'd1;

      case (state)
        S_IDLE: begin
          if (start_fire)
            state <= S_PRESET;
        end
        S_PRESET: begin
          if (crc_gnt)
            state <= S_PRESET_WAIT;
        end
        S_PRESET_WAIT: begin
          if (crc_valid)
            state <= S_MAP0;
        end
        S_MAP0: begin
          if (map_gnt)
            state <= S_MAP0_WAIT;
        end
        S_MAP0_WAIT: begin
          if (map_valid)
            state <= (code_n == 4'd9) ? S_MAP1 : S_TREE;
        end
        S_MAP1: begin
          if (map_gnt)
            state <= S_MAP1_WAIT;
        end
        S_MAP1_WAIT: begin
          if (map_valid)
            state <= S_TREE;
        end
        S_TREE: begin
          state <= S_ROOT;
        end
        S_ROOT: begin
          state <= S_RUN;
          act_step <= 1'b1;
            end
        S_RUN: begin
          if (act_step && step_done) begin
            // the next op reads pointers and partial sums that the loop sets
            if (step_type == NODE_LEAF)
              hold <= 3'd4;
            if (step_type != NODE_INT && term_end) begin
              act_step <= 1'b0;
              state <= S_DRAIN;
            end else if (next_cascade) begin
              act_step <= 1'b0;
              act_cascade <= 1'b1;
            end
          end
          if (act_cascade && cascade_last) begin
            act_cascade <= 1'b0;
            act_step <= 1'b1;
          end
        end
        S_DRAIN: begin
          if (quiet)
            state <= S_SELECT;
        end
        S_SELECT: begin
          if (select_index == 3'd7)
            state <= S_HANDOFF;
        end
        S_HANDOFF: begin
          if (tb_ready)
            state <= S_IDLE;
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  // step registers
  logic first_step;
  assign first_step = (state == S_ROOT);

  always_ff @(posedge clk) begin
    if (first_step) begin
      step_g <= 1'b0;
      step_in_stage <= code_n;
      step_index <= '0;
      step_h <= 10'd1 << (4'd10 - code_n);
      step_type <= down_info[10'd1 << (4'd9 - code_n)] ? NODE_INT : NODE_R0;
      step_k <= '0;
      step_drain <= '0;
      step_phase <= down_info[10'd1 << (4'd9 - code_n)] ? PH_A : PH_SEQ;
    end else if (state == S_RUN && act_step && hold == 3'd0) begin
      if (step_done) begin
        step_g <= next_g;
        step_in_stage <= next_in_stage;
        step_index <= next_index;
        step_h <= next_h;
        step_type <= next_type;
        step_k <= '0;
        step_drain <= '0;
        step_phase <= (next_in_stage >= 4'd5 && next_type == NODE_INT) ? PH_A : PH_SEQ;
      end else begin
        case (step_phase)
          PH_A: begin
            if (issue)
              step_phase <= PH_B;
          end
          PH_B: begin
            if (issue) begin
              if (step_k == '0) begin
                if (step_half == 1) begin
                  step_phase <= PH_D;
                  step_drain <= 2'd2;
                end else begin
                  step_phase <= PH_A;
                  step_k <= step_k + 1'b1;
                end
              end else begin
                step_phase <= PH_W;
              end
            end
          end
          PH_W: begin
            if (step_k == step_half - 1) begin
              step_phase <= PH_D;
              step_drain <= 2'd1;
            end else begin
              step_phase <= PH_A;
              step_k <= step_k + 1'b1;
            end
          end
          PH_D: begin
            if (step_drain == 2'd1)
              step_phase <= PH_WL;
            step_drain <= step_drain - 2'd1;
          end
          PH_SEQ: begin
            if (issue)
              step_k <= step_k + 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // cascade registers
  logic [3:0] term_first_stage;
  assign term_first_stage = (step_type == NODE_LEAF) ? 4'd0 : step_stage;

  always_ff @(posedge clk) begin
    if (state == S_TREE)
      psum_zero <= '0;
    if (state == S_RUN && act_step && hold == 3'd0 && step_done
        && step_type != NODE_INT && !term_end) begin
      cascade_target <= term_target;
      cascade_start <= term_first_stage;
      cascade_chunk <= '0;
      cascade_phase <= CP_QUIET;
      cascade_reads <= 1'b0;
      if (next_zero)
        psum_zero[term_target] <= 1'b1;
    end
    if (state == S_RUN && act_cascade) begin
      case (cascade_phase)
        CP_QUIET: begin
          if (quiet && hold == 3'd0)
            cascade_phase <= read6 ? CP_R6 : (read7 ? CP_R7 : CP_W);
        end
        CP_R6: begin
          cascade_reads <= 1'b1;
          cascade_phase <= read7 ? CP_R7 : CP_WAIT;
          cascade_wait <= 2'd2;
        end
        CP_R7: begin
          cascade_reads <= 1'b1;
          cascade_phase <= CP_WAIT;
          cascade_wait <= 2'd2;
        end
        CP_WAIT: begin
          cascade_wait <= cascade_wait - 2'd1;
          if (cascade_wait == 2'd1)
            cascade_phase <= CP_W;
        end
        CP_W: begin
          cascade_reads <= 1'b0;
          if (cascade_last) begin
            psum_zero[cascade_target] <= 1'b0;
          end else begin
            cascade_chunk <= cascade_chunk + 3'd1;
            cascade_phase <= CP_QUIET;
          end
        end
        default: ;
      endcase
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_op <= '0;
      e_op <= '0;
    end else begin
      c_op <= issue ? i_op : '0;
      e_op <= c_op;
    end
  end

  // operand capture
  always_ff @(posedge dp_clk) begin
    if (c_op.valid && c_op.rd_llr)
      llr_operand <= llr_rdata;
    if (c_op.valid && c_op.rd_psum)
      psum_operand <= psum_rdata;
  end

  // POINTER UPDATES
  // Paths take their parent's pointers after a sort, and a stage that is
  // written is read from each path's own array again.
  // Row writes and cascade writes touch only the stage that the current step
  // or cascade produces, which no op in C reads, so the selects skip them.
  logic [7:0][8:1][2:0] llr_ptr_read;
  logic [7:0][8:6][2:0] psum_ptr_read;
  logic [7:0][8:1][2:0] llr_ptr_next;
  logic [7:0][8:6][2:0] psum_ptr_next;

  always_comb begin
    llr_ptr_read = llr_ptr;
    psum_ptr_read = psum_ptr;
    for (int r = 0; r < 8; r++) begin
      if (l4_valid) begin
        llr_ptr_read[r] = llr_ptr[new_parent[r]];
        psum_ptr_read[r] = psum_ptr[new_parent[r]];
      end
      if (e_op.valid && e_op.dst == DST_REGS)
        llr_ptr_read[r][(e_stage < 4'd1 || e_stage > 4'd3) ? 1 : e_stage] = 3'(r);
    end
    llr_ptr_next = llr_ptr_read;
    psum_ptr_next = psum_ptr_read;
    for (int r = 0; r < 8; r++) begin
      if (llr_wr)
        llr_ptr_next[r][(step_stage < 4'd4) ? 4 : step_stage] = 3'(r);
      if (act_cascade && cascade_phase == CP_W && cascade_last)
        psum_ptr_next[r][(cascade_target < 4'd6) ? 6 : ((cascade_target > 4'd8) ? 8 : cascade_target)] = 3'(r);
    end
  end

  always_ff @(posedge dp_clk) begin
    llr_ptr <= llr_ptr_next;
    psum_ptr <= psum_ptr_next;
  end

  // crossbar selects for the op in E, one-hot, from the pointers it will see
  logic [7:0][7:0] e_llr_sel;
  logic [7:0][7:0] e_psum_sel;

  always_ff @(posedge dp_clk) begin
    for (int l = 0; l < 8; l++) begin
      logic [3:0] in_stage;
      logic [3:0] stage;
      in_stage = c_op.in_stage;
      stage = c_op.src == SRC_CASCADE ? c_op.cascade_stage : c_op.in_stage - 4'd1;
      for (int p = 0; p < 8; p++) begin
        e_llr_sel[l][p] <= llr_ptr_read[l][(in_stage > 4'd8 || in_stage < 4'd1) ? 1 : in_stage] == 3'(p);
        e_psum_sel[l][p] <= psum_ptr_read[l][(stage < 4'd6) ? 6 : ((stage > 4'd8) ? 8 : stage)] == 3'(p);
      end
    end
  end

  // E STAGE
  function automatic logic [7:0] clamp_llr(input logic [7:0] value);
    return (value == 8'h80) ? 8'h81 : value;
  endfunction

  function automatic logic [7:0] pe_f(input logic [7:0] a, input logic [7:0] b);
    logic [6:0] mag_a;
    logic [6:0] mag_b;
    logic [6:0] mag;
    mag_a = a[7] ? 7'(-a) : a[6:0];
    mag_b = b[7] ? 7'(-b) : b[6:0];
    mag = (mag_a < mag_b) ? mag_a : mag_b;
    return (a[7] ^ b[7]) ? -{1'b0, mag} : {1'b0, mag};
  endfunction

  function automatic logic [7:0] pe_g(input logic [7:0] a, input logic [7:0] b, input logic bit_b);
    logic signed [8:0] sum;
    if (bit_b)
      sum = $signed({b[7], b}) - $signed({a[7], a});
    else
      sum = $signed({b[7], b}) + $signed({a[7], a});
    if (sum > 9'sd127)
      return 8'd127;
    if (sum < -9'sd127)
      return 8'h81;
    return sum[7:0];
  endfunction

  logic [7:0][P-1:0][7:0] operand_a;
  logic [7:0][P-1:0][7:0] operand_b;
  logic [7:0][P-1:0]      operand_bit;
  logic [7:0][P-1:0][7:0] pe_out;

  // operand rows of each physical array, register stages in the row layout
  logic [7:0][PW-1:0] array_word;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [PW-1:0] stage_word;
      stage_word = '0;
      if (e_op.reg_in[1]) begin
        stage_word[0 +: 8]     = llr1[p][0];
        stage_word[8 * P +: 8] = llr1[p][1];
      end
      for (int q = 0; q < 2; q++) begin
        if (e_op.reg_in[2]) begin
          stage_word[8 * q +: 8]       = stage_word[8 * q +: 8] | llr2[p][q];
          stage_word[8 * (P + q) +: 8] = stage_word[8 * (P + q) +: 8] | llr2[p][q + 2];
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (e_op.reg_in[3]) begin
          stage_word[8 * q +: 8]       = stage_word[8 * q +: 8] | llr3[p][q];
          stage_word[8 * (P + q) +: 8] = stage_word[8 * (P + q) +: 8] | llr3[p][q + 4];
        end
      end
      array_word[p] = (|e_op.reg_in) ? stage_word : llr_operand[p / PPM][PW * (p % PPM) +: PW];
    end
  end

  // psum word of each path's array
  logic [7:0][31:0] psum_word;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      psum_word[l] = '0;
      for (int p = 0; p < 8; p++)
        if (e_psum_sel[l][p])
          psum_word[l] = psum_word[l] | psum_operand[32 * p +: 32];
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [PW-1:0] word;
      word = '0;
      for (int p = 0; p < 8; p++)
        if (e_llr_sel[l][p])
          word = word | array_word[p];
      for (int q = 0; q < P; q++) begin
        logic [8:0] j;                         // pair index in the node
        j = (9'(e_op.group) << LOGP) | 9'(q);
        if (e_op.root) begin
          operand_a[l][q] = clamp_llr(cb_data0[8 * j[3:0] +: 8]);
          operand_b[l][q] = clamp_llr(cb_data1[8 * j[3:0] +: 8]);
        end else begin
          operand_a[l][q] = word[8 * q +: 8];
          operand_b[l][q] = word[8 * (P + q) +: 8];
        end
        case (e_stage)
          4'd0:    operand_bit[l][q] = psum0[l];
          4'd1:    operand_bit[l][q] = psum1[l][j[0]];
          4'd2:    operand_bit[l][q] = psum2[l][j[1:0]];
          4'd3:    operand_bit[l][q] = psum3[l][j[2:0]];
          4'd4:    operand_bit[l][q] = psum4[l][j[3:0]];
          4'd5:    operand_bit[l][q] = psum5[l][j[4:0]];
          default: operand_bit[l][q] = psum_zero[(e_stage > 4'd8) ? 8 : e_stage] ? 1'b0
                                 : psum_word[l][j[4:0]];
        endcase
        pe_out[l][q] = e_op.g ? pe_g(operand_a[l][q], operand_b[l][q], operand_bit[l][q]) : pe_f(operand_a[l][q], operand_b[l][q]);
      end
    end
  end

  // PENALTY PIPE
  // Penalty ops land in out_buf and are summed in the next cycle, so that no
  // adder follows the PEs in their cycle.
  logic                   pen1_valid;
  logic                   pen2_valid;
  logic [P-1:0]           pen_used;
  logic [7:0][11:0]       pen_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pen1_valid <= 1'b0;
      pen2_valid <= 1'b0;
    end else begin
      pen1_valid <= e_op.valid && e_op.dst == DST_PEN;
      pen2_valid <= pen1_valid;
    end
  end

  always_ff @(posedge dp_clk) begin
    for (int q = 0; q < P; q++)
      pen_used[q] <= (e_op.in_stage > 4'd3) || (q < (1 << (e_op.in_stage - 4'd1)));
    for (int l = 0; l < 8; l++) begin
      logic [11:0] total;
      total = '0;
      for (int q = 0; q < P; q++)
        total = total + ((pen_used[q] && out_buf[l][q][7]) ? {5'd0, ~out_buf[l][q][6:0]} : 12'd0);
      for (int q = 0; q < P; q++)
        total = total + {11'd0, pen_used[q] && out_buf[l][q][7]};
      pen_sum[l] <= total;
    end
  end

  // METRIC LOOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
    end else begin
      l1_valid <= e_op.valid && e_op.dst == DST_LEAF;
      l2_valid <= l1_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e_op.valid && e_op.dst == DST_LEAF)
      l1_target <= e_op.term_target;
    l2_target <= l1_target;
    l3_target <= l2_target;
    l4_target <= l3_target;
  end

  assign loop_enable = l1_valid | l2_valid | l3_valid;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // rank of each child: the number of children that beat it
  logic [15:0][3:0] child_rank;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      child_rank[c] = '0;
      for (int b = 0; b < 16; b++) begin
        if (b < c)
          child_rank[c] = child_rank[c] + {3'd0, beats[b][c]};
        else if (b > c)
          child_rank[c] = child_rank[c] + {3'd0, !beats[c][b]};
      end
    end
  end

  // a penalty that reaches the metrics in this cycle is added here as well
  logic [7:0][11:0] pending;

  always_comb begin
    for (int p = 0; p < 8; p++)
      pending[p] = pen2_valid ? pen_sum[p] : 12'd0;
  end

  // Metrics are not saturated. A path's metric sums the penalties of disjoint nodes, so
  // with its pending term it stays at or below 512 x 127 = 65,024.
  always_ff @(posedge loop_clk) begin
    // child metrics
    if (l1_valid) begin
      for (int p = 0; p < 8; p++) begin
        logic [7:0]  a;
        logic [6:0]  mag;
        a = leaf_llr[p];
        mag = a[7] ? 7'(-a) : a[6:0];
        child_metric[2*p] <= metric[p] + DEC_METRIC_W'(pending[p]) + (a[7] ? DEC_METRIC_W'(mag) : '0);
        child_metric[2*p+1] <= metric[p] + DEC_METRIC_W'(pending[p]) + (a[7] ? '0 : DEC_METRIC_W'(mag));
        child_idle[2*p] <= !active[p];
        child_idle[2*p+1] <= !active[p];
      end
    end

    // pairwise comparison
    // Each compare is split at bit 8 and the halves resolve side by side, which keeps
    // the ripple of the 17-bit operands as short as that of 9 bits.
    if (l2_valid) begin
      for (int a = 0; a < 16; a++)
        for (int b = 0; b < 16; b++)
          if (a < b) begin
            logic [DEC_METRIC_W-8:0] high_a;
            logic [DEC_METRIC_W-8:0] high_b;
            high_a = {child_idle[a], child_metric[a][DEC_METRIC_W-1:8]};
            high_b = {child_idle[b], child_metric[b][DEC_METRIC_W-1:8]};
            beats[a][b] <= (high_a < high_b)
                        || ((high_a == high_b) && (child_metric[a][7:0] <= child_metric[b][7:0]));
          end
    end

    // selection of eight
    if (l3_valid) begin
      for (int c = 0; c < 16; c++) begin
        if (child_rank[c] < 4'd8) begin
          new_parent[child_rank[c][2:0]] <= 3'(c / 2);
          new_bit[child_rank[c][2:0]] <= c[0];
        end
      end
    end
  end

  // path state: selection, penalties, start
  always_ff @(posedge dp_clk) begin
    if (state == S_TREE) begin
      for (int p = 0; p < 8; p++) begin
        metric[p] <= '0;
        syndrome[p] <= preset ^ {8'd0, cand.desc.rnti};
      end
      active <= 8'b0000_0001;
    end else if (l3_valid) begin
      for (int c = 0; c < 16; c++) begin
        if (child_rank[c] < 4'd8) begin
          metric[child_rank[c][2:0]] <= child_metric[c];
          active[child_rank[c][2:0]] <= !child_idle[c];
          syndrome[child_rank[c][2:0]] <= syndrome[c / 2] ^ (c[0] ? crc_cur : 24'd0);
        end
      end
    end else if (pen2_valid) begin
      for (int p = 0; p < 8; p++)
        metric[p] <= metric[p] + DEC_METRIC_W'(pen_sum[p]);
    end
  end

  // current CRC row, taken when its leaf issues
  always_ff @(posedge clk) begin
    if (crc_queue_pop)
      crc_cur <= crc_queue[crc_queue_head];
  end

  // REGISTER CASCADE OF PARTIAL SUMS
  function automatic logic [31:0] cascade(
    input logic        bit_u,
    input logic [3:0]  r,
    input logic [2:0]  t,
    input logic        s0,
    input logic [1:0]  s1,
    input logic [3:0]  s2,
    input logic [7:0]  s3,
    input logic [15:0] s4
  );
    logic [31:0] c;
    for (int j = 0; j < 32; j++) begin
      c[j] = (r == 4'd0) ? bit_u : 1'b0;
      if (r <= 4'd0 && t > 3'd0 && !j[0])
        c[j] = c[j] ^ s0;
      if (r <= 4'd1 && t > 3'd1 && !j[1])
        c[j] = c[j] ^ s1[j % 2];
      if (r <= 4'd2 && t > 3'd2 && !j[2])
        c[j] = c[j] ^ s2[j % 4];
      if (r <= 4'd3 && t > 3'd3 && !j[3])
        c[j] = c[j] ^ s3[j % 8];
      if (r <= 4'd4 && t > 3'd4 && !j[4])
        c[j] = c[j] ^ s4[j % 16];
    end
    return c;
  endfunction

  logic [7:0][31:0] chain_psum;
  logic [2:0]       update_target;
  logic [3:0]       update_stage;
  logic             update;
  logic [7:0]       src_psum0;                 // partial sums of each path's source
  logic [7:0][1:0]  src_psum1;
  logic [7:0][3:0]  src_psum2;
  logic [7:0][7:0]  src_psum3;
  logic [7:0][15:0] src_psum4;

  always_comb begin
    update = l4_valid || (e_op.valid && e_op.term);
    update_target = l4_valid ? l4_target : e_op.term_target;
    update_stage = l4_valid ? 4'd0 : e_op.term_stage;
    for (int r = 0; r < 8; r++) begin
      src_psum0[r] = l4_valid ? psum0[new_parent[r]] : psum0[r];
      src_psum1[r] = l4_valid ? psum1[new_parent[r]] : psum1[r];
      src_psum2[r] = l4_valid ? psum2[new_parent[r]] : psum2[r];
      src_psum3[r] = l4_valid ? psum3[new_parent[r]] : psum3[r];
      src_psum4[r] = l4_valid ? psum4[new_parent[r]] : psum4[r];
      chain_psum[r] = cascade(l4_valid ? new_bit[r] : 1'b0, update_stage, update_target,
                            src_psum0[r], src_psum1[r], src_psum2[r], src_psum3[r], src_psum4[r]);
    end
  end

  // REGISTER STAGES AND PARTIAL SUMS
  always_ff @(posedge dp_clk) begin
    if (l4_valid) begin
      for (int r = 0; r < 8; r++) begin
        psum0[r] <= src_psum0[r];
        psum1[r] <= src_psum1[r];
        psum2[r] <= src_psum2[r];
        psum3[r] <= src_psum3[r];
        psum4[r] <= src_psum4[r];
        psum5[r] <= psum5[new_parent[r]];
        psum5_right[r] <= psum5_right[new_parent[r]];
      end
    end else if (e_op.valid) begin
      for (int l = 0; l < 8; l++) begin
        for (int q = 0; q < P; q++) begin
          logic [8:0] j;
          j = (9'(e_op.group) << LOGP) | 9'(q);
          if (e_op.reg_out[1] && q < 2)
            llr1[l][q] <= pe_out[l][q];
          if (e_op.reg_out[2] && q < 4)
            llr2[l][q] <= pe_out[l][q];
          if (e_op.reg_out[3] && j < 9'd8)
            llr3[l][j[2:0]] <= pe_out[l][q];
        end
      end
    end

    // partial sums of the completed chain
    if (update) begin
      for (int r = 0; r < 8; r++) begin
        case (update_target)
          3'd0: psum0[r] <= chain_psum[r][0];
          3'd1: psum1[r] <= chain_psum[r][1:0];
          3'd2: psum2[r] <= chain_psum[r][3:0];
          3'd3: psum3[r] <= chain_psum[r][7:0];
          3'd4: psum4[r] <= chain_psum[r][15:0];
          3'd5: psum5[r] <= chain_psum[r];
          default: psum5_right[r] <= chain_psum[r];
        endcase
      end
    end


    if (e_op.valid && e_op.dst == DST_LEAF) begin
      for (int l = 0; l < 8; l++)
        leaf_llr[l] <= pe_out[l][0];
    end
    if (e_op.valid && e_op.dst == DST_HALF)
      half_buf <= pe_out;
    if (e_op.valid && (e_op.dst == DST_OUT || e_op.dst == DST_PEN))
      out_buf <= pe_out;

    // cascade accumulator
    if (e_op.valid && e_op.src == SRC_CASCADE) begin
      for (int l = 0; l < 8; l++)
        half_buf[l][3:0] <= (e_op.cascade_first ? 32'd0 : half_buf[l][3:0]) ^ psum_word[l];
    end
  end

  // LLR ROW WRITE DATA
  always_comb begin
    for (int m = 0; m < NM; m++) begin
      for (int k = 0; k < PPM; k++) begin
        int p;
        p = m * PPM + k;
        llr_wdata[m][PW * k +: PW] = {out_buf[p], half_buf[p]};
      end
    end
  end

  // PATH LLR AND PSUM MEMORIES
  sram_64x256 u_sram_llr0 (
    .clk          (dp_clk),
    .rst_n        (rst_n),
    .clock_enable (llr_clock_enable),
    .test_enable  (scan_en),
    .ce    (llr_ce),
    .we    (llr_we),
    .addr  (llr_addr),
    .wdata (llr_wdata[0]),
    .rdata (llr_rdata[0])
  );

  sram_64x256 u_sram_llr1 (
    .clk          (dp_clk),
    .rst_n        (rst_n),
    .clock_enable (llr_clock_enable),
    .test_enable  (scan_en),
    .ce    (llr_ce),
    .we    (llr_we),
    .addr  (llr_addr),
    .wdata (llr_wdata[1]),
    .rdata (llr_rdata[1])
  );

  if (DEC_PES > 4) begin : g_llr_upper
    sram_64x256 u_sram_llr2 (
      .clk          (dp_clk),
      .rst_n        (rst_n),
      .clock_enable (llr_clock_enable),
      .test_enable  (scan_en),
      .ce    (llr_ce),
      .we    (llr_we),
      .addr  (llr_addr),
      .wdata (llr_wdata[2]),
      .rdata (llr_rdata[2])
    );

    sram_64x256 u_sram_llr3 (
      .clk          (dp_clk),
      .rst_n        (rst_n),
      .clock_enable (llr_clock_enable),
      .test_enable  (scan_en),
      .ce    (llr_ce),
      .we    (llr_we),
      .addr  (llr_addr),
      .wdata (llr_wdata[3]),
      .rdata (llr_rdata[3])
    );
  end

  sram_64x256 u_sram_psum (
    .clk          (dp_clk),
    .rst_n        (rst_n),
    .clock_enable (psum_clock_enable),
    .test_enable  (scan_en),
    .ce    (psum_ce),
    .we    (psum_we),
    .addr  (psum_addr),
    .wdata (psum_wdata),
    .rdata (psum_rdata)
  );

  // QUIET
  // nothing in flight that a cascade or the final selection depends on
  assign quiet = !c_op.valid && !e_op.valid && !l1_valid && !l2_valid && !l3_valid && !l4_valid
                 && !pen1_valid && !pen2_valid;

  // FINAL SELECTION
  always_ff @(posedge clk) begin
    if (state == S_DRAIN) begin
      select_index <= '0;
      select_found <= 1'b0;
    end else if (state == S_SELECT) begin
      select_index <= select_index + 3'd1;
      if (active[select_index] && syndrome[select_index] == 24'd0 &&
          (!select_found || metric[select_index] < select_metric)) begin
        select_found <= 1'b1;
        select_path <= select_index;
        select_metric <= metric[select_index];
      end
    end
  end

  // CANDIDATE AND TABLE CAPTURE
  always_ff @(posedge clk) begin
    if (start_fire) begin
      cand <= start_cand;
      code_n <= (start_cand.desc.code == 2'd0) ? 4'd7 : ((start_cand.desc.code == 2'd1) ? 4'd8 : 4'd9);
    end
    if (state == S_PRESET_WAIT && crc_valid) begin
      k_bits <= crc_rdata[31:24];
      preset <= crc_rdata[23:0];
    end
    if (state == S_MAP0_WAIT && map_valid) begin
      map_bits[255:0] <= map_rdata;
      map_bits[511:256] <= '0;
    end
    if (state == S_MAP1_WAIT && map_valid)
      map_bits[511:256] <= map_rdata;
  end

  // SLOT FREE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= (state == S_RUN) && act_step && hold == 3'd0 && step_done && step_g &&
                    step_src == SRC_ROOT;
    end
    free_slot <= cand.slot;
  end

  // DECISIONS
  logic        dec_we;
  logic [7:0]  dec_row;
  logic [31:0] dec_wdata;
  logic        write_buf;

  always_ff @(posedge clk) begin
    if (state == S_TREE)
      info_index <= '0;
    else if (l4_valid)
      info_index <= info_index + 8'd1;
  end

  always_comb begin
    dec_we = l4_valid;
    dec_row = info_index;
    for (int r = 0; r < 8; r++)
      dec_wdata[4*r +: 4] = {new_parent[r], new_bit[r]};
  end

  // HAND-OFF TO TRACEBACK
  assign tb_start = (state == S_HANDOFF) && tb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_buf <= 1'b0;
    else if (tb_start)
      write_buf <= ~write_buf;
  end

  traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start_valid  (tb_start),
    .start_ready  (tb_ready),
    .start_buf    (write_buf),
    .start_found  (select_found),
    .start_path   (select_path),
    .start_metric (select_found ? select_metric : metric[0]),
    .start_tag    (cand.tag),
    .start_k      (k_bits),
    .dec_we       (dec_we),
    .dec_buf      (write_buf),
    .dec_row      (dec_row),
    .dec_wdata    (dec_wdata),
    .crc_req      (tb_crc_req),
    .crc_row      (tb_crc_row),
    .crc_gnt      (tb_crc_gnt),
    .crc_valid    (tb_crc_valid),
    .crc_rdata    (crc_rdata),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_result   (res_result)
  );

endmodule
