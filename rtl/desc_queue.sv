// Waiting descriptors: oldest-first tag match, pairing reads and the expiry scan.
module desc_queue
  import pdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DESCRIPTOR PORT
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic [15:0] now,

  // PAIRING
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_tag,
  output logic        lookup_hit,
  output logic [4:0]  lookup_index,
  output logic [1:0]  lookup_code,
  input  logic        hold_valid,
  input  logic [4:0]  hold_index,
  input  logic        take_req,
  input  logic [4:0]  take_index,
  output logic        take_ack,
  output desc_t       take_desc,

  // EXPIRY
  output logic        exp_valid,
  input  logic        exp_ready,
  output result_t     exp_result,
  output logic        ev_expired,
  output logic [4:0]  expired_index
);

  // ENTRIES
  logic [31:0] used;
  logic [31:0] dead;                    // expired, result not yet sent
  logic [31:0] held;                    // block complete, take to come
  logic [31:0] waiting;
  logic [31:0] fresh;                   // accepted at the last edge, not yet waiting for a first beat
  logic [7:0]  tag [32];
  logic [1:0]  code [32];
  logic        older [32][32];          // [i][j] for i < j: entry i arrived first

  function automatic logic arrived_first(int i, int j);
    if (i < j)
      return older[i][j];
    return ~older[j][i];
  endfunction

  // TAG MATCH
  logic [31:0] match;
  logic [31:0] oldest;

  assign waiting = used & ~dead & ~held;

  always_comb begin
    for (int i = 0; i < 32; i++)
      match[i] = waiting[i] & ~fresh[i] & (tag[i] == lookup_tag);
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 32; j++)
        if (j != i)
          beaten = beaten | (match[j] & arrived_first(j, i));
      oldest[i] = match[i] & ~beaten;
    end
  end

  always_comb begin
    lookup_index = '0;
    lookup_code  = '0;
    for (int i = 0; i < 32; i++)
      if (oldest[i]) begin
        lookup_index = lookup_index | 5'(i);
        lookup_code  = lookup_code | code[i];
      end
  end

  assign lookup_hit = lookup_valid & (|match);

  // TAKES
  // A take is granted a cycle ahead, so that desc_ready can be low in the
  // cycle the SRAM spends on it.
  logic       take_busy;
  logic       take_start;
  logic       pair_read;
  logic [4:0] pair_index;
  logic [4:0] ack_index;

  assign take_busy  = pair_read | take_ack;
  assign take_start = take_req & ~take_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_read <= 1'b0;
      take_ack  <= 1'b0;
    end else begin
      pair_read <= take_start;
      take_ack  <= pair_read;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start)
      pair_index <= take_index;
    ack_index <= pair_index;
  end

  // FREE ENTRY
  logic        accept;
  logic [4:0]  free_index;
  logic [31:0] free_first;              // lowest free entry, one-hot

  assign accept = desc_valid & desc_ready;

  always_comb begin
    free_index = '0;
    for (int i = 31; i >= 0; i--)
      if (!used[i])
        free_index = 5'(i);
  end

  always_comb begin
    logic below_used;
    below_used = 1'b1;
    for (int i = 0; i < 32; i++) begin
      free_first[i] = below_used & ~used[i];
      below_used    = below_used & used[i];
    end
  end

  // EXPIRY SCAN
  // Only waiting entries are checked. An accept or a take that keeps the
  // scan off the SRAM lowers desc_ready for the next cycle, so each entry is
  // checked at least once every 160 cycles.
  logic [4:0]  scan_ptr;
  logic        scan_want;
  logic        scan_issue;
  logic        scan_wait;
  logic        scan_read;
  logic        scan_check;
  logic [4:0]  scan_index;
  logic [15:0] scan_deadline;
  logic        scan_protected;
  logic        scan_passed;
  logic        expire;
  logic [15:0] scan_margin;

  assign scan_want  = waiting[scan_ptr] & ~scan_read & ~scan_check;
  assign scan_issue = scan_want & ~pair_read & ~accept;
  assign scan_wait  = scan_want & (pair_read | accept);

  assign scan_margin    = scan_deadline - now;
  assign scan_passed    = scan_margin[15];
  assign scan_protected = held[scan_index] | (hold_valid & (hold_index == scan_index));
  assign expire         = scan_check & scan_passed & ~scan_protected;

  // SRAM
  logic        sram_ce;
  logic [4:0]  sram_addr;
  logic [45:0] sram_rdata;

  assign sram_ce = pair_read | accept | scan_issue;

  always_comb begin
    if (pair_read)
      sram_addr = pair_index;
    else if (accept)
      sram_addr = free_index;
    else
      sram_addr = scan_ptr;
  end

  sram_32x46 u_sram_desc (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (sram_ce),
    .test_enable  (scan_en),
    .ce    (sram_ce),
    .we    (accept),
    .addr  (sram_addr),
    .wdata (desc_data[53:8]),
    .rdata (sram_rdata)
  );

  assign take_desc = sram_rdata;

  // ENTRY UPDATE
  logic [31:0] freed;
  logic [31:0] used_next;
  logic        exp_pop;
  logic [4:0]  exp_index;

  always_comb begin
    freed = '0;
    if (take_ack)
      freed[ack_index] = 1'b1;
    if (exp_pop)
      freed[exp_index] = 1'b1;
    used_next = used & ~freed;
    if (accept)
      used_next[free_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used       <= '0;
      dead       <= '0;
      held       <= '0;
      desc_ready <= 1'b0;
      fresh      <= '0;
    end else begin
      used  <= used_next;
      fresh <= accept ? free_first : '0;
      for (int i = 0; i < 32; i++) begin
        if (freed[i])
          dead[i] <= 1'b0;
        else if (expire && scan_index == 5'(i))
          dead[i] <= 1'b1;
        if (freed[i])
          held[i] <= 1'b0;
        else if (hold_valid && hold_index == 5'(i))
          held[i] <= 1'b1;
      end
      desc_ready <= ~(&used_next) & ~take_start & ~scan_wait;
    end
  end

  // TAG, CODE AND AGE BANKS
  // Tags, codes and ages have no reset and load in reset cycles. This is harmless
  // because only used entries are read. The tag gates take the one-hot free
  // entry, which is a shorter path than a compare with free_index.
  logic [31:0] tag_load;
  logic [31:0] tag_clk;
  logic        age_clk;

  for (genvar i = 0; i < 32; i++) begin : g_tag
    logic [7:0] tag_q;                  // per entry, as the simulator flags an array written under several clocks
    logic [1:0] code_q;

    assign tag_load[i] = accept & free_first[i];

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk[i])
    );

    always_ff @(posedge tag_clk[i]) begin
      tag_q  <= desc_data[7:0];
      code_q <= desc_data[9:8];
    end

    assign tag[i]  = tag_q;
    assign code[i] = code_q;
  end

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < 32; i++) begin
      for (int j = i + 1; j < 32; j++) begin
        if (j == int'(free_index))
          older[i][j] <= 1'b1;
        else if (i == int'(free_index))
          older[i][j] <= 1'b0;
      end
    end
  end

  // SCAN PIPELINE
  // One entry is in the pipeline at a time. Only a take or a sent result
  // frees an entry, and neither reaches an entry that the scan has issued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ptr   <= '0;
      scan_read  <= 1'b0;
      scan_check <= 1'b0;
    end else begin
      if (scan_issue || !waiting[scan_ptr])
        scan_ptr <= scan_ptr + 5'd1;
      scan_read  <= scan_issue;
      scan_check <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_issue)
      scan_index <= scan_ptr;
  end

  // DEADLINE BANK
  // loaded in reset as well, but read only behind scan_check
  logic deadline_clk;

  clock_gate u_deadline_gate (
    .clk         (clk),
    .enable      (scan_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (deadline_clk)
  );

  always_ff @(posedge deadline_clk) begin
    scan_deadline <= sram_rdata[45:30];
  end

  // EXPIRED RESULTS
  // An expired entry stops pairing at once and keeps its tag until its
  // result leaves, in the order of expiry, so the scan goes on while the
  // result port is stalled.
  logic [4:0] exp_order [32];
  logic [4:0] exp_head;
  logic [4:0] exp_tail;
  logic [5:0] exp_count;

  assign exp_valid = exp_count != 6'd0;
  assign exp_pop   = exp_valid & exp_ready;
  assign exp_index = exp_order[exp_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_head   <= '0;
      exp_tail   <= '0;
      exp_count  <= '0;
      ev_expired <= 1'b0;
    end else begin
      if (expire)
        exp_tail <= exp_tail + 5'd1;
      if (exp_pop)
        exp_head <= exp_head + 5'd1;
      exp_count  <= exp_count + 6'(expire) - 6'(exp_pop);
      ev_expired <= expire;
    end
  end

  // loaded in reset as well, but read only behind exp_valid
  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (expire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    exp_order[exp_tail] <= scan_index;
    expired_index       <= scan_index;
  end

  assign exp_result = '{metric: '0, status: ST_EXPIRED, tag: tag[exp_index], payload: '0};

endmodule
