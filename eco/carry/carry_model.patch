--- a/model/README.rst
+++ b/model/README.rst
@@ -175,6 +175,13 @@
 pulse fall anywhere, alone or overlapping. The held fields, capture registers
 and status copies start undefined and are undefined again when dead.
 
+An APB reset carries a pending command. While ``apb_reset`` is high the state
+machine still moves from ``REQUEST`` to ``RELEASE`` and on to ``WAIT_END``,
+but does not end the command there, and a core reset seen meanwhile returns it
+to ``IDLE`` with the command ``ABORTED``. The register file takes the end of a
+command one ``pclk`` edge after the state machine. The flags behind ``FLT_*``
+and ``CNT_*`` are kept through the APB reset and cleared by a core reset.
+
 It checks that:
 
 - the core never takes a request with no command held, never runs a command
@@ -184,7 +191,12 @@
 - once resets stop, the command port always comes back to ready (a liveness
   property), so no command hangs and nothing deadlocks,
 - with ``HELD_AGE_CHECK`` set, every capture takes a status bundle that was
-  loaded at least two ``clk`` edges before it (``held_age``).
+  loaded at least two ``clk`` edges before it (``held_age``),
+- every command that the core has taken ends here ``FINISHED`` or
+  ``ABORTED``. It is never dropped by an APB reset, and its end never reaches
+  the register file while an APB reset clears the flags, so the record of a pop
+  or snapshot is never lost. With the liveness property, every such command
+  ends.
 
 Timing facts of the design enter as guards:
 
@@ -198,10 +210,71 @@
 
 ``OFFER_CORE_RESET`` selects the status offer of release 1.0, which the core
 reset cleared. Release 1.1 leaves the offer to the handshake alone (0).
+``CARRY_COMMAND`` 0 selects the APB reset of release 1.1, which dropped a
+pending command, and ``FLAGS_APB_RESET`` 1 the flags of release 1.1, which the
+APB reset cleared. ``END_CHECK`` 0 turns the last check off, so that earlier
+rules can be run against their own checks, and ``PORT_CHECK`` 0 turns the
+liveness property off.
 
 The model leaves out the operation and data of a command, the command result
 values other than the owner, the fault-log and counter windows, ``apb_pready``
-timing and refused writes (a refused write changes no state here).
+timing and refused writes (a refused write changes no state here). With two
+``presetn`` pulses only the safety checks are run, because the liveness pass
+then ran past 5 minutes, and a second ``rst_n`` pulse is not run.
+
+Each of the two rules of release 1.1 fails the new check on its own (the
+shortest traces, from 1 thread). With the APB reset of release 1.1, a pop is
+written at the second ``pclk`` edge after ``presetn`` falls, while
+``presetn_high`` still shows 1. Two edges later the APB reset drops it, and the
+core, whose request synchronizer already holds the request, runs it. With the
+carry but the flags of release 1.1, a pop that ends just as the reset begins
+is lost:
+
+#. A pop has run and its acknowledge has fallen, with the APB side in
+   ``RELEASE``. ``presetn`` falls.
+#. ``P1``: ``presetn_sync`` falls and ``ack_seen`` falls.
+#. ``P2``: ``presetn_high`` falls. The state machine moves to ``WAIT_END`` and
+   the capture takes the bundle of the finished pop (busy 0, its seq).
+#. ``P3``: ``apb_reset`` rises, and in the same edge the state machine, which
+   still sees it low, ends the pop.
+#. ``P4``: the register file is in reset and clears the pop flag instead of
+   setting it, so ``FLT_*`` read 0 although the core has popped the record.
+
+The crossing as built passes every check. Holding the end while ``apb_reset``
+is high makes no difference to these checks once the flags are kept (a run
+without the hold passed with 3,234,842 states), and both the held end and a
+core reset inside the APB reset are reached. With the carry, the status offer
+of release 1.0 also passes with the clocks in any ratio (6,224,728 states), so
+the run that keeps its counterexample uses the rules of release 1.1 as well.
+The runs of the carried command, with 4 threads on a shared machine:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Outcome
+     - States
+     - Time
+   * - ``cmd_crossing``
+     - no error
+     - 3,237,602
+     - 81 s
+   * - clocks in any ratio
+     - no error
+     - 5,558,322
+     - 151 s
+   * - two ``presetn`` pulses, safety only
+     - no error
+     - 8,539,510
+     - 22 s
+   * - APB reset of release 1.1
+     - pop dropped after the core has taken it
+     - 114,330
+     - 1 s
+   * - carry with the flags of release 1.1
+     - finished pop cleared by the APB reset
+     - 92,151
+     - 1 s
 
 Running
 -------
@@ -212,7 +285,7 @@
 ``build/model/``. Each model is then rebuilt with one design rule turned off,
 and the script fails unless that variant reports the expected error. It fails
 on any other outcome, including a missing tool or a time-out. The pipeline
-runs take about 5 minutes with 2 threads. The crossing runs take about 6
+runs take about 5 minutes with 2 threads. The crossing runs take about 9
 minutes with 4 threads, most of it in the liveness passes.
 
 The pipeline figures below are from ``MODEL_THREADS=2 make model``. A run that
@@ -462,8 +535,9 @@
 - The crossing assumes at least one ``clk`` edge between two ``pclk`` edges.
 - The table clear must outlast the core reset flag's crossing and one ``pclk``
   edge of the APB side reacting to it.
-- A command pending when ``presetn`` falls is dropped by the APB side. The core
-  may or may not run it, and software reads ``STATUS.count`` to tell.
+- A command pending when ``presetn`` falls is carried through the APB reset and
+  ends after it, and the flags behind ``FLT_*`` and ``CNT_*`` take only the core
+  reset, so a pop that the core ran always shows its record.
 
 Tests from the counterexamples
 ------------------------------
--- a/model/cmd_crossing.m
+++ b/model/cmd_crossing.m
@@ -19,17 +19,25 @@
   FRESH_CAPTURES: 2;            -- captures after a reset before status counts as fresh
   REFUSE_WHILE_BUSY: 1;         -- a command is refused while status shows busy
   OFFER_CORE_RESET: 0;          -- the core reset clears the status offer (1 in release 1.0)
+  CARRY_COMMAND: 1;             -- an APB reset carries a pending command (0 in release 1.1)
+  FLAGS_APB_RESET: 0;           -- the APB reset clears the FLT_* and CNT_* flags (1 in release 1.1)
 
   -- checks that need more clk edges between two pclk edges than CLK_PER_PCLK gives
   HELD_AGE_CHECK: 0;            -- a capture takes a bundle loaded two clk edges before or more
 
+  -- off to run earlier releases against their own checks
+  END_CHECK: 1;                 -- a command taken by the core ends finished or aborted
+
+  -- off where the liveness pass would run too long
+  PORT_CHECK: 1;                -- the command port comes back once resets stop
+
 type
   CommandId: 0..COMMANDS;       -- 0 is no command
   Bit: 0..1;
   ApbState: enum { IDLE, REQUEST, RELEASE, WAIT_END };
   CorePhase: enum { OPEN, DRAIN, RESET };   -- reset sequencer, by its outputs
   Engine: enum { CLEARING, READY, RUNNING };
-  Ending: enum { UNSENT, PENDING, FINISHED, ABORTED, DROPPED };
+  Ending: enum { UNSENT, PENDING, FINISHED, ABORTED, DROPPED, LOST };
 
   Bundle: record
     busy: boolean;
@@ -119,10 +127,17 @@
   return !abort_now();
 end;
 
+-- The register file takes the end at the next pclk edge, in reset if
+-- presetn_high is low now. With the flags of release 1.1 a finished command's
+-- record is then lost.
 procedure end_command(how: Ending);
 begin
   assert ending[hold_id] = PENDING "command ended twice";
-  ending[hold_id] := how;
+  if END_CHECK = 1 & FLAGS_APB_RESET = 1 & how = FINISHED & !presetn_high then
+    ending[hold_id] := LOST;
+  else
+    ending[hold_id] := how;
+  endif;
 end;
 
 procedure pclk_edge(write: boolean; long: boolean);
@@ -144,8 +159,13 @@
   aborting := !old_apb_reset & state != IDLE & abort_now();
 
   -- command state machine
-  if old_apb_reset then
-    if state != IDLE then end_command(DROPPED); endif;
+  -- With the carry, an APB reset leaves a pending command to the handshake and
+  -- only a core reset seen meanwhile ends it, with no end reported to the
+  -- register file, which is itself in reset.
+  if old_apb_reset & (CARRY_COMMAND = 0 | state = IDLE | abort_now()) then
+    if state != IDLE then
+      if CARRY_COMMAND = 1 then end_command(ABORTED); else end_command(DROPPED); endif;
+    endif;
     state := IDLE;
     request := false;
   else
@@ -180,7 +200,7 @@
       if aborting then
         state := IDLE;
         end_command(ABORTED);
-      elsif !copy.busy & copy.seq = hold_seq then
+      elsif !old_apb_reset & !copy.busy & copy.seq = hold_seq then
         assert copy.owner = hold_id "command ended with the result of another command";
         state := IDLE;
         end_command(FINISHED);
@@ -485,6 +505,14 @@
 invariant "request held only while a command is pending"
   request -> state = REQUEST;
 
+-- A command that the core has taken must end here as run, or as aborted by a
+-- core reset, so that a pop's record is never lost.
+invariant "command taken by the core ends finished or aborted"
+  END_CHECK = 1 ->
+  forall command: 1..COMMANDS do
+    started[command] -> ending[command] = PENDING | ending[command] = FINISHED | ending[command] = ABORTED
+  endforall;
+
 -- Once resets stop, the command port must come back whatever happened before.
 liveness "command port returns"
-  !calm | presetn_high & !apb_reset & cmd_ready();
+  PORT_CHECK = 0 | !calm | presetn_high & !apb_reset & cmd_ready();
--- a/model/run_models.sh
+++ b/model/run_models.sh
@@ -82,7 +82,12 @@
 run cmd_crossing cmd_crossing pass
 run cmd_crossing_any_ratio cmd_crossing pass CLK_PER_PCLK 0
 run cmd_crossing_one_capture cmd_crossing "command ended with the result of another command" FRESH_CAPTURES 1
-run cmd_crossing_offer_reset_any_ratio cmd_crossing "command ended with the result of another command" CLK_PER_PCLK 0 OFFER_CORE_RESET 1
+run cmd_crossing_two_apb_resets cmd_crossing pass APB_RESETS 2 PORT_CHECK 0
+
+# EARLIER RULES
+run cmd_crossing_drop cmd_crossing "command taken by the core ends finished or aborted" CARRY_COMMAND 0 FLAGS_APB_RESET 1
+run cmd_crossing_flags_reset cmd_crossing "command taken by the core ends finished or aborted" FLAGS_APB_RESET 1
+run cmd_crossing_offer_reset_any_ratio cmd_crossing "command ended with the result of another command" CLK_PER_PCLK 0 OFFER_CORE_RESET 1 CARRY_COMMAND 0 FLAGS_APB_RESET 1 END_CHECK 0
 
 # STATUS BUNDLE AGE AT CAPTURE
 run cmd_crossing_held_age cmd_crossing pass CLK_PER_PCLK 5 HELD_AGE_CHECK 1
