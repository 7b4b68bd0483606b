// Core registers, time base and the core side of the register crossing.
module regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,             // low from a reset request to the end of the reset

  // CROSSING
  input  logic         xreg_req,
  input  logic         xreg_wr,
  input  logic [15:0]  xreg_addr,
  input  logic [31:0]  xreg_wdata,
  output logic         xreg_ack,
  output logic [31:0]  xreg_rdata,

  // CONTROLS
  output logic [15:0]  now,
  output logic [9:0]   stop_threshold,
  output logic [23:0]  dec_time,
  input  logic [9:0]   pre_better_metric,

  // EVENTS
  input  logic         ev_block_discarded,
  input  logic         ev_desc_expired,
  input  logic         ev_deadline_drop,
  input  logic         ev_result,
  input  logic         pre_busy,
  input  logic         dec_busy,

  // TABLE WRITES
  output logic         map_wr_req,
  output logic [5:0]   map_wr_row,
  output logic [255:0] map_wr_data,
  input  logic         map_wr_done,
  output logic         crc_wr_req,
  output logic [7:0]   crc_wr_row,
  output logic [31:0]  crc_wr_data,
  input  logic         crc_wr_done
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_4543;

  // REQUEST SYNCHRONIZER
  logic req_seen;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreg_req),
    .q     (req_seen)
  );

  // ADDRESS DECODE
  logic [13:0] word;
  logic        sel_id;
  logic        sel_status;
  logic        sel_stop;
  logic        sel_dec_time;
  logic        sel_time;
  logic        sel_pre_metric;
  logic        sel_results;
  logic        sel_perf;
  logic        sel_map_row;
  logic        sel_crc_row;
  logic        sel_crc_data;
  logic [7:0]  sel_map_data;

  assign word           = xreg_addr[15:2];
  assign sel_id         = word == 14'h000;
  assign sel_status     = word == 14'h001;
  assign sel_stop       = word == 14'h002;
  assign sel_dec_time   = word == 14'h003;
  assign sel_time       = word == 14'h004;
  assign sel_pre_metric = word == 14'h005;
  assign sel_results    = word == 14'h006;
  assign sel_perf       = word == 14'h007;
  assign sel_map_row    = word == 14'h008;
  assign sel_crc_row    = word == 14'h009;
  assign sel_crc_data   = word == 14'h00A;

  always_comb begin
    for (int i = 0; i < 8; i++)
      sel_map_data[i] = word == 14'(16 + i);
  end

  // ACCESS CONTROL
  // No access is taken once a core reset is requested. A request that falls
  // while its table write waits was cut by a reset of clk_reg, or withdrawn
  // ahead of a core reset. The write still completes but is not acknowledged,
  // so that the next request does not take the old acknowledge as its own.
  logic access;
  logic write;
  logic table_wait;
  logic table_done;
  logic withdrawn;

  assign access     = req_seen & ~xreg_ack & ~table_wait & ports_open;
  assign write      = access & xreg_wr;
  assign table_done = table_wait & (map_wr_done | crc_wr_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xreg_ack   <= 1'b0;
      table_wait <= 1'b0;
      withdrawn  <= 1'b0;
    end else begin
      if (write && (sel_map_data[7] || sel_crc_data))
        table_wait <= 1'b1;
      else if (table_done)
        table_wait <= 1'b0;

      if (!table_wait)
        withdrawn <= 1'b0;
      else if (!req_seen)
        withdrawn <= 1'b1;

      if (access && !(xreg_wr && (sel_map_data[7] || sel_crc_data)))
        xreg_ack <= 1'b1;
      else if (table_done)
        xreg_ack <= req_seen & ~withdrawn;
      else if (!req_seen)
        xreg_ack <= 1'b0;
    end
  end

  // TIME BASE
  logic [3:0] prescale;
  logic       now_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prescale <= '0;
    else
      prescale <= prescale + 4'd1;
  end

  clock_gate u_now_gate (
    .clk         (clk),
    .enable      ((prescale == 4'd15) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (now_clk)
  );

  always_ff @(posedge now_clk) begin
    if (!rst_n)
      now <= '0;
    else
      now <= now + 16'd1;
  end

  // STATUS
  // bit 2 is reserved for the B1 deadline flag and reads 0
  logic       status_read;
  logic       status_write;
  logic [1:0] status;

  assign status_read  = access & ~xreg_wr & sel_status;
  assign status_write = write & sel_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      if (ev_block_discarded)
        status[0] <= 1'b1;
      else if (status_write && xreg_wdata[0])
        status[0] <= 1'b0;

      if (ev_desc_expired)
        status[1] <= 1'b1;
      else if (status_write && xreg_wdata[1])
        status[1] <= 1'b0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_time <= 24'h78_1E0F;
    else if (write && sel_dec_time)
      dec_time <= xreg_wdata[23:0];
  end

  // STOP THRESHOLD
  // Kit flops hold the field so that B1's compare can take each bit from the
  // flop's pin in the polarity its carry stage needs (complement on bits 0, 1,
  // 3, 5, 7 and 9). The reset value 0x3FF keeps the metric stop off.
  logic [9:0] stop_threshold_next;

  always_comb begin
    stop_threshold_next = stop_threshold;
    if (!rst_n)
      stop_threshold_next = 10'h3FF;
    else if (write && sel_stop)
      stop_threshold_next = xreg_wdata[9:0];
  end

  kit_register #(
    .WIDTH  (10),
    .INVERT (10'b10_1010_1011)
  ) u_stop_threshold (
    .clk (clk),
    .d   (stop_threshold_next),
    .q   (stop_threshold),
    .pin ()
  );

  // RESULT COUNT
  logic [15:0] results;
  logic        results_clk;

  clock_gate u_results_gate (
    .clk         (clk),
    .enable      (ev_result | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (!rst_n)
      results <= '0;
    else
      results <= results + 16'd1;
  end

  // LONGEST BUSY RUNS
  logic [15:0] pre_run;
  logic [15:0] pre_longest;
  logic [15:0] dec_run;
  logic [15:0] dec_longest;
  logic        pre_longest_clk;
  logic        dec_longest_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_run <= '0;
    end else begin
      if (!pre_busy)
        pre_run <= '0;
      else if (pre_run != 16'hFFFF)
        pre_run <= pre_run + 16'd1;
    end
  end

  clock_gate u_pre_longest_gate (
    .clk         (clk),
    .enable      ((pre_run > pre_longest) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pre_longest_clk)
  );

  always_ff @(posedge pre_longest_clk) begin
    if (!rst_n)
      pre_longest <= '0;
    else
      pre_longest <= pre_run;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_run <= '0;
    end else begin
      if (!dec_busy)
        dec_run <= '0;
      else if (dec_run != 16'hFFFF)
        dec_run <= dec_run + 16'd1;
    end
  end

  clock_gate u_dec_longest_gate (
    .clk         (clk),
    .enable      ((dec_run > dec_longest) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (dec_longest_clk)
  );

  always_ff @(posedge dec_longest_clk) begin
    if (!rst_n)
      dec_longest <= '0;
    else
      dec_longest <= dec_run;
  end

  // TABLE STAGING
  logic [31:0] map_data [8];
  logic [31:0] crc_data;
  logic        crc_row_clk;
  logic        crc_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      map_wr_row <= '0;
    else if (write && sel_map_row)
      map_wr_row <= xreg_wdata[5:0];
  end

  clock_gate u_crc_row_gate (
    .clk         (clk),
    .enable      ((write & sel_crc_row) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_row_clk)
  );

  always_ff @(posedge crc_row_clk) begin
    if (!rst_n)
      crc_wr_row <= '0;
    else
      crc_wr_row <= xreg_wdata[7:0];
  end

  clock_gate u_crc_data_gate (
    .clk         (clk),
    .enable      ((write & sel_crc_data) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_data_clk)
  );

  always_ff @(posedge crc_data_clk) begin
    if (!rst_n)
      crc_data <= '0;
    else
      crc_data <= xreg_wdata;
  end

  // MAP WORDS
  for (genvar i = 0; i < 8; i++) begin : g_map_data
    logic        map_clk;
    logic [31:0] map_word;

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      ((write & sel_map_data[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (!rst_n)
        map_word <= '0;
      else
        map_word <= xreg_wdata;
    end

    assign map_data[i] = map_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wr_req <= 1'b0;
      crc_wr_req <= 1'b0;
    end else begin
      if (write && sel_map_data[7])
        map_wr_req <= 1'b1;
      else if (map_wr_done)
        map_wr_req <= 1'b0;

      if (write && sel_crc_data)
        crc_wr_req <= 1'b1;
      else if (crc_wr_done)
        crc_wr_req <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++)
      map_wr_data[32*i +: 32] = map_data[i];
  end

  assign crc_wr_data = crc_data;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (sel_id)
      read_value = BLOCK_ID;
    if (status_read)
      read_value = {30'd0, status};
    if (sel_stop)
      read_value = {22'd0, stop_threshold};
    if (sel_dec_time)
      read_value = {8'd0, dec_time};
    if (sel_time)
      read_value = {16'd0, now};
    if (sel_pre_metric)
      read_value = {22'd0, pre_better_metric};
    if (sel_results)
      read_value = {16'd0, results};
    if (sel_perf)
      read_value = {dec_longest, pre_longest};
    if (sel_map_row)
      read_value = {26'd0, map_wr_row};
    if (sel_crc_row)
      read_value = {24'd0, crc_wr_row};
    if (sel_crc_data)
      read_value = crc_data;
    for (int i = 0; i < 8; i++)
      if (sel_map_data[i])
        read_value = map_data[i];
  end

  // No reset, and the read condition stays inside although the gate opens in
  // reset. An acknowledge already crossing when a core reset starts must still
  // carry the data it was raised with.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((access & ~xreg_wr) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access && !xreg_wr)
      xreg_rdata <= read_value;
  end

endmodule
