// Candidate LLR buffer: two SRAMs shared by both decoders and ingest.
module cand_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGEST WRITE
  input  logic         wr_req,
  input  logic         wr_sram,
  input  logic [3:0]   wr_slot,
  input  logic [3:0]   wr_row,
  input  logic [127:0] wr_data,
  output logic         wr_gnt,

  // PRE-DECODER READ
  input  logic         pre_req,
  input  logic [3:0]   pre_slot,
  input  logic [3:0]   pre_row,
  output logic         pre_gnt,
  output logic         pre_valid,
  output logic [127:0] pre_data0,
  output logic [127:0] pre_data1,

  // FULL-DECODER READ
  input  logic         dec_req,
  input  logic [3:0]   dec_slot,
  input  logic [3:0]   dec_row,
  output logic         dec_gnt,
  output logic         dec_valid,
  output logic [127:0] dec_data0,
  output logic [127:0] dec_data1
);

  // ARBITER
  logic       read_any;
  logic [7:0] read_addr;
  logic [7:0] addr;

  assign dec_gnt  = dec_req;
  assign pre_gnt  = pre_req & ~dec_req;
  assign read_any = dec_req | pre_req;
  assign wr_gnt   = wr_req & ~read_any;

  assign read_addr = dec_req ? {dec_slot, dec_row} : {pre_slot, pre_row};
  assign addr      = read_any ? read_addr : {wr_slot, wr_row};

  // SRAMS
  logic         ce0;
  logic         ce1;
  logic [127:0] rdata0;
  logic [127:0] rdata1;

  assign ce0 = read_any | (wr_req & ~wr_sram);
  assign ce1 = read_any | (wr_req & wr_sram);

  sram_256x128 u_sram_cand0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (ce0),
    .test_enable  (scan_en),
    .ce    (ce0),
    .we    (~read_any),
    .addr  (addr),
    .wdata (wr_data),
    .rdata (rdata0)
  );

  sram_256x128 u_sram_cand1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (ce1),
    .test_enable  (scan_en),
    .ce    (ce1),
    .we    (~read_any),
    .addr  (addr),
    .wdata (wr_data),
    .rdata (rdata1)
  );

  // READ PIPELINE
  logic pre_read_q;
  logic dec_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_read_q <= 1'b0;
      dec_read_q <= 1'b0;
      pre_valid  <= 1'b0;
      dec_valid  <= 1'b0;
    end else begin
      pre_read_q <= pre_gnt;
      dec_read_q <= dec_gnt;
      pre_valid  <= pre_read_q;
      dec_valid  <= dec_read_q;
    end
  end

  // CAPTURE REGISTERS
  always_ff @(posedge clk) begin
    if (pre_read_q) begin
      pre_data0 <= rdata0;
      pre_data1 <= rdata1;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_read_q) begin
      dec_data0 <= rdata0;
      dec_data1 <= rdata1;
    end
  end

  // OPERAND ISOLATION
  pre_capture_own_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(pre_gnt, 2) |-> $stable({pre_data0, pre_data1})
  );

  dec_capture_own_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(dec_gnt, 2) |-> $stable({dec_data0, dec_data1})
  );

endmodule
