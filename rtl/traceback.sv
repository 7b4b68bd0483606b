// Traceback of the chosen path through the decision memories, and payload extraction.
module traceback
  import pdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // HAND-OFF
  input  logic         start_valid,
  output logic         start_ready,
  input  logic         start_buf,
  input  logic         start_found,
  input  logic [2:0]   start_path,
  input  logic [DEC_METRIC_W-1:0] start_metric,
  input  logic [7:0]   start_tag,
  input  logic [7:0]   start_k,

  // DECISION WRITES
  input  logic         dec_we,
  input  logic         dec_buf,
  input  logic [7:0]   dec_row,
  input  logic [31:0]  dec_wdata,

  // CRC TABLE
  output logic         crc_req,
  output logic [7:0]   crc_row,
  input  logic         crc_gnt,
  input  logic         crc_valid,
  input  logic [31:0]  crc_rdata,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output result_t      res_result
);

  typedef enum logic [1:0] {
    T_IDLE,
    T_RUN,
    T_RESULT
  } state_e;

  state_e                  state;
  logic                    read_buf;
  logic [2:0]              path;
  logic [7:0]              k_bits;
  logic [7:0]              first_v;            // 164 - K
  logic [PAYLOAD_W-1:0]    payload;
  logic [TAG_W-1:0]        tag;
  status_e                 status;
  logic [RES_METRIC_W-1:0] metric;

  assign start_ready = (state == T_IDLE);

  // CRC SCAN, LAST ROW FIRST
  logic [7:0]      scan_row;
  logic            scan_left;
  logic [2:0]      scan_pending;               // granted and not yet sorted
  logic            row_valid;                  // registered table row
  logic [7:0]      row_v;
  logic [1:0][7:0] queue;                      // payload positions of the next bits
  logic [1:0]      queue_count;
  logic            queue_push;
  logic            queue_pop;

  assign crc_req = (state == T_RUN) && scan_left &&
                      ({1'b0, queue_count} + scan_pending < 3'd2);
  assign crc_row = scan_row;
  assign queue_push = row_valid && (row_v >= first_v);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= crc_valid;
    end
    row_v <= crc_rdata[31:24];
  end

  always_ff @(posedge clk) begin
    if (state == T_IDLE) begin
      scan_row <= 8'd163;
      scan_left <= 1'b1;
      scan_pending <= '0;
      queue_count <= '0;
    end else begin
      if (crc_req && crc_gnt) begin
        scan_row <= scan_row - 8'd1;
        scan_left <= (scan_row != 8'd0);
      end
      scan_pending <= scan_pending + {2'd0, crc_req && crc_gnt} - {2'd0, row_valid};
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
    if (queue_pop)
      queue[0] <= queue[1];
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))
        queue[0] <= row_v - first_v;
      else
        queue[1] <= row_v - first_v;
    end
  end

  // DECISION MEMORIES
  logic [7:0]       bit_index;                 // information bit, counting down
  logic             read_last;
  logic [1:0]       mem_ce;
  logic [1:0]       mem_we;
  logic [1:0][7:0]  mem_addr;
  logic [1:0][31:0] mem_rdata;

  assign queue_pop = (state == T_RUN) && (queue_count != 2'd0) && !read_last;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mem_we[b] = dec_we && (dec_buf == 1'(b));
      mem_ce[b] = mem_we[b] || (queue_pop && read_buf == 1'(b));
      mem_addr[b] = mem_we[b] ? dec_row : bit_index;
    end
  end

  sram_256x32 u_sram_dec0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (mem_ce[0]),
    .test_enable  (scan_en),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (dec_wdata),
    .rdata (mem_rdata[0])
  );

  sram_256x32 u_sram_dec1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (mem_ce[1]),
    .test_enable  (scan_en),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (dec_wdata),
    .rdata (mem_rdata[1])
  );

  // WALK BACK
  logic        read1;
  logic        read2;
  logic        last1;
  logic        last2;
  logic [7:0]  position1;
  logic [7:0]  position2;
  logic [31:0] decisions;

  always_ff @(posedge clk) begin
    if (!rst_n || state == T_IDLE) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
    end else begin
      read1 <= queue_pop;
      read2 <= read1;
    end
    last1 <= (bit_index == 8'd0);
    last2 <= last1;
    position1 <= queue[0];
    position2 <= position1;
    decisions <= mem_rdata[read_buf];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= T_IDLE;
    end else begin
      case (state)
        T_IDLE: begin
          if (start_valid)
            state <= start_found ? T_RUN : T_RESULT;
        end
        T_RUN: begin
          if (read2 && last2)
            state <= T_RESULT;
        end
        T_RESULT: begin
          if (res_ready)
            state <= T_IDLE;
        end
        default: state <= T_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == T_IDLE && start_valid) begin
      read_buf <= start_buf;
      path <= start_path;
      k_bits <= start_k;
      first_v <= 8'd164 - start_k;
      bit_index <= start_k - 8'd1;
      read_last <= 1'b0;
      payload <= '0;
      tag <= start_tag;
      status <= start_found ? ST_DECODED : ST_CRC_FAIL;
      metric <= (start_metric > DEC_METRIC_W'(511)) ? 9'd511 : start_metric[8:0];
    end

    if (queue_pop) begin
      bit_index <= bit_index - 8'd1;
      read_last <= (bit_index == 8'd0);
    end

    if (read2) begin
      path <= decisions[4 * path + 1 +: 3];
      if (position2 < k_bits - 8'd24 && decisions[4 * path])
        payload[position2] <= 1'b1;
    end
  end

  assign res_valid = (state == T_RESULT);
  assign res_result = '{metric: metric, status: status, tag: tag, payload: payload};

endmodule
