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
  input  logic [1:0]   lookup_code,
  output logic         hold_valid,
  output logic [4:0]   hold_index,
  input  logic         expired_valid,
  input  logic [4:0]   expired_index,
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

  typedef struct packed {
    logic       hit;
    logic       lost;                   // descriptor expired while the block arrived
    logic       open;                   // block still arriving at the port
    logic [1:0] code;
    logic [4:0] index;
  } pairing_t;

  typedef enum logic [1:0] {
    IDLE,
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

  // PAIRING AT THE PORT
  // A block is paired, or found without a descriptor, in the cycle after its
  // first beat is taken, and its descriptor is held from the cycle after its
  // last beat. The discards are decided here as well, so STATUS does not wait
  // for the beat buffer.
  logic       port_taken;
  logic       port_first;
  logic       port_last;
  logic [7:0] port_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
      port_first <= 1'b0;
      port_last  <= 1'b0;
    end else begin
      port_taken <= accept;
      port_first <= accept & llr_first;
      port_last  <= accept & llr_last;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= llr_tag;
  end

  function automatic logic [4:0] last_beat_of(logic [1:0] code);
    case (code)
      CODE_128: return 5'd7;
      CODE_256: return 5'd15;
      default:  return 5'd31;
    endcase
  endfunction

  logic       arriving_open;            // a paired block is at the port
  logic       arriving_expired;
  logic [1:0] arriving_code;
  logic [4:0] arriving_index;
  logic [4:0] arriving_beat;            // number of the next beat
  logic       arriving_lost;
  logic       arriving_end;
  logic       arriving_done;
  logic       arriving_bad;
  logic       new_block;
  logic       closing;

  assign new_block     = port_first;
  assign arriving_lost = arriving_expired | (expired_valid & (expired_index == arriving_index));
  assign arriving_end  = port_taken & ~port_first & arriving_open & (arriving_beat == last_beat_of(arriving_code));
  assign arriving_done = arriving_end & port_last & ~arriving_lost;
  assign closing       = port_first | (port_taken & (port_last | arriving_end));

  // restart, early or missing llr_last, or a block of one beat
  assign arriving_bad = (arriving_open & ~arriving_lost & ~arriving_done & closing) |
                        (new_block & lookup_hit & port_last);

  assign lookup_valid = new_block;
  assign lookup_tag   = port_tag;
  assign hold_valid   = arriving_done;
  assign hold_index   = arriving_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_open <= 1'b0;
      ev_discarded  <= 1'b0;
    end else begin
      ev_discarded <= arriving_bad | (new_block & ~lookup_hit);
      if (new_block)
        arriving_open <= lookup_hit & ~port_last;
      else if (closing)
        arriving_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (new_block) begin
      arriving_expired <= 1'b0;
      arriving_code    <= lookup_code;
      arriving_index   <= lookup_index;
      arriving_beat    <= 5'd1;
    end else begin
      arriving_expired <= arriving_lost;
      if (port_taken)
        arriving_beat <= arriving_beat + 5'd1;
    end
  end

  // PAIRINGS WAITING FOR THE BEAT BUFFER
  // One pairing for each first beat in the buffer, and one for the block
  // being written. A pairing stays open to expiries until its block is whole.
  pairing_t   pending [2];
  logic [1:0] pending_valid;
  logic       pending_push;
  logic       pending_pop;
  logic       pending_head;
  logic       pending_tail;
  pairing_t   current;
  pairing_t   next;

  assign pending_push = new_block;
  assign next         = pending[pending_head];

  function automatic pairing_t watched(pairing_t entry, logic expired, logic [4:0] index, logic close);
    pairing_t result;
    result = entry;
    if (entry.open && expired && index == entry.index)
      result.lost = 1'b1;
    if (close)
      result.open = 1'b0;
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_head  <= 1'b0;
      pending_tail  <= 1'b0;
    end else begin
      if (pending_push)
        pending_tail <= ~pending_tail;
      if (pending_pop)
        pending_head <= ~pending_head;
      for (int i = 0; i < 2; i++) begin
        if (pending_push && pending_tail == 1'(i))
          pending_valid[i] <= 1'b1;
        else if (pending_pop && pending_head == 1'(i))
          pending_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (pending_push && pending_tail == 1'(i))
        pending[i] <= '{hit: lookup_hit, lost: 1'b0, open: lookup_hit & ~port_last,
                        code: lookup_code, index: lookup_index};
      else
        pending[i] <= watched(pending[i], expired_valid, expired_index, closing);
    end
  end

  // BLOCK STATE
  state_e     state;
  logic [3:0] slot;
  logic [7:0] tag;
  logic [4:0] count;                    // beat number within the block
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
  // Sixteen entries, one for each slot, so a block never waits for room.
  cand_t      queue [16];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic [4:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign start_valid = queue_count != 5'd0;
  assign start_cand  = queue[queue_head];
  assign queue_pop   = start_valid & start_ready;
  assign queue_push  = (state == TAKE) & take_ack & ~current.lost;

  // BLOCK CHECKS
  always_comb begin
    case (current.code)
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
  logic bad;
  logic second_half;

  assign restart      = head.first & (count != 5'd0);
  assign early_last   = head.last & (count != last_beat);
  assign missing_last = ~head.last & (count == last_beat);
  assign second_half  = count >= half_beats;

  // BEAT HANDLING
  logic start;
  logic receive;
  logic write_ok;
  logic abandon;

  assign start    = (state == IDLE) & head_valid & head.first & pending_valid[pending_head] &
                    next.hit & ~next.lost & slot_free;
  assign receive  = (state == RECEIVE) & head_valid & ~current.lost;
  assign write_ok = ~restart & ~early_last & ~missing_last;
  assign abandon  = current.lost & ((state == RECEIVE) | (state == TAKE));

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

  // A first beat without a descriptor, or whose descriptor expired before a
  // slot was free, is dropped with the rest of its block, and so is a block
  // whose descriptor expires before its first beat is written.
  always_comb begin
    consume     = 1'b0;
    bad         = 1'b0;
    pending_pop = 1'b0;
    case (state)
      IDLE:
        if (head_valid && !head.first)
          consume = 1'b1;
        else if (head_valid && pending_valid[pending_head] && (!next.hit || next.lost)) begin
          consume     = 1'b1;
          pending_pop = 1'b1;
        end else
          pending_pop = start;
      // a lost pairing drops the head unless it is the next block's first beat
      RECEIVE: begin
        bad     = receive & (restart | early_last | missing_last);
        consume = (receive & ((~restart & (early_last | missing_last)) | (cb_wr_req & cb_wr_gnt))) |
                  (abandon & head_valid & ~restart);
      end
      default: ;
    endcase
  end

  assign take_req   = (state == TAKE) & ~current.lost;
  assign take_index = current.index;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= RECEIVE;
        RECEIVE:
          if (bad || abandon)
            state <= IDLE;
          else if (consume && head.last)
            state <= TAKE;
        default:
          if (take_ack || abandon)
            state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      count <= '0;
    else if (consume)
      count <= count + 5'd1;
  end

  // PAIRED BLOCK
  always_ff @(posedge clk) begin
    if (start)
      current <= watched(next, expired_valid, expired_index, closing);
    else
      current <= watched(current, expired_valid, expired_index, closing);
  end

  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    slot <= free_slot;
    tag  <= head.tag;
  end

  // SLOT MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (start && (free_slot == 4'(i)))
          slot_busy[i] <= 1'b1;
        else if (((abandon || bad) && (slot == 4'(i))) ||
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
        queue_tail <= queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // QUEUE ENTRIES
  for (genvar i = 0; i < 16; i++) begin : g_queue
    logic  entry_clk;
    cand_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((queue_push & (queue_tail == 4'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{slot: slot, tag: tag, desc: take_desc};
    end

    assign queue[i] = entry;
  end

endmodule
