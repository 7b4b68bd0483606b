// Register port front end on clk_reg: four-phase host handshake into the core crossing.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // HOST
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        core_req,
  output logic        core_wr,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_notice      // clk_core level, high around a core reset
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_seen;

  // reset to 1, so that after a reset of clk_reg alone no request starts
  // before an acknowledge still high from the core has been seen to fall
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // CORE RESET NOTICE
  logic notice_seen;

  // reset to 1 for the same reason, in case the core is in reset too
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_notice_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_notice),
    .q     (notice_seen)
  );

  // HANDSHAKE
  // An access that the core has not acknowledged when the notice arrives is
  // withdrawn and held. It is sent again once the notice and the acknowledge
  // are both low, because the core reset may have undone it.
  logic start;
  logic finish;
  logic held;
  logic resend;

  assign start  = reg_req & ~reg_ack & ~core_req & ~held & ~ack_seen & ~notice_seen;
  assign finish = core_req & ack_seen & ~notice_seen;
  assign resend = held & ~ack_seen & ~notice_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      reg_ack  <= 1'b0;
      held     <= 1'b0;
    end else begin
      if (start || resend)
        core_req <= 1'b1;
      else if (ack_seen || notice_seen)
        core_req <= 1'b0;

      if (core_req && notice_seen)
        held <= 1'b1;
      else if (resend)
        held <= 1'b0;

      if (finish)
        reg_ack <= 1'b1;
      else if (!reg_req && !ack_seen)
        reg_ack <= 1'b0;
    end
  end

  // HELD ACCESS
  always_ff @(posedge clk) begin
    if (start) begin
      core_wr    <= reg_wr;
      core_addr  <= reg_addr;
      core_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (finish)
      reg_rdata <= core_rdata;
  end

endmodule
