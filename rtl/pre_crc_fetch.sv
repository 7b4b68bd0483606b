// CRC table reader: preset row first, then the pattern rows that the candidate's K uses.
module pre_crc_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // new candidate, preset row of size_idx
  input  logic        active,
  input  logic [5:0]  size_idx,

  // TABLE PORT
  output logic        crc_req,
  output logic [7:0]  crc_row,
  input  logic        crc_gnt,
  input  logic        crc_valid,
  input  logic [31:0] crc_rdata,

  // PRESET
  output logic        preset_done,
  output logic [23:0] preset,

  // NEXT INFORMATION BIT
  output logic        head_valid,
  output logic [23:0] head_column,
  output logic [4:0]  head_distance,
  output logic        head_parity,
  input  logic        pop
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PRESET,
    PHASE_WAIT,
    PHASE_SCAN
  } phase_e;

  phase_e      phase;
  logic [7:0]  row;
  logic [7:0]  threshold;          // 164 - K
  logic [1:0]  in_flight;
  logic        raw_valid;
  logic [31:0] raw;

  // FIFO
  logic [DEPTH-1:0][29:0] entries;
  logic [1:0]             read_ptr;
  logic [1:0]             write_ptr;
  logic [2:0]             count;
  logic                   push;
  logic                   exhausted;

  assign exhausted = (row == 8'd164) && (in_flight == 2'd0) && !raw_valid;

  // REQUESTS
  always_comb begin
    crc_req = 1'b0;
    crc_row = row;
    if (!active) begin
      crc_req = 1'b0;
    end else if (phase == PHASE_PRESET) begin
      crc_req = 1'b1;
      crc_row = 8'd164 + {2'b00, size_idx};
    end else if (phase == PHASE_SCAN && row != 8'd164
                 && ({1'b0, count} + {2'b00, in_flight} + {3'b000, raw_valid}) < 4'(DEPTH)) begin
      crc_req = 1'b1;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      in_flight <= '0;
      raw_valid <= 1'b0;
      preset_done <= 1'b0;
    end else if (start) begin
      phase <= PHASE_PRESET;
      in_flight <= '0;
      raw_valid <= 1'b0;
      preset_done <= 1'b0;
      row <= '0;
    end else if (!active) begin
      phase <= PHASE_IDLE;
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= crc_valid;
      if (crc_valid)
        raw <= crc_rdata;
      if (phase == PHASE_SCAN)
        in_flight <= in_flight + {1'b0, crc_req && crc_gnt} - {1'b0, crc_valid};
      if (phase == PHASE_PRESET && crc_req && crc_gnt)
        phase <= PHASE_WAIT;
      if (phase == PHASE_SCAN && crc_req && crc_gnt)
        row <= row + 8'd1;
      if (phase == PHASE_WAIT && raw_valid) begin
        preset <= raw[23:0];
        threshold <= 8'd164 - raw[31:24];
        preset_done <= 1'b1;
        phase <= PHASE_SCAN;
      end
    end
  end

  // PATTERN ROWS OF THIS K
  assign push = (phase == PHASE_SCAN) && raw_valid && (raw[31:24] >= threshold);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entries[write_ptr] <= {raw[31:24] >= 8'd140, 5'(8'd163 - raw[31:24]), raw[23:0]};
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop && count != 3'd0)
        read_ptr <= read_ptr + 2'd1;
      count <= count + {2'b00, push} - {2'b00, pop && count != 3'd0};
    end
  end

  // A map with more ones than the CRC table has rows gets columns of zero.
  assign head_valid = (count != 3'd0) || (phase == PHASE_SCAN && exhausted);
  assign head_column = (count != 3'd0) ? entries[read_ptr][23:0] : 24'd0;
  assign head_distance = entries[read_ptr][28:24];
  assign head_parity = (count != 3'd0) && entries[read_ptr][29];

endmodule
