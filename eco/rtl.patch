diff --git a/rtl/sa_table.sv b/rtl/sa_table.sv
index f083fbb..3a29c71 100644
--- a/rtl/sa_table.sv
+++ b/rtl/sa_table.sv
@@ -292,7 +292,8 @@ module sa_table (
       sci_lane_parity <= {^sci_word[63:32], ^sci_word[31:0]};
       pn_lane_parity <= {^pn_word[63:32], ^pn_word[31:0]};
       pn_at_max <= &pn_word;
-      threshold_match <= pn_word == threshold;
+      // at the threshold, then again past it on every PN whose low 16 bits are 0
+      threshold_match <= (|threshold) & ((pn_word == threshold) | ((pn_word > threshold) & ~(|pn_word[15:0])));
       pn_next <= pn_word + 64'd1;
     end
     if (stage_valid[3]) begin
