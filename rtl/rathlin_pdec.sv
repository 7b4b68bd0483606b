// NR PDCCH polar blind decoder: pre-decoder screening and eight-path list decoding.
module rathlin_pdec
  import pdec_pkg::*;
#(
  parameter int DEC_PES = 8                    // full-decoder PEs per path, 4 to 8
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LLR INGEST
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_first,
  input  logic         llr_last,
  input  logic [7:0]   llr_tag,
  input  logic [127:0] llr_data,

  // DESCRIPTORS
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_wr,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // RESULTS
  output logic         res_valid,
  input  logic         res_ready,
  output logic [159:0] res_data
);

  // RESETS
  // The core's registers are reset 16 cycles after the request closes its
  // ports, so that the register port sees the notice before any state is lost.
  logic core_open;
  logic core_notice;
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync #(
    .DELAY (16)
  ) u_core_reset_sync (
    .clk        (clk_core),
    .rst_raw_n  (rst_core_n),
    .test_mode  (test_mode),
    .ports_open (core_open),
    .notice     (core_notice),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_raw_n  (rst_reg_n),
    .test_mode  (test_mode),
    .ports_open (),
    .notice     (),
    .rst_sync_n (reg_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // REGISTER PORT CROSSING
  logic        xreg_req;               // clk_reg level, synchronized in regs
  logic        xreg_wr;
  logic [15:0] xreg_addr;
  logic [31:0] xreg_wdata;
  logic        xreg_ack;               // clk_core level, synchronized in reg_port
  logic [31:0] xreg_rdata;
  logic        reg_ack_q;

  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack_q),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .core_req   (xreg_req),
    .core_wr    (xreg_wr),
    .core_addr  (xreg_addr),
    .core_wdata (xreg_wdata),
    .core_ack   (xreg_ack),
    .core_rdata (xreg_rdata),
    .core_notice (core_notice)
  );

  assign reg_ack = reg_ack_q & reg_rst_n;

  // CORE REGISTERS
  logic [15:0]  now;
  logic [9:0]   stop_threshold;
  logic [23:0]  dec_time;
  logic [9:0]   pre_better_metric;
  logic         ev_block_discarded;
  logic         ev_desc_expired;
  logic         ev_deadline_drop;
  logic         ev_result;
  logic         pre_busy;
  logic         dec_busy;
  logic         map_wr_req;
  logic [5:0]   map_wr_row;
  logic [255:0] map_wr_data;
  logic         map_wr_done;
  logic         crc_wr_req;
  logic [7:0]   crc_wr_row;
  logic [31:0]  crc_wr_data;
  logic         crc_wr_done;

  regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ports_open        (core_open),
    .xreg_req          (xreg_req),
    .xreg_wr           (xreg_wr),
    .xreg_addr         (xreg_addr),
    .xreg_wdata        (xreg_wdata),
    .xreg_ack          (xreg_ack),
    .xreg_rdata        (xreg_rdata),
    .now               (now),
    .stop_threshold    (stop_threshold),
    .dec_time          (dec_time),
    .pre_better_metric (pre_better_metric),
    .ev_block_discarded(ev_block_discarded),
    .ev_desc_expired   (ev_desc_expired),
    .ev_deadline_drop  (ev_deadline_drop),
    .ev_result         (ev_result),
    .pre_busy          (pre_busy),
    .dec_busy          (dec_busy),
    .map_wr_req        (map_wr_req),
    .map_wr_row        (map_wr_row),
    .map_wr_data       (map_wr_data),
    .map_wr_done       (map_wr_done),
    .crc_wr_req        (crc_wr_req),
    .crc_wr_row        (crc_wr_row),
    .crc_wr_data       (crc_wr_data),
    .crc_wr_done       (crc_wr_done)
  );

  // DESCRIPTOR QUEUE
  logic        desc_ready_q;
  logic        lookup_valid;
  logic [7:0]  lookup_tag;
  logic        lookup_hit;
  logic [4:0]  lookup_index;
  logic [1:0]  lookup_code;
  logic        hold_valid;
  logic [4:0]  hold_index;
  logic [4:0]  expired_index;
  logic        take_req;
  logic [4:0]  take_index;
  logic        take_ack;
  desc_t       take_desc;
  logic        exp_valid;
  logic        exp_ready;
  result_t     exp_result;

  desc_queue u_desc_queue (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready_q),
    .desc_data    (desc_data),
    .now          (now),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_hit   (lookup_hit),
    .lookup_index (lookup_index),
    .lookup_code  (lookup_code),
    .hold_valid   (hold_valid),
    .hold_index   (hold_index),
    .take_req     (take_req),
    .take_index   (take_index),
    .take_ack     (take_ack),
    .take_desc    (take_desc),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_result   (exp_result),
    .ev_expired   (ev_desc_expired),
    .expired_index(expired_index)
  );

  assign desc_ready = desc_ready_q & core_open;

  // INGEST
  logic         llr_ready_q;
  logic         cb_wr_req;
  logic         cb_wr_sram;
  logic [3:0]   cb_wr_slot;
  logic [3:0]   cb_wr_row;
  logic [127:0] cb_wr_data;
  logic         cb_wr_gnt;
  logic         pre_start_valid;
  logic         pre_start_ready;
  cand_t        pre_start_cand;
  logic         pre_free_valid;
  logic [3:0]   pre_free_slot;
  logic         sched_free_valid;
  logic [3:0]   sched_free_slot;
  logic         dec_free_valid;
  logic [3:0]   dec_free_slot;

  ingest u_ingest (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready_q),
    .llr_first        (llr_first),
    .llr_last         (llr_last),
    .llr_tag          (llr_tag),
    .llr_data         (llr_data),
    .lookup_valid     (lookup_valid),
    .lookup_tag       (lookup_tag),
    .lookup_hit       (lookup_hit),
    .lookup_index     (lookup_index),
    .lookup_code      (lookup_code),
    .hold_valid       (hold_valid),
    .hold_index       (hold_index),
    .expired_valid    (ev_desc_expired),
    .expired_index    (expired_index),
    .take_req         (take_req),
    .take_index       (take_index),
    .take_ack         (take_ack),
    .take_desc        (take_desc),
    .cb_wr_req        (cb_wr_req),
    .cb_wr_sram       (cb_wr_sram),
    .cb_wr_slot       (cb_wr_slot),
    .cb_wr_row        (cb_wr_row),
    .cb_wr_data       (cb_wr_data),
    .cb_wr_gnt        (cb_wr_gnt),
    .start_valid      (pre_start_valid),
    .start_ready      (pre_start_ready),
    .start_cand       (pre_start_cand),
    .pre_free_valid   (pre_free_valid),
    .pre_free_slot    (pre_free_slot),
    .sched_free_valid (sched_free_valid),
    .sched_free_slot  (sched_free_slot),
    .dec_free_valid   (dec_free_valid),
    .dec_free_slot    (dec_free_slot),
    .ev_discarded     (ev_block_discarded)
  );

  assign llr_ready = llr_ready_q & core_open;

  // CANDIDATE BUFFER
  logic         pre_cb_req;
  logic [3:0]   pre_cb_slot;
  logic [3:0]   pre_cb_row;
  logic         pre_cb_gnt;
  logic         pre_cb_valid;
  logic [127:0] pre_cb_data0;
  logic [127:0] pre_cb_data1;
  logic         dec_cb_req;
  logic [3:0]   dec_cb_slot;
  logic [3:0]   dec_cb_row;
  logic         dec_cb_gnt;
  logic         dec_cb_valid;
  logic [127:0] dec_cb_data0;
  logic [127:0] dec_cb_data1;

  cand_buf u_cand_buf (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_req     (cb_wr_req),
    .wr_sram    (cb_wr_sram),
    .wr_slot    (cb_wr_slot),
    .wr_row     (cb_wr_row),
    .wr_data    (cb_wr_data),
    .wr_gnt     (cb_wr_gnt),
    .pre_req    (pre_cb_req),
    .pre_slot   (pre_cb_slot),
    .pre_row    (pre_cb_row),
    .pre_gnt    (pre_cb_gnt),
    .pre_valid  (pre_cb_valid),
    .pre_data0  (pre_cb_data0),
    .pre_data1  (pre_cb_data1),
    .dec_req    (dec_cb_req),
    .dec_slot   (dec_cb_slot),
    .dec_row    (dec_cb_row),
    .dec_gnt    (dec_cb_gnt),
    .dec_valid  (dec_cb_valid),
    .dec_data0  (dec_cb_data0),
    .dec_data1  (dec_cb_data1)
  );

  // TABLES
  logic         pre_map_req;
  logic [5:0]   pre_map_row;
  logic         pre_map_gnt;
  logic         dec_map_req;
  logic [5:0]   dec_map_row;
  logic         dec_map_gnt;
  logic         pre_map_valid;
  logic         dec_map_valid;
  logic [255:0] map_rdata;
  logic         pre_crc_req;
  logic [7:0]   pre_crc_row;
  logic         pre_crc_gnt;
  logic         dec_crc_req;
  logic [7:0]   dec_crc_row;
  logic         dec_crc_gnt;
  logic         tb_crc_req;
  logic [7:0]   tb_crc_row;
  logic         tb_crc_gnt;
  logic         pre_crc_valid;
  logic         dec_crc_valid;
  logic         tb_crc_valid;
  logic [31:0]  crc_rdata;

  tables u_tables (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pre_map_req   (pre_map_req),
    .pre_map_row   (pre_map_row),
    .pre_map_gnt   (pre_map_gnt),
    .pre_map_valid (pre_map_valid),
    .dec_map_req   (dec_map_req),
    .dec_map_row   (dec_map_row),
    .dec_map_gnt   (dec_map_gnt),
    .dec_map_valid (dec_map_valid),
    .map_rdata     (map_rdata),
    .map_wr_req    (map_wr_req),
    .map_wr_row    (map_wr_row),
    .map_wr_data   (map_wr_data),
    .map_wr_done   (map_wr_done),
    .pre_crc_req   (pre_crc_req),
    .pre_crc_row   (pre_crc_row),
    .pre_crc_gnt   (pre_crc_gnt),
    .pre_crc_valid (pre_crc_valid),
    .dec_crc_req   (dec_crc_req),
    .dec_crc_row   (dec_crc_row),
    .dec_crc_gnt   (dec_crc_gnt),
    .dec_crc_valid (dec_crc_valid),
    .tb_crc_req    (tb_crc_req),
    .tb_crc_row    (tb_crc_row),
    .tb_crc_gnt    (tb_crc_gnt),
    .tb_crc_valid  (tb_crc_valid),
    .crc_rdata     (crc_rdata),
    .crc_wr_req    (crc_wr_req),
    .crc_wr_row    (crc_wr_row),
    .crc_wr_data   (crc_wr_data),
    .crc_wr_done   (crc_wr_done)
  );

  // PRE-DECODER
  logic        pre_stop_valid;
  logic        pre_stop_ready;
  result_t     pre_stop_result;
  logic        surv_valid;
  logic        surv_ready;
  cand_t       surv_cand;
  logic [PRE_METRIC_W-1:0] surv_metric;

  predecoder u_predecoder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start_valid    (pre_start_valid),
    .start_ready    (pre_start_ready),
    .start_cand     (pre_start_cand),
    .cb_req         (pre_cb_req),
    .cb_slot        (pre_cb_slot),
    .cb_row         (pre_cb_row),
    .cb_gnt         (pre_cb_gnt),
    .cb_valid       (pre_cb_valid),
    .cb_data0       (pre_cb_data0),
    .cb_data1       (pre_cb_data1),
    .map_req        (pre_map_req),
    .map_row        (pre_map_row),
    .map_gnt        (pre_map_gnt),
    .map_valid      (pre_map_valid),
    .map_rdata      (map_rdata),
    .crc_req        (pre_crc_req),
    .crc_row        (pre_crc_row),
    .crc_gnt        (pre_crc_gnt),
    .crc_valid      (pre_crc_valid),
    .crc_rdata      (crc_rdata),
    .stop_threshold (stop_threshold),
    .better_metric  (pre_better_metric),
    .busy           (pre_busy),
    .stop_valid     (pre_stop_valid),
    .stop_ready     (pre_stop_ready),
    .stop_result    (pre_stop_result),
    .free_valid     (pre_free_valid),
    .free_slot      (pre_free_slot),
    .surv_valid     (surv_valid),
    .surv_ready     (surv_ready),
    .surv_cand      (surv_cand),
    .surv_metric    (surv_metric)
  );

  // SCHEDULER
  logic        dec_start_valid;
  logic        dec_start_ready;
  cand_t       dec_start_cand;
  logic        drop_valid;
  logic        drop_ready;
  result_t     drop_result;

  sched u_sched (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .now         (now),
    .dec_time    (dec_time),
    .surv_valid  (surv_valid),
    .surv_ready  (surv_ready),
    .surv_cand   (surv_cand),
    .surv_metric (surv_metric),
    .start_valid (dec_start_valid),
    .start_ready (dec_start_ready),
    .start_cand  (dec_start_cand),
    .drop_valid  (drop_valid),
    .drop_ready  (drop_ready),
    .drop_result (drop_result),
    .free_valid  (sched_free_valid),
    .free_slot   (sched_free_slot),
    .ev_drop     (ev_deadline_drop)
  );

  // FULL DECODER AND TRACEBACK
  logic        dec_res_valid;
  logic        dec_res_ready;
  result_t     dec_res_result;

  decoder #(
    .DEC_PES (DEC_PES)
  ) u_decoder (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start_valid (dec_start_valid),
    .start_ready (dec_start_ready),
    .start_cand  (dec_start_cand),
    .cb_req      (dec_cb_req),
    .cb_slot     (dec_cb_slot),
    .cb_row      (dec_cb_row),
    .cb_gnt      (dec_cb_gnt),
    .cb_valid    (dec_cb_valid),
    .cb_data0    (dec_cb_data0),
    .cb_data1    (dec_cb_data1),
    .map_req     (dec_map_req),
    .map_row     (dec_map_row),
    .map_gnt     (dec_map_gnt),
    .map_valid   (dec_map_valid),
    .map_rdata   (map_rdata),
    .crc_req     (dec_crc_req),
    .crc_row     (dec_crc_row),
    .crc_gnt     (dec_crc_gnt),
    .crc_valid   (dec_crc_valid),
    .tb_crc_req  (tb_crc_req),
    .tb_crc_row  (tb_crc_row),
    .tb_crc_gnt  (tb_crc_gnt),
    .tb_crc_valid(tb_crc_valid),
    .crc_rdata   (crc_rdata),
    .free_valid  (dec_free_valid),
    .free_slot   (dec_free_slot),
    .busy        (dec_busy),
    .res_valid   (dec_res_valid),
    .res_ready   (dec_res_ready),
    .res_result  (dec_res_result)
  );

  // OUTPUT
  logic res_valid_q;

  output_unit u_output_unit (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_res_valid),
    .dec_ready    (dec_res_ready),
    .dec_result   (dec_res_result),
    .stop_valid   (pre_stop_valid),
    .stop_ready   (pre_stop_ready),
    .stop_result  (pre_stop_result),
    .drop_valid   (drop_valid),
    .drop_ready   (drop_ready),
    .drop_result  (drop_result),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_result   (exp_result),
    .res_valid    (res_valid_q),
    .res_ready    (res_ready & core_open),
    .res_data     (res_data),
    .ev_result    (ev_result)
  );

  assign res_valid = res_valid_q & core_open;

endmodule
