--- a/model/README.rst
+++ b/model/README.rst
@@ -180,7 +180,9 @@
 - a command ends at most once, and ends ``OK`` only with its own result (the
   bundle's result owner is the command),
 - once resets stop, the command port always comes back to ready (a liveness
-  property), so no command hangs and nothing deadlocks.
+  property), so no command hangs and nothing deadlocks,
+- with ``HELD_AGE_CHECK`` set, every capture takes a status bundle that was
+  loaded at least two ``clk`` edges before it (``held_age``).
 
 Timing facts of the design enter as guards:
 
@@ -192,6 +194,9 @@
 - At least one ``clk`` edge falls between two ``pclk`` edges
   (``CLK_PER_PCLK``). There are 9 or 10 in ``func``.
 
+``OFFER_CORE_RESET`` selects the status offer of release 1.0, which the core
+reset cleared. Release 1.1 leaves the offer to the handshake alone (0).
+
 The model leaves out the operation and data of a command, the command result
 values other than the owner, the fault-log and counter windows, ``apb_pready``
 timing and refused writes (a refused write changes no state here).
@@ -205,8 +210,8 @@
 ``build/model/``. Each model is then rebuilt with one design rule turned off,
 and the script fails unless that variant reports the expected error. It fails
 on any other outcome, including a missing tool or a time-out. The pipeline
-runs take about 5 minutes with 2 threads. The crossing runs take about 2
-minutes, most of it in the liveness pass.
+runs take about 5 minutes with 2 threads. The crossing runs take about 6
+minutes with 4 threads, most of it in the liveness passes.
 
 The pipeline figures below are from ``MODEL_THREADS=2 make model``. A run that
 stops at an error reports a slightly different state count each time when it
@@ -292,15 +297,31 @@
      - Time
    * - ``cmd_crossing``
      - no error
-     - 2,470,828
-     - 61 s
+     - 2,808,358
+     - 85 s
    * - clocks in any ratio
+     - no error
+     - 6,177,494
+     - 162 s
+   * - one capture counts as fresh
      - wrong result credited
-     - 307,388
+     - 238,431
      - <1 s
-   * - one capture counts as fresh
+   * - 1.0 offer, clocks in any ratio
      - wrong result credited
-     - 43,914
+     - 3,627,129
+     - 7 s
+   * - bundle age, 5 ``clk`` edges a ``pclk`` period
+     - no error
+     - 1,319,522
+     - 86 s
+   * - bundle age, 4 ``clk`` edges a ``pclk`` period
+     - bundle captured within two edges of its load
+     - 8,212
+     - <1 s
+   * - bundle age, 1.0 offer, 9 ``clk`` edges a ``pclk`` period
+     - bundle captured within two edges of its load
+     - 6,717
      - <1 s
 
 Findings
@@ -346,8 +367,26 @@
 buffer checks off, the stale bound lands in position 31 and a lookup of key 60
 answers from it. Without lookups, the table after the update is wrong.
 
-The command crossing is correct as built when at least one ``clk`` edge falls
-between two ``pclk`` edges. With the clocks in any ratio it fails:
+The status bundle keeps the two-edge rule of a qualified crossing in release
+1.1 when at least five ``clk`` edges fall between two ``pclk`` edges. With four
+it fails after an APB reset alone: the reset clears ``taken`` before the core
+has seen it high, the offer falls and rises again while the APB side still sees
+the old offer, and the core reloads ``held`` three ``clk`` edges after the
+``pclk`` edge that cleared ``taken``, one edge before the next capture. In
+``func`` there are 9 or 10 edges, so the rule holds with four to spare. With
+the offer of release 1.0 the rule fails at 9 edges too (review case C6): the
+core reset clears the offer while the APB side is about to capture, and
+``held`` reloads at the next ``clk`` edge.
+
+In release 1.1 the crossing model also finds no error with the clocks in any
+ratio, within the bounds above. The counterexample below is for the offer of
+release 1.0, and is kept as the ``OFFER_CORE_RESET`` variant. We have not
+shown that the 1.1 crossing is correct at any ratio beyond these bounds, so
+the condition of one ``clk`` edge between ``pclk`` edges stays stated.
+
+The command crossing of release 1.0 is correct as built when at least one
+``clk`` edge falls between two ``pclk`` edges. With the clocks in any ratio it
+fails:
 
 #. ``presetn`` falls. At the next ``pclk`` edge ``P0`` the register file still
    takes a ``CMD`` write, because ``presetn_high`` is still 1 (command 1,
@@ -376,7 +415,7 @@
 The fix, if that is needed, is a status bit that shows both request
 synchronizer flops low, with fresh status requiring it.
 
-Three design rules made no difference within these bounds: the
+In release 1.0, three design rules made no difference within these bounds: the
 ``ack_seen`` term of ``cmd_ready``, arming on a low request, and refusing a
 command while status shows busy. Each was turned off in turn and the model
 still passed (1,659,960 states each, at 2 ``clk`` edges a ``pclk`` period).
--- a/model/cmd_crossing.m
+++ b/model/cmd_crossing.m
@@ -18,6 +18,10 @@
   ARM_ON_LOW: 1;                -- the core takes a request only after it has seen it low
   FRESH_CAPTURES: 2;            -- captures after a reset before status counts as fresh
   REFUSE_WHILE_BUSY: 1;         -- a command is refused while status shows busy
+  OFFER_CORE_RESET: 0;          -- the core reset clears the status offer (1 in release 1.0)
+
+  -- checks that need more clk edges between two pclk edges than CLK_PER_PCLK gives
+  HELD_AGE_CHECK: 0;            -- a capture takes a bundle loaded two clk edges before or more
 
 type
   CommandId: 0..COMMANDS;       -- 0 is no command
@@ -84,6 +88,7 @@
   taken_seen: boolean;
   offer: boolean;
   held: Bundle;
+  held_age: 0..2;               -- clk edges since held was loaded
 
   -- bookkeeping
   next_id: CommandId;
@@ -185,7 +190,10 @@
 
   -- status capture and freshness
   capture := old_offer_seen & !old_taken;
-  if capture then copy := held; endif;
+  if capture then
+    assert HELD_AGE_CHECK = 0 | held_age = 2 "status bundle captured within two clk edges of its load";
+    copy := held;
+  endif;
   if old_apb_reset | core_reset_seen then
     fresh_count := 0;
   elsif capture & fresh_count < FRESH_CAPTURES then
@@ -321,12 +329,17 @@
   if !core_reset_flag then flag_edges := 0; endif;
 
   -- status offer
-  if core_reset | old_taken_seen then
+  if (OFFER_CORE_RESET = 1 & core_reset) | old_taken_seen then
     offer := false;
   else
     offer := true;
   endif;
-  if !old_offer & !old_taken_seen then held := live; endif;
+  if !old_offer & !old_taken_seen then
+    held := live;
+    held_age := 0;
+  elsif held_age < 2 then
+    held_age := held_age + 1;
+  endif;
 
   -- synchronizers
   pin_high := rst_n_sync;
@@ -455,6 +468,7 @@
   taken_seen := false;
   offer := false;
   undefine held;
+  held_age := 2;
 
   next_id := 1;
   for command: 1..COMMANDS do
--- a/model/run_models.sh
+++ b/model/run_models.sh
@@ -80,5 +80,11 @@
 
 # COMMAND CROSSING
 run cmd_crossing cmd_crossing pass
-run cmd_crossing_any_ratio cmd_crossing "command ended with the result of another command" CLK_PER_PCLK 0
+run cmd_crossing_any_ratio cmd_crossing pass CLK_PER_PCLK 0
 run cmd_crossing_one_capture cmd_crossing "command ended with the result of another command" FRESH_CAPTURES 1
+run cmd_crossing_offer_reset_any_ratio cmd_crossing "command ended with the result of another command" CLK_PER_PCLK 0 OFFER_CORE_RESET 1
+
+# STATUS BUNDLE AGE AT CAPTURE
+run cmd_crossing_held_age cmd_crossing pass CLK_PER_PCLK 5 HELD_AGE_CHECK 1
+run cmd_crossing_held_age_short_pclk cmd_crossing "status bundle captured within two clk edges of its load" CLK_PER_PCLK 4 HELD_AGE_CHECK 1
+run cmd_crossing_offer_reset cmd_crossing "status bundle captured within two clk edges of its load" CLK_PER_PCLK 9 HELD_AGE_CHECK 1 OFFER_CORE_RESET 1
