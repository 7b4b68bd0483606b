`ifndef PDEC_TB_PKG_SV
`define PDEC_TB_PKG_SV

package pdec_tb_pkg;

  // STEPPING
  localparam bit B1 = 1'b0;

  // REGISTERS
  localparam logic [15:0] REG_ID             = 16'h000;
  localparam logic [15:0] REG_STATUS         = 16'h004;
  localparam logic [15:0] REG_STOP_THRESHOLD = 16'h008;
  localparam logic [15:0] REG_DEC_TIME       = 16'h00C;
  localparam logic [15:0] REG_TIME           = 16'h010;
  localparam logic [15:0] REG_PRE_METRIC     = 16'h014;
  localparam logic [15:0] REG_RESULTS        = 16'h018;
  localparam logic [15:0] REG_PERF           = 16'h01C;
  localparam logic [15:0] REG_MAP_ROW        = 16'h020;
  localparam logic [15:0] REG_CRC_ROW        = 16'h024;
  localparam logic [15:0] REG_CRC_DATA       = 16'h028;
  localparam logic [15:0] REG_MAP_DATA       = 16'h040;
  localparam logic [15:0] REG_UNLISTED       = 16'h0F0;

  // RESET VALUES
  localparam logic [31:0] ID_VALUE             = 32'h5044_4543;
  localparam logic [31:0] STOP_THRESHOLD_RESET = 32'h0000_03FF;
  localparam logic [31:0] DEC_TIME_RESET       = 32'h0078_1E0F;

  // STATUS BITS
  localparam logic [31:0] STATUS_DEADLINE = 32'h4;

  // RESULT STATUS
  localparam int ST_DECODED  = 0;
  localparam int ST_CRC_FAIL = 1;
  localparam int ST_STOPPED  = 2;
  localparam int ST_DROPPED  = 3;
  localparam int ST_EXPIRED  = 4;

  // ALLOWED OUTCOMES OF A DESCRIPTOR
  localparam int ALLOW_CASE    = 1;   // the case file's status, metric and payload
  localparam int ALLOW_DROPPED = 2;
  localparam int ALLOW_EXPIRED = 4;

  // DESCRIPTOR STATES IN THE MODEL
  localparam int DESC_WAITING = 0;
  localparam int DESC_SERVED  = 1;
  localparam int DESC_DONE    = 2;
  localparam int DESC_LOST    = 3;

  // CASE FILE LAYOUT
  localparam int CASE_LINES = 36;
  localparam int MAX_CASES  = 512;
  localparam int FILE_LINES = 1 + CASE_LINES * MAX_CASES;

  typedef struct {
    logic [63:0]  desc;
    int           status;
    logic [8:0]   metric;
    logic [9:0]   pre_metric;
    int           n;
    int           k;
    int           e;
    int           rate_match;
    bit           transmitted;
    logic [139:0] payload;
    bit           stepped;            // carries a B1 outcome at its own threshold
    logic [9:0]   threshold;
    int           b1_status;
    logic [8:0]   b1_metric;
    logic [9:0]   b1_pre_metric;
    int           beat_base;          // first beat in the bench's beat store
    string        group;
    int           number;
  } case_t;

  typedef struct {
    int           serial;
    int           case_index;         // -1 when no case stands behind it
    logic [63:0]  data;
    int           allow;
    int           ahead;              // deadline in time units from when it is offered
  } desc_item_t;

  typedef struct {
    logic         first;
    logic         last;
    logic [7:0]   tag;
    logic [127:0] data;
    int           after_serial;       // a first beat waits for this descriptor, -1 for none
  } beat_item_t;

  typedef struct {
    int           serial;
    int           case_index;
    logic [7:0]   tag;
    int           n;
    logic [15:0]  deadline;
    int           allow;
    int           state;
    longint       accept_cycle;
  } record_t;

  // DESCRIPTOR FIELDS
  function automatic int code_to_n(logic [1:0] code);
    case (code)
      2'd0:    return 128;
      2'd1:    return 256;
      default: return 512;
    endcase
  endfunction

  function automatic logic [63:0] desc_with(logic [63:0] desc, logic [7:0] tag, logic [15:0] deadline);
    logic [63:0] result;
    result = desc;
    result[7:0] = tag;
    result[53:38] = deadline;
    return result;
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_DECODED:  return "DECODED";
      ST_CRC_FAIL: return "CRC_FAIL";
      ST_STOPPED:  return "STOPPED";
      ST_DROPPED:  return "DROPPED";
      ST_EXPIRED:  return "EXPIRED";
      default:     return $sformatf("status %0d", status);
    endcase
  endfunction

endpackage

`endif
