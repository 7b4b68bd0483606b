--- a/rtl/predecoder.sv
+++ b/rtl/predecoder.sv
@@ -35,7 +35,7 @@
   input  logic [31:0]  crc_rdata,
 
   // REGISTERS
-  input  logic [9:0]   stop_threshold,   // metric stop in B1, read by no base cell
+  input  logic [9:0]   stop_threshold,
   output logic [9:0]   better_metric,
   output logic         busy,
 
@@ -762,14 +762,16 @@
   assign better_metric = better_metric_q;
 
   // METRIC STOP ENTRY
-  // A reserved kit flop on this clock, its D held low by a tie cell. B1 moves D
-  // to a compare of better_metric_q against the threshold built from spare
-  // cells, so the flop and its join into the stop rule cost B1 no cell. The
-  // compare has a whole cycle, because better_metric_q is cleared when a
-  // candidate starts, many cycles ahead of its first parity step.
+  // The reserved kit flop registers the compare of better_metric_q against the
+  // threshold, which the layout builds from spare cells. The tie cell stays,
+  // with no load. The compare has a whole cycle, because better_metric_q is
+  // cleared when a candidate starts, many cycles ahead of its first parity step.
   logic metric_tie;
   logic metric_over_n;
   logic metric_over;
+  logic metric_above;
+
+  assign metric_above = better_metric_q > stop_threshold;
 
   TIELOx1_ASAP7_75t_R u_metric_tie (
     .L (metric_tie)
@@ -780,7 +782,7 @@
     .INVERT (1'b1)
   ) u_metric_over (
     .clk (gclk),
-    .d   (metric_tie),
+    .d   (metric_above),
     .q   (metric_over),
     .pin (metric_over_n)
   );
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -149,10 +149,11 @@
   end
 
   // STATUS
-  // bit 2 is reserved for the B1 deadline flag and reads 0
+  // bit 2 is the deadline flag
   logic       status_read;
   logic       status_write;
   logic [1:0] status;
+  logic       deadline_flag;
 
   assign status_read  = access & ~xreg_wr & sel_status;
   assign status_write = write & sel_status;
@@ -173,6 +174,15 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      deadline_flag <= 1'b0;
+    else if (ev_deadline_drop)
+      deadline_flag <= 1'b1;
+    else if (status_write && xreg_wdata[2])
+      deadline_flag <= 1'b0;
+  end
+
   // CONTROL REGISTERS
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -376,7 +386,7 @@
     if (sel_id)
       read_value = BLOCK_ID;
     if (status_read)
-      read_value = {30'd0, status};
+      read_value = {29'd0, deadline_flag, status};
     if (sel_stop)
       read_value = {22'd0, stop_threshold};
     if (sel_dec_time)
--- a/tb/pdec_tb_pkg.sv
+++ b/tb/pdec_tb_pkg.sv
@@ -4,7 +4,7 @@
 package pdec_tb_pkg;
 
   // STEPPING
-  localparam bit B1 = 1'b0;
+  localparam bit B1 = 1'b1;
 
   // REGISTERS
   localparam logic [15:0] REG_ID             = 16'h000;
