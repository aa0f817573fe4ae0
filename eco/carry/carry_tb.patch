--- a/tb/atu_top_tb.sv
+++ b/tb/atu_top_tb.sv
@@ -1759,19 +1759,22 @@
 
     // After a core reset the next insert's fields go in while the table clears.
     // After presetn alone STATUS is read at once, as a stale count must show.
+    // An insert whose CMD write ended is carried through presetn alone and runs.
     segment.bound = segment.bound + 34'h10;
     if (core) begin
       write_segment(segment);
       check_after_core_reset();
     end else begin
       wait_command_port(status);
-      if (status.count == count_before + 1) begin
+      if (status.count == count_before + 1)
         table_commit();
-      end else begin
+      else
         table_abandon();
-        if (status.count != count_before)
-          fail($sformatf("count %0d after an APB reset during an insert into %0d", status.count, count_before));
-      end
+      if (accepted && (status.count != count_before + 1 || status.seq != seq || status.result != RESULT_OK))
+        fail($sformatf("insert carried through an APB reset ended with count %0d seq %0d result %0d, expected %0d, %0d and OK",
+                       status.count, status.seq, status.result, count_before + 1, seq));
+      if (!accepted && status.count != count_before)
+        fail($sformatf("count %0d after an APB reset during an insert into %0d", status.count, count_before));
     end
 
     // the next command is not confused with the last one, and the next step's fields follow it
@@ -1987,8 +1990,18 @@
            && record.level == events.size() - event_index - 1;
   endfunction
 
+  function automatic bit record_cleared(record_t record);
+    return !record.valid && !record.write && record.code == 0 && record.port == 0 && record.level == 0 && record.addr == 0;
+  endfunction
+
+  function automatic bit record_same(record_t first, record_t second);
+    return first.valid == second.valid && first.write == second.write && first.code == second.code
+           && first.port == second.port && first.level == second.level && first.addr == second.addr;
+  endfunction
+
   task automatic pop_across_reset(bit core, bit apb, int index);
     record_t      record;
+    record_t      shown;
     record_t      records [$];
     fault_event_t recorded [$];
     status_t      status;
@@ -1996,36 +2009,60 @@
     bit           seq;
     bit           finished;
     int           first;
+    int           result;
 
     load_log(2);
     first = log_taken;
     recorded = fault_events;
+    read_record(shown);
     wait_command_port(status);
     seq = !status.seq;
+    result = status.result;
     write_in_cycle(core, apb, index, 1'b1, 32'(OP_POP), accepted, finished);
 
-    // A pop that ended before the core reset keeps its record; one still pending ends as ABORTED
+    // A pop that ended before the core reset shows its record until the APB side
+    // sees the reset, which clears FLT_*; one still pending ends as ABORTED
     if (core && !apb && accepted) begin
       if (finished) begin
         read_status(status);
         if (status.result == RESULT_ABORTED)
           fail($sformatf("pop that ended before the core reset of cycle %0d reads ABORTED", index));
         read_record(record);
-        if (!record_is(record, recorded, first))
-          fail($sformatf("pop that ended before the core reset of cycle %0d shows port %0d addr %h level %0d",
-                         index, record.port, record.addr, record.level));
+        if (!record_is(record, recorded, first) && !record_cleared(record))
+          fail($sformatf("pop that ended before the core reset of cycle %0d shows %s", index, record_text(record)));
       end else begin
         wait_command_end(seq, status);
         if (status.result != RESULT_ABORTED)
           fail($sformatf("pop pending at the core reset of cycle %0d ended with result %0d", index, status.result));
       end
     end
-    if (apb)
-      expect_read(REG_FLT_INFO, 32'h0, "FLT_INFO after APB reset");
 
-    // the next pop takes the oldest record left
+    // After presetn alone a pop whose write ended is carried through the reset and
+    // shows its record once STATUS is ready, and otherwise FLT_* keep the last one
+    if (apb && !core) begin
+      wait_command_port(status);
+      read_record(record);
+      if (accepted) begin
+        if (status.seq != seq || status.result != result)
+          fail($sformatf("pop carried through the APB reset of cycle %0d ended with seq %0d result %0d, expected %0d and %0d",
+                         index, status.seq, status.result, seq, result));
+        if (!record_is(record, recorded, first))
+          fail($sformatf("pop carried through the APB reset of cycle %0d shows %s, expected %s", index,
+                         record_text(record), event_text(recorded, first)));
+        first++;
+      end else begin
+        if (status.seq == seq)
+          fail($sformatf("pop whose write the APB reset of cycle %0d cut off ran", index));
+        if (!record_same(record, shown))
+          fail($sformatf("FLT_* not kept through the APB reset of cycle %0d: %s, before it %s", index,
+                         record_text(record), record_text(shown)));
+      end
+    end
+
+    // the next pop takes the oldest record left, and after a core reset FLT_* read 0 until then
     if (core) begin
       check_after_core_reset();
+      expect_read(REG_FLT_INFO, 32'h0, "FLT_INFO after core reset");
       log_taken = 0;
       load_log(1);
       first = 0;
@@ -2035,8 +2072,6 @@
     pop_record(record);
     if (record_is(record, fault_events, first)) begin
       log_taken = first + 1;
-    end else if (!core && record_is(record, fault_events, first + 1)) begin
-      log_taken = first + 2;
     end else begin
       fail($sformatf("pop after the reset of cycle %0d shows valid %0d port %0d addr %h level %0d", index,
                      record.valid, record.port, record.addr, record.level));
@@ -2050,41 +2085,81 @@
     bit          accepted;
     bit          seq;
     bit          finished;
+    bit          cleared;
+    bit          kept;
+    int          result;
     longint      expected [3];
+    longint      shown [4];
     longint      counters [4];
     logic [31:0] data;
 
     port_shots[0]++;
     wait_clk(LATENCY + 6);
     expected = '{count_lookups[0], count_faults[0], count_stalls[0]};
+    for (int i = 0; i < 4; i++) begin
+      reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
+      shown[i] = data;
+    end
     wait_command_port(status);
     seq = !status.seq;
+    result = status.result;
     write_in_cycle(core, apb, index, 1'b1, 32'(OP_SNAPSHOT), accepted, finished);
 
-    // A snapshot that ended before the core reset keeps its counts
+    // A snapshot that ended before the core reset shows its counts until the APB
+    // side sees the reset, which clears CNT_*
     if (core && !apb && accepted) begin
       if (finished) begin
         read_status(status);
         if (status.result == RESULT_ABORTED)
           fail($sformatf("snapshot that ended before the core reset of cycle %0d reads ABORTED", index));
+        cleared = 1'b1;
+        kept = 1'b1;
         for (int i = 0; i < 3; i++) begin
           reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
-          if (data != 32'(expected[i]))
-            fail($sformatf("snapshot that ended before the core reset of cycle %0d: counter %0d reads %0d, expected %0d",
-                           index, i, data, expected[i]));
+          counters[i] = data;
+          cleared &= data == 0;
+          kept &= data == 32'(expected[i]);
         end
+        if (!cleared && !kept)
+          fail($sformatf("snapshot that ended before the core reset of cycle %0d shows %0d %0d %0d, expected %0d %0d %0d or 0",
+                         index, counters[0], counters[1], counters[2], expected[0], expected[1], expected[2]));
       end else begin
         wait_command_end(seq, status);
         if (status.result != RESULT_ABORTED)
           fail($sformatf("snapshot pending at the core reset of cycle %0d ended with result %0d", index, status.result));
       end
     end
-    if (apb)
-      expect_read(REG_CNT_LOOKUPS, 32'h0, "CNT_LOOKUPS after APB reset");
 
-    // the next snapshot shows the counts of its own cycle
+    // After presetn alone a snapshot whose write ended is carried through the reset
+    // and shows the counts of its cycle, and otherwise CNT_* keep the last ones
+    if (apb && !core) begin
+      wait_command_port(status);
+      for (int i = 0; i < 4; i++) begin
+        reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
+        counters[i] = data;
+      end
+      if (accepted) begin
+        if (status.seq != seq || status.result != result)
+          fail($sformatf("snapshot carried through the APB reset of cycle %0d ended with seq %0d result %0d, expected %0d and %0d",
+                         index, status.seq, status.result, seq, result));
+        for (int i = 0; i < 3; i++)
+          if (counters[i] != expected[i])
+            fail($sformatf("snapshot carried through the APB reset of cycle %0d: counter %0d reads %0d, expected %0d",
+                           index, i, counters[i], expected[i]));
+      end else begin
+        if (status.seq == seq)
+          fail($sformatf("snapshot whose write the APB reset of cycle %0d cut off ran", index));
+        for (int i = 0; i < 4; i++)
+          if (counters[i] != shown[i])
+            fail($sformatf("CNT_* not kept through the APB reset of cycle %0d: counter %0d reads %0d, before it %0d",
+                           index, i, counters[i], shown[i]));
+      end
+    end
+
+    // the next snapshot shows the counts of its own cycle, and after a core reset CNT_* read 0 until then
     if (core) begin
       check_after_core_reset();
+      expect_read(REG_CNT_LOOKUPS, 32'h0, "CNT_LOOKUPS after core reset");
       port_shots[0]++;
       wait_clk(LATENCY + 6);
     end else begin
@@ -2291,6 +2366,7 @@
     longint      kept [4];
     longint      later [4];
     record_t     record;
+    record_t     shown;
     int          resets_before;
     int          records_left;
 
@@ -2299,7 +2375,7 @@
     fill_table(6, 1'b0);
     reg_write(REG_CTRL, 32'h1);
 
-    // counters, fault log and table are kept, and the loaded windows read 0
+    // counters, fault log, table and the loaded windows are kept
     set_traffic(MODE_IDLE);
     drain_ports();
     snapshot(2, kept);
@@ -2332,13 +2408,11 @@
     field_shadow[0] = 32'hA5A5_0001;
     expect_read(REG_CTRL, 32'h0, "CTRL after APB reset");
     expect_read(8'h18, 32'h0, "LENGTH_LO after APB reset");
-    expect_read(REG_FLT_INFO, 32'h0, "FLT_INFO after APB reset");
-    expect_read(REG_FLT_ADDR_LO, 32'h0, "FLT_ADDR_LO after APB reset");
-    expect_read(REG_FLT_ADDR_HI, 32'h0, "FLT_ADDR_HI after APB reset");
-    expect_read(REG_CNT_LOOKUPS, 32'h0, "CNT_LOOKUPS after APB reset");
-    expect_read(REG_CNT_FAULTS, 32'h0, "CNT_FAULTS after APB reset");
-    expect_read(REG_CNT_STALLS, 32'h0, "CNT_STALLS after APB reset");
-    expect_read(REG_CNT_DROPPED, 32'h0, "CNT_DROPPED after APB reset");
+    read_record(shown);
+    if (!record_same(shown, record))
+      fail($sformatf("FLT_* not kept through APB reset: %s, before it %s", record_text(shown), record_text(record)));
+    for (int i = 0; i < 4; i++)
+      expect_read(REG_CNT_LOOKUPS + 8'(4 * i), 32'(kept[i]), "CNT_* kept through APB reset");
     wait_command_port(status);
     if (status.count != table_count[table_now])
       fail($sformatf("count %0d after APB reset, table holds %0d", status.count, table_count[table_now]));
@@ -2416,6 +2490,393 @@
     drain_ports();
   endtask
 
+  // POP CARRIED THROUGH AN APB RESET
+  // The core takes a pop within a pclk period of its CMD write, so presetn one
+  // to three periods after the write finds the pop already running in the core.
+  // The pop ends with the status capture that follows, so the CMD write is also
+  // placed at each pclk edge of the six-period status loop.
+  localparam int CARRIED_RECORDS = 6;
+  localparam int LOOP_PERIODS    = 6;
+
+  function automatic string record_text(record_t record);
+    return $sformatf("valid %0d port %0d addr %h write %0d code %0d level %0d", record.valid, record.port, record.addr,
+                     record.write, record.code, record.level);
+  endfunction
+
+  function automatic string event_text(fault_event_t events [$], int event_index);
+    if (event_index >= events.size())
+      return "valid 0";
+    return $sformatf("record %0d of %0d: port %0d addr %h write %0d code %0d level %0d", event_index + 1, events.size(),
+                     events[event_index].port, events[event_index].addr, events[event_index].write,
+                     events[event_index].code, events.size() - event_index - 1);
+  endfunction
+
+  task automatic pop_across_apb_reset(int first_port, int loop_phase, int periods, real offset);
+    fault_event_t recorded [$];
+    record_t      record;
+    status_t      status;
+    logic [31:0]  data;
+    bit           slverr;
+    bit           ended;
+    bit           accepted;
+    bit           seq;
+    int           result;
+    longint       captures_before;
+    string        name;
+
+    name = $sformatf("carried pop, CMD %0d pclk after a capture, presetn %0d pclk + %0.3f ns after the CMD", loop_phase,
+                     periods, offset);
+
+    // faults two clk cycles apart, each on the next port
+    fault_events = {};
+    @(posedge clk);
+    for (int i = 0; i < CARRIED_RECORDS; i++) begin
+      port_shots[(first_port + i) % PORTS]++;
+      repeat (2) @(posedge clk);
+    end
+    wait_clk(LATENCY + 8);
+    recorded = fault_events;
+    if (recorded.size() != CARRIED_RECORDS) begin
+      fail($sformatf("%s: %0d faults recorded, expected %0d", name, recorded.size(), CARRIED_RECORDS));
+      return;
+    end
+
+    // pop at its phase of the status loop, then presetn at its minimum length
+    wait_command_port(status);
+    seq = !status.seq;
+    result = status.result;
+    captures_before = loop_captures;
+    wait (loop_captures != captures_before);
+    repeat (loop_phase) @(negedge pclk);
+    apb_access(1'b1, REG_CMD, 32'(OP_POP), 1'b0, data, slverr, ended);
+    accepted = ended && !slverr;
+    command_time = apb_end_time;
+    if (!accepted) begin
+      fail($sformatf("%s: pop refused", name));
+      return;
+    end
+    wait_after_command(real'(periods) * pclk_period + offset);
+    $display("RESET presetn %0d pclk + %0.3f ns after a pop written %0d pclk after a status capture", periods, offset,
+             loop_phase);
+    apb_reset_pulse();
+
+    // the carried pop ends once the reset is over and leaves the oldest record in FLT_*
+    wait_command_port(status);
+    if (status.seq != seq || status.result != result)
+      fail($sformatf("%s: STATUS shows seq %0d result %0d once ready, expected %0d and %0d", name, status.seq,
+                     status.result, seq, result));
+    read_record(record);
+    if (record.valid)
+      logged[record.port]++;
+
+    // the other records follow in order, each once, then the log is empty
+    for (int i = 0; i <= CARRIED_RECORDS; i++) begin
+      if (!record_is(record, recorded, i)) begin
+        fail($sformatf("%s: %s shows %s, expected %s", name, i == 0 ? "FLT_* after the reset" : $sformatf("pop %0d", i),
+                       record_text(record), event_text(recorded, i)));
+        for (int k = 0; k < LOG_DEPTH + 2; k++) begin
+          pop_record(record);
+          if (!record.valid)
+            break;
+        end
+        break;
+      end
+      if (!record.valid)
+        break;
+      pop_record(record);
+    end
+  endtask
+
+  task automatic test_reset_apb_pop();
+    logic [63:0] state;
+    longint      counters [4];
+    int          first_port;
+    real         offset;
+
+    start_run();
+    record_faults = 1'b1;
+
+    // each delay at each phase of the status loop, the clk phase stepping a quarter cycle each time
+    state = seed_state(seed, 21);
+    first_port = int'(next_random(state) % 64'(PORTS));
+    for (int periods = 1; periods <= 3; periods++) begin
+      for (int loop_phase = 0; loop_phase < LOOP_PERIODS; loop_phase++) begin
+        offset = clk_period * (real'((periods + loop_phase) % 4) + real'(next_random(state) % 64'd1000) / 1000.0) / 4.0;
+        pop_across_apb_reset(first_port, loop_phase, periods, offset);
+        first_port = (first_port + 1) % PORTS;
+      end
+    end
+
+    // every fault reached software once and none was dropped
+    for (int n = 0; n < PORTS; n++) begin
+      snapshot(n, counters);
+      if (counters[1] != count_faults[n] || counters[3] != 0 || logged[n] != count_faults[n])
+        fail($sformatf("carried pop: port %0d shows %0d faults and %0d dropped, bench counts %0d faults and read %0d records",
+                       n, counters[1], counters[3], count_faults[n], logged[n]));
+    end
+  endtask
+
+  // CORE RESET INSIDE AN APB RESET WHILE A COMMAND IS CARRIED
+  // The insert goes to position 1 of a table long enough that the core is
+  // still moving entries when rst_n falls, which the bench checks against an
+  // insert timed without resets. The pop has already run in the core by then.
+  // Either way the core reset leaves STATUS.seq at 0, and the command before
+  // carries each bit in turn so that a kept bit would show.
+  localparam int CARRIED_SEGMENTS = 64;
+  localparam int PLACE_START      = 0;   // rst_n falls before the register file's reset edge
+  localparam int PLACE_MIDDLE     = 1;
+  localparam int PLACE_END        = 2;   // rst_n rises just before presetn
+  localparam int PLACE_AFTER      = 3;   // rst_n alone, falling just after presetn rises
+
+  real carried_insert_ns;
+
+  function automatic string place_text(int place);
+    case (place)
+      PLACE_START:  return "at the start of";
+      PLACE_MIDDLE: return "in the middle of";
+      PLACE_END:    return "at the end of";
+      default:      return "just after";
+    endcase
+  endfunction
+
+  // The fill of the bench stops at the first failed check, and this one goes on
+  task automatic carried_fill(int count);
+    logic [63:0] state;
+    segment_t    segment;
+    segment_t    next;
+    int          result;
+    state = seed_state(seed, 11);
+    next = '{bound: '0, length: field_shadow_length(), target: field_shadow_target(),
+             read: field_shadow[6][0], write: field_shadow[6][1]};
+    next = fill_entry(state, table_count[table_now], count, next);
+    for (int i = table_count[table_now]; i < count; i++) begin
+      segment = next;
+      if (i + 1 < count) begin
+        next = fill_entry(state, i + 1, count, segment);
+        prefetch_segment = next;
+        prefetch_valid = 1'b1;
+      end
+      run_update(OP_INSERT, segment, 1'b0, result);
+    end
+    prefetch_valid = 1'b0;
+    if (table_count[table_now] != count)
+      fail($sformatf("bench error: fill ended with %0d segments, expected %0d", table_count[table_now], count));
+  endtask
+
+  task automatic carried_across_both(int op, int periods, int place, real offset, real fraction, bit seq_wanted);
+    segment_t    segment;
+    record_t     record;
+    record_t     records [$];
+    status_t     status;
+    logic [31:0] data;
+    longint      counters [4];
+    bit          slverr;
+    bit          ended;
+    bit          accepted;
+    bit          seq_before;
+    bit          seq;
+    bit          aborted_seen;
+    int          result_ready;
+    int          reads;
+    real         apb_length;
+    real         core_delay;
+    real         saved_length;
+    string       name;
+
+    name = $sformatf("carried %0s, presetn %0d pclk + %0.3f ns after the CMD, rst_n %0s it", op == OP_POP ? "pop" : "insert",
+                     periods, offset, place_text(place));
+
+    // table, log and windows: FLT_* and CNT_* hold values, and records stay in the log
+    set_traffic(MODE_IDLE);
+    drain_ports();
+    carried_fill(op == OP_POP ? 6 : CARRIED_SEGMENTS);
+    drain_log(records);
+    fault_events = {};
+    for (int i = 0; i < 3; i++) begin
+      port_shots[0]++;
+      wait_clk(2);
+    end
+    wait_clk(LATENCY + 6);
+    if (fault_events.size() != 3) begin
+      fail($sformatf("%s: %0d faults recorded, expected 3", name, fault_events.size()));
+      return;
+    end
+    pop_record(record);
+    if (!record_is(record, fault_events, 0))
+      fail($sformatf("%s: first pop shows %s", name, record_text(record)));
+    snapshot(0, counters);
+    if (counters[0] == 0 || counters[1] == 0)
+      fail($sformatf("%s: snapshot before the command shows %0d lookups %0d faults", name, counters[0], counters[1]));
+
+    // A second snapshot gives the command before the bit that the case asks for
+    wait_command_port(status);
+    if (status.seq != seq_wanted)
+      snapshot(0, counters);
+
+    // command, then presetn after the delay with rst_n placed against it
+    if (op == OP_INSERT) begin
+      segment = make_segment(34'h40, 35'h8, 36'h99, 1'b1, 1'b1);
+      write_segment(segment);
+    end
+    wait_command_port(status);
+    seq_before = status.seq;
+    apb_access(1'b1, REG_CMD, 32'(op), 1'b0, data, slverr, ended);
+    accepted = ended && !slverr;
+    command_time = apb_end_time;
+    if (!accepted) begin
+      fail($sformatf("%s: command refused", name));
+      return;
+    end
+
+    if (place == PLACE_AFTER)
+      apb_length = apb_reset_ns;
+    else
+      apb_length = real'(int'($ceil((core_reset_ns + 6.0 * pclk_period) / pclk_period))) * pclk_period;
+    case (place)
+      PLACE_START:  core_delay = (0.3 + 0.5 * fraction) * pclk_period;
+      PLACE_MIDDLE: core_delay = (apb_length - core_reset_ns) / 2.0 + fraction * clk_period;
+      PLACE_END:    core_delay = apb_length - core_reset_ns - (0.3 + 0.4 * fraction) * pclk_period;
+      default:      core_delay = apb_length + (0.1 + 0.8 * fraction) * pclk_period;
+    endcase
+
+    // The reference insert's time counts to the STATUS read that showed its end,
+    // up to two status loops after the end itself.
+    if (op == OP_INSERT
+        && carried_insert_ns - 12.0 * pclk_period < real'(periods) * pclk_period + offset + core_delay + 20.0 * clk_period)
+      fail($sformatf("bench error: %s: an insert into %0d takes %0.1f ns, too short for rst_n %0.1f ns after its CMD",
+                     name, CARRIED_SEGMENTS, carried_insert_ns, real'(periods) * pclk_period + offset + core_delay));
+
+    wait_after_command(real'(periods) * pclk_period + offset);
+    $display("RESET presetn %0.3f ns, %0d pclk + %0.3f ns after the %0s, rst_n %0.3f ns after presetn fell", apb_length,
+             periods, offset, op == OP_POP ? "pop" : "insert", core_delay);
+    core_pulse_done = 1'b0;
+    fork
+      begin
+        #(core_delay);
+        core_reset_pulse();
+        core_pulse_done = 1'b1;
+      end
+    join_none
+    saved_length = apb_reset_ns;
+    apb_reset_ns = apb_length;
+    apb_reset_pulse();
+    apb_reset_ns = saved_length;
+    wait (core_pulse_done);
+
+    // STATUS once ready: the cleared table, and no ABORTED inside the APB reset
+    wait_ports_open();
+    aborted_seen = 1'b0;
+    reads = 0;
+    forever begin
+      read_status(status);
+      if (status.valid && status.ready && status.result == RESULT_ABORTED)
+        aborted_seen = 1'b1;
+      if (status.valid && status.ready && !status.core_reset)
+        break;
+      reads++;
+      if (reads > 200) begin
+        fail($sformatf("%s: STATUS.ready never rose: busy %0d core_reset %0d seq %0d result %0d", name, status.busy,
+                       status.core_reset, status.seq, status.result));
+        return;
+      end
+    end
+    result_ready = status.result;
+    $display("CARRIED %0s: STATUS ready with seq %0d (before the command %0d) result %0d cleared %0d count %0d", name,
+             status.seq, seq_before, status.result, status.cleared, status.count);
+    if (status.count != 0 || !status.cleared || status.busy)
+      fail($sformatf("%s: STATUS shows count %0d cleared %0d busy %0d, expected 0, 1 and 0", name, status.count,
+                     status.cleared, status.busy));
+    if (status.seq != 1'b0)
+      fail($sformatf("%s: STATUS.seq %0d, expected 0 after the core reset", name, status.seq));
+
+    // A core reset just after presetn rises can reach the register file on either
+    // side of the end of its reset through the synchronizers, so the carried
+    // command may end without a result or as ABORTED, and both are taken.
+    if (place != PLACE_AFTER && aborted_seen)
+      fail($sformatf("%s: STATUS.result reads ABORTED", name));
+    if (place == PLACE_AFTER && result_ready != RESULT_OK && result_ready != RESULT_ABORTED)
+      fail($sformatf("%s: STATUS.result %0d, expected OK or ABORTED", name, result_ready));
+
+    // FLT_* and CNT_* read 0
+    reg_read(REG_FLT_ADDR_LO, data);
+    if (data != 0)
+      fail($sformatf("%s: FLT_ADDR_LO reads %h after the core reset", name, data));
+    reg_read(REG_FLT_ADDR_HI, data);
+    if (data != 0)
+      fail($sformatf("%s: FLT_ADDR_HI reads %h after the core reset", name, data));
+    reg_read(REG_FLT_INFO, data);
+    if (data != 0)
+      fail($sformatf("%s: FLT_INFO reads %h after the core reset", name, data));
+    for (int i = 0; i < 4; i++) begin
+      reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
+      if (data != 0)
+        fail($sformatf("%s: counter %0d reads %0d after the core reset", name, i, data));
+    end
+
+    // the next pop ends with its own sequence bit and finds the log empty
+    issue_command(32'(OP_POP), accepted, seq);
+    if (!accepted) begin
+      fail($sformatf("%s: the pop after the resets was refused", name));
+      return;
+    end
+    wait_command_end(seq, status);
+    read_record(record);
+    if (status.seq != seq || !status.cleared || record.valid || record.level != 0
+        || (result_ready == RESULT_ABORTED ? status.result == RESULT_ABORTED : status.result != result_ready))
+      fail($sformatf("%s: the pop after the resets ended with seq %0d result %0d cleared %0d and %s, expected %0d, %0s, 1 and valid 0",
+                     name, status.seq, status.result, status.cleared, record_text(record), seq,
+                     result_ready == RESULT_ABORTED ? "not ABORTED" : $sformatf("%0d", result_ready)));
+
+    // an insert and a delete run as usual, with the segment looked up between them
+    segment = make_segment(34'h2_0000_0000, 35'h100, 36'h1234, 1'b1, 1'b1);
+    insert(segment, RESULT_OK);
+    port_mode[1] = MODE_RANDOM;
+    probe(segment.bound + 34'h5, 12'h21, 1'b0);
+    probe(segment.bound + 34'hFF, 12'h22, 1'b1);
+    while (probe_addr.size() > 0)
+      @(negedge clk);
+    set_traffic(MODE_IDLE);
+    drain_ports();
+    delete(segment.bound, RESULT_OK);
+  endtask
+
+  task automatic test_reset_apb_core();
+    logic [63:0] state;
+    segment_t    first;
+    int          op;
+    int          result;
+    real         offset;
+    real         fraction;
+
+    start_run();
+    record_faults = 1'b1;
+
+    // an insert at 1 into the table of the insert cases, timed without resets
+    carried_fill(CARRIED_SEGMENTS);
+    first = make_segment(34'h40, 35'h8, 36'h99, 1'b1, 1'b1);
+    run_update(OP_INSERT, first, 1'b0, result);
+    carried_insert_ns = real'(last_command_cycles) * clk_period;
+    $display("UPDATE insert at 1 into %0d: %0d clk cycles", CARRIED_SEGMENTS, last_command_cycles);
+    delete(first.bound, RESULT_OK);
+
+    // each placement after each delay, for an insert and for a pop
+    state = seed_state(seed, 31);
+    for (int k = 0; k < 2; k++) begin
+      op = k == 0 ? OP_INSERT : OP_POP;
+      for (int periods = 1; periods <= 3; periods++) begin
+        for (int place = PLACE_START; place <= PLACE_AFTER; place++) begin
+          offset = clk_period * real'(next_random(state) % 64'd1000) / 1000.0;
+          fraction = real'(next_random(state) % 64'd1000) / 1000.0;
+          carried_across_both(op, periods, place, offset, fraction, 1'((periods + place) % 2));
+        end
+      end
+    end
+
+    set_traffic(MODE_IDLE);
+    drain_ports();
+    check_counters(1'b0);
+  endtask
+
   // Each test runs in a process of its own, which keeps the simulator's code per process small
   int test_id = 0;
   bit test_done = 1'b0;
@@ -2456,6 +2917,18 @@
     test_done = 1'b1;
   end
 
+  initial begin
+    wait (test_id == 7);
+    test_reset_apb_pop();
+    test_done = 1'b1;
+  end
+
+  initial begin
+    wait (test_id == 8);
+    test_reset_apb_core();
+    test_done = 1'b1;
+  end
+
   // MAIN
   initial begin
     rst_n = 1'b1;
@@ -2553,6 +3026,8 @@
       "reset_core": test_id = 4;
       "reset_apb":  test_id = 5;
       "reset_both": test_id = 6;
+      "reset_apb_pop": test_id = 7;
+      "reset_apb_core": test_id = 8;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         test_done = 1'b1;
