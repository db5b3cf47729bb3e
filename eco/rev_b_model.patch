--- a/model/rpb_ref_pkg.sv
+++ b/model/rpb_ref_pkg.sv
@@ -278,11 +278,14 @@
 
   // Revision B also replays a first transmission that returns two or more
   // corrected codewords. After a replay the verify-read decides in both
-  // revisions.
+  // revisions. This model is of revision B, so the rule holds whether or
+  // not the bench sets its revision_b switch.
+  localparam bit REVISION_B = 1'b1;
+
   function automatic bit replay_needed(input syndrome_class_e cls, input int corrected,
                                        input int tries, input bit revision_b);
     if (cls == CLASS_UNCORRECTABLE) return 1'b1;
-    if (revision_b && tries == 0 && corrected >= 2) return 1'b1;
+    if ((REVISION_B || revision_b) && tries == 0 && corrected >= 2) return 1'b1;
     return 1'b0;
   endfunction
 
