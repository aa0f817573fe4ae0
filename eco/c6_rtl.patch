--- a/rtl/status_crossing.sv
+++ b/rtl/status_crossing.sv
@@ -32,12 +32,11 @@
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
