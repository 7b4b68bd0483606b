// Shared types and constants of the polar blind decoder.
package pdec_pkg;

  // SIZES
  localparam int LLR_W      = 8;
  localparam int SLOTS      = 16;
  localparam int SLOT_W     = 4;
  localparam int TAG_W      = 8;
  localparam int PAYLOAD_W  = 140;
  localparam int CRC_W      = 24;
  localparam int PRE_METRIC_W = 16;      // 512 leaves of 127 stay below 2^16
  localparam int DEC_METRIC_W = 16;
  localparam int PRE_PENALTY_W = 15;     // a pruned node has at most 256 leaves
  localparam int PRE_METRIC_REG_W = 10;  // PRE_METRIC, saturated
  localparam int RES_METRIC_W = 9;
  localparam int TIME_W     = 16;
  localparam int TIME_PRESCALE = 16;      // core cycles per time unit
  localparam int CRC_PATTERN_ROWS = 164;  // rows of the shared interleaver pattern

  // MOTHER CODE
  typedef enum logic [1:0] {
    CODE_128 = 2'd0,
    CODE_256 = 2'd1,
    CODE_512 = 2'd2,
    CODE_RSV = 2'd3                       // taken as 512
  } code_e;

  // RESULT STATUS
  typedef enum logic [2:0] {
    ST_DECODED  = 3'd0,
    ST_CRC_FAIL = 3'd1,
    ST_STOPPED  = 3'd2,
    ST_DROPPED  = 3'd3,
    ST_EXPIRED  = 3'd4
  } status_e;

  // DESCRIPTOR AS STORED (46 bits, tag kept apart)
  typedef struct packed {
    logic [15:0] deadline;
    logic [15:0] rnti;
    logic [5:0]  size_idx;
    logic [5:0]  map_idx;
    logic [1:0]  code;
  } desc_t;

  // CANDIDATE IN FLIGHT
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0]  tag;
    desc_t             desc;
  } cand_t;

  // RESULT WORD
  typedef struct packed {
    logic [RES_METRIC_W-1:0] metric;
    status_e                 status;
    logic [TAG_W-1:0]        tag;
    logic [PAYLOAD_W-1:0]    payload;
  } result_t;

endpackage
