diff --git a/flow/synth.tcl b/flow/synth.tcl
index 9d87ed0..24a4ad8 100644
--- a/flow/synth.tcl
+++ b/flow/synth.tcl
@@ -26,6 +26,20 @@ yosys proc
 # read past an array's last word reads 0 as an undriven net does there,
 # not a value that the optimizer picks
 memory_map
+
+# nets that nothing drives are tied to 0; a read one must be a read past
+# an array's last word that the specification names, since any other is a
+# net that the rtl forgot to drive
+write_json $out/undriven.json
+set failed [catch {exec python3 eco/undriven.py $out/undriven.json doc/specification.rst} report]
+file delete $out/undriven.json
+set file [open $out/undriven.rpt w]
+puts $file $report
+close $file
+puts $report
+if {$failed} {
+    error "a read net that nothing drives is not named by the specification (see $out/undriven.rpt)"
+}
 setundef -undriven -zero
 
 # state machines keep their RTL encoding, since a one-hot recoding gives
