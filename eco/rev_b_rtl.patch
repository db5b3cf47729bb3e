--- a/rtl/rpb_retry_scheduler.sv
+++ b/rtl/rpb_retry_scheduler.sv
@@ -216,11 +216,14 @@
   logic [TRY_W-1:0]  done_try;
   logic [TRY_W-1:0]  next_try;
 
+  // needs_replay also takes two or more corrected codewords, on a first
+  // transmission only, so that weak cells corrected on every try cannot use
+  // up the tries. After a replay the verify-read decides.
   assign syn_first    = class_valid & class_sent & ~(same_as_previous_q & previous_first_q);
   assign syn_retry    = class_valid & matches_active_q & active_resent & ~window_busy;
   assign syn_taken    = syn_first | syn_retry;
   assign syn_drop     = class_valid & ~syn_taken;
-  assign needs_replay = class_uncorrectable;
+  assign needs_replay = class_uncorrectable | (syn_first & (class_corrected >= 4'd2));
   assign exhausted    = syn_retry & active_last_try;
   assign syn_retire   = syn_first & ~needs_replay;
   assign syn_verify   = syn_retry & ~needs_replay;
