--- a/rtl/predecoder.sv
+++ b/rtl/predecoder.sv
@@ -727,10 +727,20 @@
   assign better_metric = better_metric_q;
 
   // STOP DECISION
-  // Stop once both surviving children have failed a parity check.
-  assign stop_decision = l2_now && l2_parity
-                      && |(rank0 & (child_failed_q | child_inactive_q))
-                      && |(rank1 & (child_failed_q | child_inactive_q));
+  // Stop once both surviving children have failed a parity check, or at a parity step
+  // when the better metric is above the threshold. The compare is registered on the
+  // free-running clock, because a 10-bit ripple compare does not fit the cycle ahead of
+  // the stop decision. It stays exact because better_metric_q is loaded only at a
+  // level-2 step and l2_now is never high two cycles in a row.
+  logic metric_over_q;
+
+  always_ff @(posedge clk)
+    metric_over_q <= better_metric_q > stop_threshold;
+
+  assign stop_decision = (l2_now && l2_parity
+                          && |(rank0 & (child_failed_q | child_inactive_q))
+                          && |(rank1 & (child_failed_q | child_inactive_q)))
+                      || (l2_now && l2_parity && metric_over_q);
 
   always_ff @(posedge gclk) begin
     if (starting) begin
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -137,10 +137,11 @@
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
@@ -161,6 +162,15 @@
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
     if (!rst_n) begin
@@ -276,7 +286,7 @@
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
