deliberate test bug: threshold_passed is declared and read but never driven
--- a/rtl/sa_table.sv
+++ b/rtl/sa_table.sv
@@ -91,6 +91,7 @@
   logic [1:0]     pn_lane_parity;
   logic           pn_at_max;
   logic           threshold_match;
+  logic           threshold_passed;
 
   logic [7:0]     install_key_parity;
   logic [6:0]     install_hash_parity;
@@ -293,7 +294,7 @@
       pn_lane_parity <= {^pn_word[63:32], ^pn_word[31:0]};
       pn_at_max <= &pn_word;
       // at the threshold, then again past it on every PN whose low 16 bits are 0
-      threshold_match <= (|threshold) & ((pn_word == threshold) | ((pn_word > threshold) & ~(|pn_word[15:0])));
+      threshold_match <= (|threshold) & ((pn_word == threshold) | (threshold_passed & ~(|pn_word[15:0])));
       pn_next <= pn_word + 64'd1;
     end
     if (stage_valid[3]) begin
