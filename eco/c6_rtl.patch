--- a/rtl/atu_top.sv
+++ b/rtl/atu_top.sv
@@ -646,7 +646,6 @@
     .WIDTH (STATUS_WIDTH)
   ) u_status_crossing (
     .clk               (clk),
-    .core_reset        (core_reset),
     .status_live       (status_live),
     .core_reset_flag   (core_reset_flag),
     .log_nonempty      (log_nonempty),
--- a/rtl/status_crossing.sv
+++ b/rtl/status_crossing.sv
@@ -4,7 +4,6 @@
 ) (
   // CORE SIDE
   input  logic             clk,
-  input  logic             core_reset,
   input  logic [WIDTH-1:0] status_live,
   input  logic             core_reset_flag,
   input  logic             log_nonempty,
@@ -32,12 +31,11 @@
     .q   (taken_seen)
   );
 
-  // Each side of the handshake takes its own reset only, so a reset of one
-  // domain alone restarts the round trip without losing the held bundle.
+  // The offer takes no core reset. Dropping an offer that the APB side may
+  // still capture would let held reload under that capture, so a core reset
+  // lets the round trip run on. The APB reset clears taken, which starts it.
   always_ff @(posedge clk) begin
-    if (core_reset) begin
-      offer <= 1'b0;
-    end else if (taken_seen) begin
+    if (taken_seen) begin
       offer <= 1'b0;
     end else begin
       offer <= 1'b1;
