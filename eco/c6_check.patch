--- a/rtl/status_crossing.sv
+++ b/rtl/status_crossing.sv
@@ -98,4 +98,15 @@
   // CHECKS
   held_stable: assert property (@(posedge clk) offer && $past(offer) |-> $stable(held));
 
+  // A capture must take a bundle that held kept over the last two clk edges,
+  // the two-edge rule of the qualified crossing. The two registers feed only
+  // this check, so synthesis removes them.
+  logic [WIDTH-1:0] held_before;   // held before the last clk edge
+  logic             held_changed;  // held changed at the clk edge before that
+  always_ff @(posedge clk) begin
+    held_before <= held;
+    held_changed <= held !== held_before;
+  end
+  held_settled: assert property (@(posedge pclk) disable iff ($time < 500) capture |-> held === held_before && held_changed === 1'b0);
+
 endmodule
