diff --git a/model/msec.py b/model/msec.py
index 29dd615..dafa558 100644
--- a/model/msec.py
+++ b/model/msec.py
@@ -12,6 +12,7 @@ FRAME_MIN = 24
 FRAME_MAX = 9216
 PROTECT_BIT = 1 << 6
 SA_INDEX_MASK = 0x3F
+REMINDER_MASK = 0xFFFF
 ETHERTYPE = bytes([0x88, 0xE5])
 TCI_BASE = 0x2C
 SHORT_LENGTH_LIMIT = 48
@@ -221,6 +222,13 @@ class Engine:
     def set_threshold(self, value: int):
         self.threshold = value
 
+    def threshold_reached(self, pn: int) -> bool:
+        # past the threshold the event comes back on every PN whose low 16 bits
+        # are 0, so that an SA installed or running above it is still reported
+        if not self.threshold:
+            return False
+        return pn == self.threshold or (pn > self.threshold and not pn & REMINDER_MASK)
+
     def read_pn(self, index: int) -> int:
         if not self.installed[index]:
             return 0
@@ -253,7 +261,7 @@ class Engine:
         # packet number
         pn = sa.next_pn
         sa.next_pn = pn + 1
-        if pn == self.threshold:
+        if self.threshold_reached(pn):
             events.append(("threshold", index))
 
         output, error = protect_frame(frame, sa, pn, in_error, buffer_error)
diff --git a/tests/model/test_msec.py b/tests/model/test_msec.py
index 4439058..2acf260 100644
--- a/tests/model/test_msec.py
+++ b/tests/model/test_msec.py
@@ -242,6 +242,63 @@ class EngineRules(unittest.TestCase):
         found = [self.engine.send(self.frame, PROTECT | 4)[2] for _ in range(3)]
         self.assertEqual(found, [[], [("threshold", 4)], []])
 
+    def sent_events(self, index, count):
+        return [self.engine.send(self.frame, PROTECT | index)[2] for _ in range(count)]
+
+    def test_threshold_reminders(self):
+        self.engine.set_threshold(0x1_2345)
+        reached = [pn for pn in range(0x1_2340, 0x4_0002) if self.engine.threshold_reached(pn)]
+        self.assertEqual(reached, [0x1_2345, 0x2_0000, 0x3_0000, 0x4_0000])
+        self.engine.set_threshold(0x2_0000)
+        reached = [pn for pn in range(0x1_0000, 0x3_0001) if self.engine.threshold_reached(pn)]
+        self.assertEqual(reached, [0x2_0000, 0x3_0000])
+        self.engine.set_threshold(0xFFFF_FFFF_FFFF_0000)
+        self.assertFalse(self.engine.threshold_reached(msec.PN_MAX))
+        self.assertFalse(self.engine.threshold_reached(0xFFFF_FFFF_FFFE_0000))
+
+    def test_threshold_zero_raises_nothing(self):
+        self.engine.install(4, make_sa(next_pn=0))
+        self.engine.install(5, make_sa(next_pn=0x3_FFFF))
+        self.assertEqual(self.engine.threshold, 0)
+        self.assertEqual(self.sent_events(4, 2) + self.sent_events(5, 2), [[]] * 4)
+
+    def test_installed_above_threshold(self):
+        self.engine.set_threshold(6)
+        self.engine.install(7, make_sa(next_pn=0x5_FFFE))
+        self.assertEqual(self.sent_events(7, 4), [[], [], [("threshold", 7)], []])
+
+    def test_threshold_loaded_below_running_pn(self):
+        self.engine.install(4, make_sa(next_pn=0x2_FFFD))
+        self.assertEqual(self.sent_events(4, 2), [[], []])
+        self.engine.set_threshold(0x2_0000)
+        self.assertEqual(self.sent_events(4, 3), [[], [("threshold", 4)], []])
+
+    def test_threshold_on_a_reminder_pn_fires_once(self):
+        self.engine.set_threshold(0x4_0000)
+        self.engine.install(4, make_sa(next_pn=0x3_FFFF))
+        self.assertEqual(self.sent_events(4, 3), [[], [("threshold", 4)], []])
+
+    def test_no_reminder_below_threshold(self):
+        self.engine.set_threshold(0x5_0000)
+        self.engine.install(4, make_sa(next_pn=0x3_FFFF))
+        self.assertEqual(self.sent_events(4, 3), [[], [], []])
+
+    def test_killed_frame_raises_no_threshold_event(self):
+        self.engine.set_threshold(6)
+        self.engine.install(4, make_sa(next_pn=0x3_0000), inject=1 << 4)
+        self.assertEqual(self.sent_events(4, 2), [[("parity", 4)]] * 2)
+        self.assertEqual(self.sent_events(9, 1), [[]])
+        self.engine.set_threshold(msec.PN_MAX)
+        self.engine.install(4, make_sa(next_pn=msec.PN_MAX))
+        self.assertEqual(self.sent_events(4, 1), [[]])
+
+    def test_late_error_at_reminder_raises_event(self):
+        self.engine.set_threshold(6)
+        self.engine.install(4, make_sa(next_pn=0x3_0000))
+        _, error, events = self.engine.send(self.frame, PROTECT | 4, in_error=True)
+        self.assertTrue(error)
+        self.assertEqual(events, [("threshold", 4)])
+
     def test_late_error_uses_pn(self):
         output, error, events = self.engine.send(self.frame, PROTECT | 4, in_error=True)
         self.assertEqual((output, error), msec.protect_frame(self.frame, self.sa, 5, late_error=True))
