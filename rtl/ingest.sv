// LLR ingest: block checks, descriptor pairing, slot allocation and candidate writes.
module ingest
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LLR PORT
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_first,
  input  logic         llr_last,
  input  logic [7:0]   llr_tag,
  input  logic [127:0] llr_data,

  // DESCRIPTOR PAIRING
  output logic         lookup_valid,
  output logic [7:0]   lookup_tag,
  input  logic         lookup_hit,
  input  logic [4:0]   lookup_index,
  output logic         take_req,
  output logic [4:0]   take_index,
  input  logic         take_ack,
  input  desc_t        take_desc,

  // CANDIDATE BUFFER WRITE
  output logic         cb_wr_req,
  output logic         cb_wr_sram,
  output logic [3:0]   cb_wr_slot,
  output logic [3:0]   cb_wr_row,
  output logic [127:0] cb_wr_data,
  input  logic         cb_wr_gnt,

  // PRE-DECODER START
  output logic         start_valid,
  input  logic         start_ready,
  output cand_t        start_cand,

  // SLOT RELEASE
  input  logic         pre_free_valid,
  input  logic [3:0]   pre_free_slot,
  input  logic         sched_free_valid,
  input  logic [3:0]   sched_free_slot,
  input  logic         dec_free_valid,
  input  logic [3:0]   dec_free_slot,
  output logic         ev_discarded
);

  typedef struct packed {
    logic         first;
    logic         last;
    logic [7:0]   tag;
    logic [127:0] data;
  } beat_t;

  typedef enum logic [1:0] {
    IDLE,
    LOOKUP,
    RECEIVE,
    TAKE
  } state_e;

  // BEAT BUFFER
  // The head beat is worked on, and the spare catches the beat that the
  // registered llr_ready let in while the head was held.
  beat_t incoming;
  beat_t head;
  beat_t spare;
  logic  head_valid;
  logic  spare_valid;
  logic  accept;
  logic  consume;

  assign incoming = '{first: llr_first, last: llr_last, tag: llr_tag, data: llr_data};
  assign accept   = llr_valid & llr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      llr_ready   <= 1'b0;
    end else begin
      if (!head_valid || consume) begin
        head_valid  <= spare_valid | accept;
        spare_valid <= spare_valid & accept;
        llr_ready   <= ~(spare_valid & accept);
      end else begin
        spare_valid <= spare_valid | accept;
        llr_ready   <= ~(spare_valid | accept);
      end
    end
  end

  // the data registers load without llr_valid, which arrives late at the port
  always_ff @(posedge clk) begin
    if (!head_valid || consume)
      head <= spare_valid ? spare : incoming;
    if (!spare_valid || !head_valid || consume)
      spare <= incoming;
  end

  // BLOCK STATE
  state_e     state;
  logic [3:0] slot;
  logic [7:0] tag;
  logic [4:0] index;
  logic [4:0] count;                    // beat number within the block
  logic [1:0] code;
  logic [1:0] code_pending;
  logic       lost;                     // descriptor expired during the block
  logic [4:0] last_beat;
  logic [4:0] half_beats;

  // SLOT ALLOCATION
  logic [15:0] slot_busy;
  logic        slot_free;
  logic [3:0]  free_slot;

  assign slot_free = ~(&slot_busy);

  always_comb begin
    free_slot = '0;
    for (int i = 15; i >= 0; i--)
      if (!slot_busy[i])
        free_slot = 4'(i);
  end

  // READY QUEUE
  cand_t      queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign start_valid = queue_count != 3'd0;
  assign start_cand  = queue[queue_head];
  assign queue_pop   = start_valid & start_ready;
  assign queue_push  = (state == TAKE) & take_ack & ~lost;

  // BLOCK CHECKS
  // The code comes back from the descriptor SRAM while beat 1 is handled.
  // Beats 0 and 1 do not need it, because every code has at least eight beats.
  always_comb begin
    case (code)
      CODE_128: begin
        last_beat  = 5'd7;
        half_beats = 5'd4;
      end
      CODE_256: begin
        last_beat  = 5'd15;
        half_beats = 5'd8;
      end
      default: begin
        last_beat  = 5'd31;
        half_beats = 5'd16;
      end
    endcase
  end

  logic restart;
  logic early_last;
  logic missing_last;
  logic discard;
  logic second_half;

  assign restart      = head.first & (count != 5'd0);
  assign early_last   = head.last & (count != last_beat);
  assign missing_last = ~head.last & (count == last_beat);
  assign second_half  = count >= half_beats;

  // BEAT HANDLING
  logic receive;
  logic write_ok;

  assign receive  = (state == RECEIVE) & head_valid & ~lost;
  assign write_ok = ~restart & ~early_last & ~missing_last & (~head.last | (queue_count != 3'd4));

  assign cb_wr_req  = receive & write_ok;
  assign cb_wr_sram = second_half;
  assign cb_wr_slot = slot;
  assign cb_wr_row  = second_half ? 4'(count - half_beats) : count[3:0];

  // -128 is stored as -127, so that both decoders see a symmetric range
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (head.data[8*i +: 8] == 8'h80)
        cb_wr_data[8*i +: 8] = 8'h81;
      else
        cb_wr_data[8*i +: 8] = head.data[8*i +: 8];
    end
  end

  always_comb begin
    consume = 1'b0;
    discard = 1'b0;
    case (state)
      IDLE:
        consume = head_valid & ~head.first;
      LOOKUP: begin
        consume = ~lookup_hit;
        discard = ~lookup_hit;
      end
      RECEIVE: begin
        discard = receive & (restart | early_last | missing_last);
        consume = receive & ((~restart & (early_last | missing_last)) | (cb_wr_req & cb_wr_gnt));
      end
      default: ;
    endcase
  end

  // PAIRING
  // The lookup stays on for the whole block. Once it no longer finds the
  // paired entry, the descriptor has expired with its own result, and the
  // block is dropped without a second one. The entry can be written again a
  // cycle after it expires, so no take is started once the loss is seen.
  logic paired;
  logic abandon;

  assign lookup_valid = state != IDLE;
  assign lookup_tag   = (state == LOOKUP) ? head.tag : tag;
  assign take_req     = (state == TAKE) & ~lost;
  assign take_index   = index;
  assign paired       = lookup_hit & (lookup_index == index);
  assign abandon      = lost & ((state == RECEIVE) | (state == TAKE));

  always_ff @(posedge clk) begin
    if (state == LOOKUP)
      lost <= 1'b0;
    else if (lookup_valid && !paired)
      lost <= 1'b1;
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      code_pending <= '0;
      ev_discarded <= 1'b0;
    end else begin
      ev_discarded <= discard;
      code_pending <= {code_pending[0], (state == LOOKUP) & lookup_hit};
      case (state)
        IDLE:
          if (head_valid && head.first && slot_free)
            state <= LOOKUP;
        LOOKUP:
          state <= lookup_hit ? RECEIVE : IDLE;
        RECEIVE:
          if (discard || lost)
            state <= IDLE;
          else if (consume && head.last)
            state <= TAKE;
        default:
          if (take_ack || lost)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP)
      count <= '0;
    else if (consume)
      count <= count + 5'd1;
    if (code_pending[1])
      code <= take_desc.code;
  end

  // PAIRED BLOCK
  // The gate opens for the whole LOOKUP cycle and the hit is taken inside,
  // because the hit comes late from the descriptor queue's tag match.
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((state == LOOKUP) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (lookup_hit) begin
      slot  <= free_slot;
      tag   <= head.tag;
      index <= lookup_index;
    end
  end

  // SLOT MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if ((state == LOOKUP) && lookup_hit && (free_slot == 4'(i)))
          slot_busy[i] <= 1'b1;
        else if (((abandon || (discard && (state == RECEIVE))) && (slot == 4'(i))) ||
                 (pre_free_valid && (pre_free_slot == 4'(i))) ||
                 (sched_free_valid && (sched_free_slot == 4'(i))) ||
                 (dec_free_valid && (dec_free_slot == 4'(i))))
          slot_busy[i] <= 1'b0;
      end
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic  entry_clk;
    cand_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((queue_push & (queue_tail == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{slot: slot, tag: tag, desc: take_desc};
    end

    assign queue[i] = entry;
  end

endmodule
