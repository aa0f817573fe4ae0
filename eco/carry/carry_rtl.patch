--- a/rtl/cmd_crossing.sv
+++ b/rtl/cmd_crossing.sv
@@ -82,15 +82,16 @@
   assign cmd_pending = (state != IDLE);
   assign pending_op = hold_op;
 
+  // An APB reset carries a command that is on its way, because the core may
+  // already have taken it. The command then ends as usual once the reset is
+  // over, and only a core reset ends it earlier.
   always_ff @(posedge pclk) begin
-    if (apb_reset) begin
+    cmd_finished <= 1'b0;
+    cmd_aborted <= 1'b0;
+    if (apb_reset && ((state == IDLE) || abort_now)) begin
       state <= IDLE;
       request <= 1'b0;
-      cmd_finished <= 1'b0;
-      cmd_aborted <= 1'b0;
     end else begin
-      cmd_finished <= 1'b0;
-      cmd_aborted <= 1'b0;
       case (state)
         IDLE: begin
           if (cmd_write) begin
@@ -120,7 +121,7 @@
           if (abort_now) begin
             state <= IDLE;
             cmd_aborted <= 1'b1;
-          end else if (!status_busy && (status_seq == hold_seq)) begin
+          end else if (!apb_reset && !status_busy && (status_seq == hold_seq)) begin
             state <= IDLE;
             cmd_finished <= 1'b1;
           end
