diff -ruN a/model/slice/rts_slice_model.sv b/model/slice/rts_slice_model.sv
--- a/model/slice/rts_slice_model.sv
+++ b/model/slice/rts_slice_model.sv
@@ -1063,7 +1063,7 @@
 
       // starvation guard
       waiting = cand_valid && !s_issue;
-      guard_fire = waiting && (wait_count == 3'd7) && !(guard_on && !guard_armed);
+      guard_fire = waiting && (wait_count == 3'd3) && !(guard_on && !guard_armed);
       if (waiting) begin
         if (wait_count != 3'd7) begin
           wait_count <= wait_count + 3'd1;
diff -ruN a/rtl/slice/sweep_control.sv b/rtl/slice/sweep_control.sv
--- a/rtl/slice/sweep_control.sv
+++ b/rtl/slice/sweep_control.sv
@@ -317,9 +317,11 @@
     end
   end
 
-  // A candidate that has waited eight cycles fires a guard even while an
+  // A candidate that has waited four cycles fires a guard even while an
   // earlier one is armed, and takes it over. Waiting for the armed entry's
-  // release would cost a round-robin pass of the write-back.
+  // release would cost a round-robin pass of the write-back. The count still
+  // stops at 7. A stop lasts until its own candidate claims, so every later
+  // candidate reaches 3 with no stop on, and the compare with 3 is enough.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       wait_count <= 3'd0;
@@ -332,7 +334,7 @@
       end else if (wait_count != 3'd7) begin
         wait_count <= wait_count + 3'd1;
       end
-      if (waiting & (wait_count == 3'd7) & ~guard_stop) begin
+      if (waiting & (wait_count == 3'd3) & ~guard_stop) begin
         guard_on <= 1'b1;
         guard_armed <= 1'b0;
         guard_port <= candidate_key[9:8];
