diff --git a/design.json b/design.json
index 44bd745..08466cd 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=handshake",
       "+test=bypass",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=threshold"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/gen/generate.py b/tb/gen/generate.py
index 9bddb53..7f57b60 100644
--- a/tb/gen/generate.py
+++ b/tb/gen/generate.py
@@ -3,11 +3,12 @@ import argparse
 import filecmp
 import sys
 import tempfile
+from dataclasses import replace
 from pathlib import Path
 
 from stimulus import (ATTR, CONFIG, EITHER, ERROR, EVENT_BUFFER, EVENT_LOST, EVENT_PARITY, EVENT_THRESHOLD, EVENTS,
-                      HCLK, ID, INJECT, IRQ_ENABLE, KEY0, OKAY, OP_ARM, OP_INSTALL, OP_READ_PN, OP_THRESHOLD,
-                      PN_READ_HI, PN_READ_LO, ROOT, SCI0, SCI1, SOURCE_IRQ, SOURCE_IRQ_SEEN, SSCI, STATUS,
+                      HCLK, ID, INJECT, IRQ_ENABLE, IRQ_SEEN_CLEAR, KEY0, OKAY, OP_ARM, OP_INSTALL, OP_READ_PN,
+                      OP_THRESHOLD, PN_READ_HI, PN_READ_LO, ROOT, SCI0, SCI1, SOURCE_IRQ, SOURCE_IRQ_SEEN, SSCI, STATUS,
                       THRESHOLD_HI, THRESHOLD_LO, THRESHOLD_SA, ERROR_SA, PN_LO, PN_HI, FIRST_START,
                       LINE_BYTE_CYCLES, Association, Run, msec)
 
@@ -704,6 +705,189 @@ def run_random(seed):
     return run
 
 
+# threshold event: the threshold, reminders past it, threshold 0, events on
+# consecutive frames and an interrupt handler
+
+REMINDER = 1 << 16
+THRESHOLD = 0x12_3456_789A
+FIRST_REMINDER = (THRESHOLD | (REMINDER - 1)) + 1
+
+# A handler started at t0 + 20 or earlier can come before the frame's event,
+# and one started at t0 + 35 or later clears the next frame's event as well.
+# Starts from t0 + 21 to t0 + 34 pass at every hclk phase.
+EVENT_READ = 27
+
+
+def reminder(number):
+    return FIRST_REMINDER + number * REMINDER
+
+
+def irq_level(history):
+    return (history.events & history.irq_enable) != 0
+
+
+def handle_threshold(run):
+    run.observe(SOURCE_IRQ, irq_level)
+    run.read_register(EVENTS)
+    run.read_register(THRESHOLD_SA)
+    run.write(EVENTS, EVENT_THRESHOLD)
+    run.observe(SOURCE_IRQ, irq_level)
+
+
+def handle_in_traffic(run, start):
+    run.wait_cycle(start + EVENT_READ)
+    handle_threshold(run)
+
+
+def frames_handled(run, index, count, size=60, **options):
+    for _ in range(count):
+        run.traffic_after_ahb()
+        run.frame(size, index=index, **options)
+        settle(run)
+        handle_threshold(run)
+
+
+def irq_never_seen(run):
+    settle(run)
+    run.observe(SOURCE_IRQ_SEEN, lambda history: 0)
+
+
+def run_threshold():
+    run = Run("threshold")
+    run.write(IRQ_ENABLE, EVENT_THRESHOLD)
+
+    run.case("threshold 0")
+    run.install(1, Association(run.rng, pn=0))
+    run.install(2, Association(run.rng, pn=4 * REMINDER - 2))
+    run.install(3, Association(run.rng, pn=PN_MAX - REMINDER))
+    run.traffic_after_ahb()
+    run.op(IRQ_SEEN_CLEAR)
+    for index, count in ((1, 2), (2, 3), (3, 2)):
+        for _ in range(count):
+            run.frame(60, index=index)
+    irq_never_seen(run)
+    check_events(run)
+
+    run.case("at threshold")
+    run.set_threshold(THRESHOLD)
+    run.install(4, Association(run.rng, pn=THRESHOLD))
+    run.install(5, Association(run.rng, pn=THRESHOLD - 2))
+    frames_handled(run, 4, 2)
+    run.case("crossing")
+    frames_handled(run, 5, 5, size=93)
+
+    run.case("installed above")
+    run.install(6, Association(run.rng, pn=reminder(3) - 2))
+    run.install(7, Association(run.rng, pn=(THRESHOLD & ~(REMINDER - 1)) - 1))
+    run.install(8, Association(run.rng, pn=PN_MAX - REMINDER))
+    frames_handled(run, 6, 4)
+    run.case("reminder below")
+    frames_handled(run, 7, 3)
+    run.case("last reminder")
+    frames_handled(run, 8, 3)
+
+    run.case("loaded below")
+    run.set_threshold(1 << 62)
+    run.install(9, Association(run.rng, pn=reminder(5) - 4))
+    frames_handled(run, 9, 2)
+    run.set_threshold(THRESHOLD)
+    frames_handled(run, 9, 4)
+
+    run.case("on a reminder")
+    run.set_threshold(reminder(7))
+    run.install(10, Association(run.rng, pn=reminder(7) - 1))
+    frames_handled(run, 10, 3)
+    run.set_threshold(THRESHOLD)
+
+    # shortest start spacing, each frame on another SA whose PN meets the rule
+    run.case("burst")
+    burst = list(range(16, 24))
+    pns = [THRESHOLD] + [reminder(10 + number) for number in range(len(burst) - 2)] + [1 << 63]
+    for index, pn in zip(burst, pns):
+        run.install(index, Association(run.rng, pn=pn))
+    start = run.traffic_after_ahb(margin=20)
+    run.wait_cycle(start - 10)
+    for index in burst:
+        handle_in_traffic(run, run.frame(24, index=index))
+    settle(run)
+    check_events(run)
+    run.case("burst again")
+    run.traffic_after_ahb()
+    run.op(IRQ_SEEN_CLEAR)
+    for index in burst:
+        run.frame(24, index=index)
+    irq_never_seen(run)
+    check_events(run)
+
+    # a PN past the threshold with one of its low 16 bits set is no reminder
+    run.case("one low bit")
+    for bit in range(16):
+        run.install(41 + bit, Association(run.rng, pn=reminder(30 + bit) + (1 << bit)))
+    run.traffic_after_ahb()
+    run.op(IRQ_SEEN_CLEAR)
+    for bit in range(16):
+        run.frame(24, index=41 + bit)
+    irq_never_seen(run)
+    check_events(run)
+
+    # the handler clears EVENTS bit 0 while the SA goes on sending
+    run.case("handler")
+    handled = Association(run.rng, pn=reminder(20) - 2)
+    run.install(30, handled)
+    start = run.traffic_after_ahb(margin=20)
+    run.wait_cycle(start - 10)
+    for number in range(12):
+        start = run.frame(60, index=30, pace="line")
+        if number < 3:
+            handle_in_traffic(run, start)
+        if number == 2:
+            run.op(IRQ_SEEN_CLEAR)
+    irq_never_seen(run)
+    check_events(run, clear=False)
+    run.read_pn(30)
+
+    # the same SA installed again just below its next reminder stands for
+    # the 65,523 frames up to it
+    run.case("next reminder")
+    handled.sa = replace(handled.sa, next_pn=reminder(21) - 3)
+    run.install(30, handled)
+    run.traffic_after_ahb()
+    run.op(IRQ_SEEN_CLEAR)
+    for _ in range(3):
+        run.frame(60, index=30, pace="line")
+    irq_never_seen(run)
+    check_events(run, clear=False)
+    frames_handled(run, 30, 2)
+    run.case("rekeyed")
+    run.install(30, Association(run.rng))
+    frames_handled(run, 30, 3)
+
+    run.case("killed")
+    run.install(31, Association(run.rng, pn=reminder(22)), inject=1)
+    run.install(32, Association(run.rng, pn=reminder(23)))
+    run.install(33, Association(run.rng, pn=reminder(24)))
+    frames_handled(run, 31, 2)
+    frames_handled(run, 40, 1)
+    run.case("late error")
+    frames_handled(run, 32, 1, in_error=True)
+    run.case("buffer error")
+    run.arm(0, 2)
+    run.traffic_after_ahb()
+    run.frame(60, index=33)
+    settle(run)
+    check_events(run)
+    frames_handled(run, 33, 1)
+
+    run.case("threshold 0 set")
+    run.set_threshold(0)
+    run.install(34, Association(run.rng, pn=reminder(25) - 1))
+    frames_handled(run, 34, 3)
+    frames_handled(run, 6, 1)
+    for index in (4, 5, 6, 9, 30):
+        run.read_pn(index)
+    run.finish()
+    return run
+
 RUNS = {
     "vectors": run_vectors,
     "workload": run_workload,
@@ -714,6 +898,7 @@ RUNS = {
     "bypass": run_bypass,
     "random_1": lambda: run_random(1),
     "random_2": lambda: run_random(2),
+    "threshold": run_threshold,
 }
 
 
diff --git a/tb/gen/stimulus.py b/tb/gen/stimulus.py
index f3041b1..161ceca 100644
--- a/tb/gen/stimulus.py
+++ b/tb/gen/stimulus.py
@@ -87,6 +87,7 @@ IRQ_SEEN_CLEAR = 0x0B
 RATE = 0x0C
 CHECK_CONFIG = 0x0D
 WATCHDOG = 0x0E
+CASE = 0x0F
 ALTERNATIVE = 0xA0
 
 OKAY = 0
@@ -255,6 +256,14 @@ class Run:
         self.instant = max(self.instant, Fraction(start))
         return math.ceil(self.instant)
 
+    def case(self, label):
+        # the bench names the case in its messages, up to 15 characters
+        text = label.encode("ascii")
+        if len(text) > 15:
+            raise ValueError(f"case label {label} is longer than 15 characters")
+        value = int.from_bytes(text, "big")
+        self.op(CASE, value >> 96, value >> 64 & 0xFFFFFFFF, value >> 32 & 0xFFFFFFFF, value & 0xFFFFFFFF)
+
     def mark(self):
         self.mark_count += 1
         self.op(MARK, b=self.mark_count)
diff --git a/tb/msec_tx_tb.sv b/tb/msec_tx_tb.sv
index efd1e9b..3544a5d 100644
--- a/tb/msec_tx_tb.sv
+++ b/tb/msec_tx_tb.sv
@@ -50,6 +50,7 @@ module msec_tx_tb;
   localparam logic [7:0] OP_RATE = 8'h0C;
   localparam logic [7:0] OP_CHECK_CONFIG = 8'h0D;
   localparam logic [7:0] OP_WATCHDOG = 8'h0E;
+  localparam logic [7:0] OP_CASE = 8'h0F;
   localparam logic [7:0] OP_ALTERNATIVE = 8'hA0;
 
   localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
@@ -237,6 +238,17 @@ module msec_tx_tb;
       $display("ERROR cycle %0d: %s", cycle, message);
   endtask
 
+  // The vectors lie beside this file, so that a patched copy of the bench
+  // reads its own and not those of the tree it is run from.
+  function automatic string vector_folder();
+    string path;
+    path = `__FILE__;
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path[i] == "/")
+        return {path.substr(0, i), "vectors/"};
+    return "vectors/";
+  endfunction
+
   // clocks
 
   initial begin
@@ -279,7 +291,7 @@ module msec_tx_tb;
       $display("BENCH FAIL");
       $finish;
     end
-    file_base = {"tb/vectors/", test_name};
+    file_base = {vector_folder(), test_name};
     trace = $test$plusargs("trace");
     if ($value$plusargs("seed=%d", seed))
       file_base = $sformatf("%s_%0d", file_base, seed);
@@ -919,6 +931,11 @@ module msec_tx_tb;
   bit blocked;
   int poll_tries;
 
+  // name of the script's current case, carried with each transfer for its messages
+  logic [119:0] case_label;
+  logic [119:0] address_label;
+  logic [119:0] data_label;
+
   initial begin
     script_pointer = 0;
     script_done = 0;
@@ -927,6 +944,7 @@ module msec_tx_tb;
     data_valid = 0;
     blocked = 0;
     poll_tries = 0;
+    case_label = '0;
     wait_remaining = -1;
     drain = 0;
     ahb_hresetn = 1'b0;
@@ -1015,6 +1033,7 @@ module msec_tx_tb;
       data_valid = 1;
       data_op = address_op;
       data_pointer = address_pointer;
+      data_label = address_label;
       data_wait = 0;
       data_error_wait = 0;
       address_valid = 0;
@@ -1067,6 +1086,7 @@ module msec_tx_tb;
           address_valid = 1;
           address_op = line;
           address_pointer = script_pointer;
+          address_label = case_label;
           script_pointer += line[127:120] == OP_READ ? 1 + int'(line[95:64]) : 1;
           return;
         end
@@ -1133,6 +1153,10 @@ module msec_tx_tb;
           irq_seen = 0;
           script_pointer++;
         end
+        OP_CASE: begin
+          case_label = line[119:0];
+          script_pointer++;
+        end
         OP_END: begin
           if (!drained)
             return;
@@ -1177,15 +1201,31 @@ module msec_tx_tb;
     live[group] &= union_mask;
   endtask
 
+  function automatic string label_text(input logic [119:0] label);
+    if (label == '0)
+      return "";
+    return $sformatf(" (%0s)", label);
+  endfunction
+
   task automatic observe(input logic [127:0] line);
     logic [31:0] value;
+    string source;
     case (line[119:96])
-      24'd0: value = 32'(ahb_irq);
-      24'd1: value = 32'(irq_seen);
-      default: value = '1;
+      24'd0: begin
+        value = 32'(ahb_irq);
+        source = "ahb_irq";
+      end
+      24'd1: begin
+        value = 32'(irq_seen);
+        source = "ahb_irq seen";
+      end
+      default: begin
+        value = '1;
+        source = $sformatf("observation %0d", line[119:96]);
+      end
     endcase
     match_alternatives(script_pointer, int'(line[95:64]), value,
-                       $sformatf("script step %0d, observation %0d", script_pointer, line[119:96]));
+                       $sformatf("script step %0d%s, %s", script_pointer, label_text(case_label), source));
   endtask
 
   task automatic complete(input bit response, input logic [31:0] read_data);
@@ -1208,7 +1248,8 @@ module msec_tx_tb;
                        data_op[107:96], response ? "ERROR" : "OKAY"));
       if (op == OP_READ && !response)
         match_alternatives(data_pointer, int'(data_op[95:64]), read_data,
-                           $sformatf("script step %0d, register %h", data_pointer, data_op[107:96]));
+                           $sformatf("script step %0d%s, register %h", data_pointer, label_text(data_label),
+                                     data_op[107:96]));
       return;
     end
     blocked = 0;
