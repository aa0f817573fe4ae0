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
--- a/rtl/apb_regfile.sv
+++ b/rtl/apb_regfile.sv
@@ -141,18 +141,24 @@
 
   // COMMAND OUTCOME
   // FLT_* and CNT_* show the core's last pop and snapshot once a command of
-  // that kind has ended here, and read 0 after an APB reset or an abort.
+  // that kind has ended here, and read 0 after a core reset or an abort. They
+  // are kept through an APB reset, since software cannot yet have seen a pop
+  // that ended shortly before it.
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
+      aborted <= 1'b0;
+    end else if (cmd_write) begin
+      aborted <= 1'b0;
+    end else if (cmd_aborted) begin
+      aborted <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (core_reset_seen) begin
       flt_loaded <= 1'b0;
       cnt_loaded <= 1'b0;
-      aborted <= 1'b0;
     end else begin
-      if (cmd_write) begin
-        aborted <= 1'b0;
-      end else if (cmd_aborted) begin
-        aborted <= 1'b1;
-      end
       if (pending_op == OP_POP) begin
         if (cmd_finished) begin
           flt_loaded <= 1'b1;
