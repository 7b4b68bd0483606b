// Bit-type map and CRC table, each behind its own fixed-priority arbiter.
module tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MAP READS
  input  logic         pre_map_req,
  input  logic [5:0]   pre_map_row,
  output logic         pre_map_gnt,
  output logic         pre_map_valid,
  input  logic         dec_map_req,
  input  logic [5:0]   dec_map_row,
  output logic         dec_map_gnt,
  output logic         dec_map_valid,
  output logic [255:0] map_rdata,

  // MAP WRITE
  input  logic         map_wr_req,
  input  logic [5:0]   map_wr_row,
  input  logic [255:0] map_wr_data,
  output logic         map_wr_done,

  // CRC READS
  input  logic         pre_crc_req,
  input  logic [7:0]   pre_crc_row,
  output logic         pre_crc_gnt,
  output logic         pre_crc_valid,
  input  logic         dec_crc_req,
  input  logic [7:0]   dec_crc_row,
  output logic         dec_crc_gnt,
  output logic         dec_crc_valid,
  input  logic         tb_crc_req,
  input  logic [7:0]   tb_crc_row,
  output logic         tb_crc_gnt,
  output logic         tb_crc_valid,
  output logic [31:0]  crc_rdata,

  // CRC WRITE
  input  logic         crc_wr_req,
  input  logic [7:0]   crc_wr_row,
  input  logic [31:0]  crc_wr_data,
  output logic         crc_wr_done
);

  // MAP ARBITER
  logic       map_read;
  logic [5:0] map_addr;

  assign dec_map_gnt = dec_map_req;
  assign pre_map_gnt = pre_map_req & ~dec_map_req;
  assign map_read    = dec_map_req | pre_map_req;
  assign map_wr_done = map_wr_req & ~map_read;

  always_comb begin
    if (dec_map_req)
      map_addr = dec_map_row;
    else if (pre_map_req)
      map_addr = pre_map_row;
    else
      map_addr = map_wr_row;
  end

  sram_64x256 u_sram_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (map_read | map_wr_req),
    .test_enable  (scan_en),
    .ce    (map_read | map_wr_req),
    .we    (~map_read),
    .addr  (map_addr),
    .wdata (map_wr_data),
    .rdata (map_rdata)
  );

  // CRC ARBITER
  logic       crc_read;
  logic [7:0] crc_addr;

  assign dec_crc_gnt = dec_crc_req;
  assign pre_crc_gnt = pre_crc_req & ~dec_crc_req;
  assign tb_crc_gnt  = tb_crc_req & ~dec_crc_req & ~pre_crc_req;
  assign crc_read    = dec_crc_req | pre_crc_req | tb_crc_req;
  assign crc_wr_done = crc_wr_req & ~crc_read;

  always_comb begin
    if (dec_crc_req)
      crc_addr = dec_crc_row;
    else if (pre_crc_req)
      crc_addr = pre_crc_row;
    else if (tb_crc_req)
      crc_addr = tb_crc_row;
    else
      crc_addr = crc_wr_row;
  end

  sram_256x32 u_sram_crc (
    .clk          (clk),
    .rst_n        (rst_n),
    .clock_enable (crc_read | crc_wr_req),
    .test_enable  (scan_en),
    .ce    (crc_read | crc_wr_req),
    .we    (~crc_read),
    .addr  (crc_addr),
    .wdata (crc_wr_data),
    .rdata (crc_rdata)
  );

  // READ DATA VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_map_valid <= 1'b0;
      dec_map_valid <= 1'b0;
      pre_crc_valid <= 1'b0;
      dec_crc_valid <= 1'b0;
      tb_crc_valid  <= 1'b0;
    end else begin
      pre_map_valid <= pre_map_gnt;
      dec_map_valid <= dec_map_gnt;
      pre_crc_valid <= pre_crc_gnt;
      dec_crc_valid <= dec_crc_gnt;
      tb_crc_valid  <= tb_crc_gnt;
    end
  end

endmodule
