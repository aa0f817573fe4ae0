--- a/tb/atu_top_tb.sv
+++ b/tb/atu_top_tb.sv
@@ -220,6 +220,7 @@
   int     core_reset_edges;
   int     apb_reset_edges;
   bit     ports_opening = 1'b0;
+  longint open_captures;
   int     open_edges;
   bit     port_open [PORTS];
   int     core_resets;
@@ -366,8 +367,10 @@
         if (!port_open[n])
           fail($sformatf("port %0d not open %0d cycles after rst_n rose", n, OPEN_CYCLES));
       ports_opening = 1'b0;
+      open_captures = captures();
     end else if (port_open.and() == 1'b1) begin
       ports_opening = 1'b0;
+      open_captures = captures();
     end
   endfunction
 
@@ -1667,6 +1670,13 @@
     probe(34'h5008, 12'h1, 1'b0);
     drain_probes();
 
+    // status crossing
+    exercise_status_fields();
+    access_after_reset(1'b1, 1'b0);
+    core_reset_at_capture(1'b0, 1);
+    core_reset_at_capture(1'b0, 2);
+    set_traffic(MODE_RANDOM);
+
     sweep_resets(1'b1, 1'b0, 12);
     sweep_cycles(1'b1, 1'b0, 12);
     set_traffic(MODE_IDLE);
@@ -1775,11 +1785,9 @@
   endtask
 
   // STATUS LOOP
-  // The bench runs the status handshake from the two reset pins exactly as the
+  // The bench runs the status handshake from the APB reset pin exactly as the
   // crossing does, so that a reset can be aimed at a cycle of a status return.
-  logic [1:0]  loop_rst_n;
-  logic [47:0] loop_history;
-  logic        loop_core_reset;
+  // A core reset leaves the round trip running.
   logic [1:0]  loop_taken_seen;
   logic        loop_offer;
   logic [1:0]  loop_presetn;
@@ -1788,14 +1796,12 @@
   logic        loop_taken;
   longint      loop_capture_ps;         // last pclk edge that took the bundle
   longint      loop_period_ps;          // from the capture before it
+  longint      loop_captures = 0;
   realtime     loop_now;
 
   always @(posedge clk) begin
-    loop_rst_n <= {loop_rst_n[0], rst_n};
-    loop_history <= {loop_history[46:0], loop_rst_n[1]};
-    loop_core_reset <= !(&loop_history[47:32]);
     loop_taken_seen <= {loop_taken_seen[0], loop_taken};
-    loop_offer <= !loop_core_reset && !loop_taken_seen[1];
+    loop_offer <= !loop_taken_seen[1];
   end
 
   always @(posedge pclk) begin
@@ -1807,9 +1813,15 @@
       loop_now = $realtime;
       loop_period_ps = longint'(loop_now * 1000.0) - loop_capture_ps;
       loop_capture_ps = longint'(loop_now * 1000.0);
+      loop_captures++;
     end
   end
 
+  // Captures so far, from the copy
+  function automatic longint captures();
+    return loop_captures;
+  endfunction
+
   // TRANSFER CYCLES
   // Edges are counted from the RTL: the request through two clk flops and the
   // accepting edge, start and settling, the acknowledge through two pclk flops,
@@ -2109,6 +2121,168 @@
       snapshot_across_reset(core, apb, index);
   endtask
 
+  // STATUS CROSSING AROUND RESETS
+  // Every field of the bundle takes new values: both results, pops from
+  // several ports, and snapshots of ports that stalled and dropped records.
+  task automatic exercise_status_fields();
+    segment_t segment;
+    record_t  records [$];
+
+    set_traffic(MODE_IDLE);
+    drain_ports();
+    fault_burst(8'hFF, 2);
+    set_traffic(MODE_RANDOM);
+    segment = make_segment(34'h3000, 35'h40, 36'h300, 1'b1, 1'b1);
+    insert(segment, insert_result(segment));
+    insert(segment, RESULT_DUPLICATE);
+    set_traffic(MODE_IDLE);
+    drain_ports();
+    check_counters(1'b0);
+    drain_log(records);
+  endtask
+
+  // A reset in mid-traffic, STATUS in the first cycle after it, then CMD
+  // writes, which are refused until fresh status has crossed
+  task automatic access_after_reset(bit core, bit apb);
+    status_t     status;
+    logic [31:0] data;
+    bit          slverr;
+    bit          ended;
+    bit          accepted;
+    bit          ready_seen;
+    bit          seq;
+    bit          fresh_possible;
+    longint      captures_at_end;
+    longint      counters [4];
+    int          refusals;
+    int          reads;
+    realtime     reset_end;
+    string       name;
+
+    name = core && apb ? "rst_n+presetn" : core ? "rst_n" : "presetn";
+    port_mode[0] = MODE_IDLE;
+    for (int n = 1; n < PORTS; n++)
+      port_mode[n] = MODE_RANDOM;
+    wait_command_port(status);
+    wait_clk(29);
+    #(0.37);
+    if (core && apb)
+      both_reset_pulse();
+    else if (core)
+      core_reset_pulse();
+    else
+      apb_reset_pulse();
+    reset_end = $realtime;
+    captures_at_end = captures();
+
+    // STATUS in the first cycle
+    apb_access(1'b0, REG_STATUS, 32'h0, 1'b1, data, slverr, ended);
+    if (!ended || slverr)
+      fail($sformatf("STATUS read in the first cycle after %0s: ended %0d error %0d", name, ended, slverr));
+    if (data[1])
+      fail($sformatf("STATUS.ready set in the first cycle after %0s", name));
+    if (core && !data[2])
+      fail("STATUS.core_reset clear in the first cycle after rst_n");
+    if (!core && (data[2] || int'(data[16+:LEVELS]) != table_count[table_now]))
+      fail($sformatf("STATUS after presetn alone shows core_reset %0d count %0d, table holds %0d", data[2],
+                     data[16+:LEVELS], table_count[table_now]));
+
+    // CMD refused until two captures after the reset, and after the table clear
+    // of a core reset, then taken as soon as STATUS shows ready
+    ready_seen = 1'b0;
+    refusals = 0;
+    forever begin
+      apb_access(1'b1, REG_CMD, {25'b0, 3'd0, 1'b0, 3'(OP_SNAPSHOT)}, 1'b0, data, slverr, ended);
+      accepted = ended && !slverr;
+      fresh_possible = captures() - captures_at_end >= 2 && (!core || (!ports_opening && captures() - open_captures >= 2));
+      if (accepted && !fresh_possible)
+        fail($sformatf("CMD taken %0d captures after %0s, before fresh status could cross",
+                       captures() - captures_at_end, name));
+      if (!accepted && ready_seen)
+        fail($sformatf("CMD refused after STATUS showed ready, %0s", name));
+      if (accepted) begin
+        command_time = apb_end_time;
+        break;
+      end
+      refusals++;
+      if (refusals > 300) begin
+        fail($sformatf("CMD still refused %0d writes after %0s", refusals, name));
+        return;
+      end
+      read_status(status);
+      ready_seen = status.valid && status.ready && !status.busy && !status.core_reset;
+      seq = !status.seq;
+    end
+
+    // the snapshot ends with its own result and the bench's counts
+    reads = 0;
+    forever begin
+      read_status(status);
+      if (status.valid && !status.busy)
+        break;
+      reads++;
+      if (reads > 150) begin
+        fail($sformatf("snapshot taken after %0s never ended", name));
+        return;
+      end
+    end
+    if (status.result == RESULT_ABORTED || (ready_seen && status.seq != seq))
+      fail($sformatf("snapshot taken after %0s ended with result %0d seq %0d", name, status.result, status.seq));
+    for (int i = 0; i < 4; i++) begin
+      reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
+      counters[i] = data;
+    end
+    if (counters[0] != count_lookups[0] || counters[1] != count_faults[0] || counters[3] > counters[1]
+        || (stalls_known && counters[2] != count_stalls[0]))
+      fail($sformatf("snapshot taken after %0s: %0d lookups %0d faults %0d stalls, expected %0d %0d %0d", name,
+                     counters[0], counters[1], counters[2], count_lookups[0], count_faults[0], count_stalls[0]));
+    $display("ACCESS after %0s: CMD refused %0d times, taken %0.3f ns and %0d captures after the reset ended%0s", name,
+             refusals, command_time - reset_end, captures() - captures_at_end, ready_seen ? ", STATUS showed ready" : "");
+  endtask
+
+  // Core reset timed from a capture of the crossing. Were the offer dropped by
+  // the reset, held would reload on the 38th clk edge after the fall (two
+  // synchronizer flops, 32 cycles of drain, the sequencer, the offer), and the
+  // fall is placed so that this edge is the last (edges_before 1) or second
+  // last (2) before a capture.
+  localparam int RELOAD_EDGE = 38;
+
+  task automatic core_reset_at_capture(bit apb, int edges_before);
+    segment_t segment;
+    status_t  status;
+    longint   period;
+    longint   clk_ps;
+    longint   capture_ps;
+    longint   reload_ps;
+    longint   fall_ps;
+    longint   now_ps;
+    realtime  now;
+
+    segment = make_segment(34'h2000 + 34'(edges_before) * 34'h40, 35'h10, 36'h20, 1'b1, 1'b1);
+    insert(segment, insert_result(segment));
+    wait_command_port(status);
+
+    period = 12 * longint'(pclk_period * 500.0);
+    clk_ps = 2 * longint'(clk_period * 500.0);
+    capture_ps = loop_capture_ps;
+    now = $realtime;
+    now_ps = longint'(now * 1000.0);
+    do begin
+      capture_ps += period;
+      reload_ps = clk_edge_after(capture_ps - clk_ps - 1, 1) - longint'(edges_before - 1) * clk_ps;
+      fall_ps = reload_ps - longint'(RELOAD_EDGE - 1) * clk_ps - clk_ps / 2;
+    end while (fall_ps < now_ps + 1000);
+    $display("RESET %0s aimed at %0.3f ns, a reload %0d clk edge(s) before the capture at %0.3f ns",
+             apb ? "rst_n+presetn" : "rst_n", real'(fall_ps) / 1000.0, edges_before, real'(capture_ps) / 1000.0);
+
+    #(real'(fall_ps - now_ps) / 1000.0);
+    if (apb)
+      both_reset_pulse();
+    else
+      core_reset_pulse();
+    check_after_core_reset();
+  endtask
+
   task automatic test_reset_apb();
     status_t     status;
     logic [31:0] data;
@@ -2181,6 +2355,11 @@
     end
     set_traffic(MODE_RANDOM);
 
+    // status crossing
+    exercise_status_fields();
+    access_after_reset(1'b0, 1'b1);
+    set_traffic(MODE_RANDOM);
+
     sweep_resets(1'b0, 1'b1, 12);
     sweep_cycles(1'b0, 1'b1, 12);
     set_traffic(MODE_IDLE);
@@ -2223,6 +2402,14 @@
     #(0.66);
     both_reset_pulse();
     check_after_core_reset();
+
+    // status crossing
+    exercise_status_fields();
+    access_after_reset(1'b1, 1'b1);
+    core_reset_at_capture(1'b1, 1);
+    core_reset_at_capture(1'b1, 2);
+    set_traffic(MODE_RANDOM);
+
     sweep_resets(1'b1, 1'b1, 6);
     sweep_cycles(1'b1, 1'b1, 6);
     set_traffic(MODE_IDLE);
@@ -2379,3 +2566,4 @@
   end
 
 endmodule
+
