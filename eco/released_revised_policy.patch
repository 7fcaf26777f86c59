diff -ruN a/rtl/slice/claim_priority.sv b/rtl/slice/claim_priority.sv
--- a/rtl/slice/claim_priority.sv	2026-12-23 02:32:28.232848962 +0000
+++ b/rtl/slice/claim_priority.sv	2026-12-23 02:59:48.158560342 +0000
@@ -4,16 +4,20 @@
   input  logic same_key,
   output logic arrival_claims,
   output logic arrival_discards,
-  output logic sweep_claims
+  output logic sweep_claims,
+  output logic sweep_yields
 );
 
   logic collision;
 
-  // the sweep wins a same-cycle claim of one context under the base policy,
-  // and the revised policy changes these gates alone
-  assign collision = arrival_free & sweep_free & same_key;
-  assign arrival_claims = arrival_free & ~collision;
-  assign arrival_discards = collision;
-  assign sweep_claims = sweep_free;
+  // Revised policy: the arrival wins a same-cycle claim of one context, and
+  // the sweep withholds its claim and waits for the arrival's entry. Two
+  // claims of one key find an entry or miss together, so the sweep's gate
+  // leaves the arrival's hit reduction out of its path.
+  assign collision = sweep_free & same_key;
+  assign arrival_claims = arrival_free;
+  assign arrival_discards = 1'b0;
+  assign sweep_claims = sweep_free & ~same_key;
+  assign sweep_yields = collision;
 
 endmodule
diff -ruN a/rtl/slice/lock_table.sv b/rtl/slice/lock_table.sv
--- a/rtl/slice/lock_table.sv	2026-12-23 02:32:28.233267956 +0000
+++ b/rtl/slice/lock_table.sv	2026-12-23 02:59:48.334235571 +0000
@@ -18,6 +18,8 @@
   input  logic               sweep_room,
   output logic               sweep_issue,
   output logic [ENTRIES-1:0] sweep_entry,
+  output logic               sweep_yield,
+  output logic               candidate_yield,
 
   input  logic [ENTRIES-1:0] take_held,
   input  logic [ENTRIES-1:0] busy,
@@ -55,6 +57,7 @@
   logic               arrival_claims;
   logic               arrival_discards;
   logic               sweep_claims;
+  logic               sweep_yields;
   logic [ENTRIES-1:0] claimed_arrival;
   logic [ENTRIES-1:0] claimed_sweep;
 
@@ -100,10 +103,11 @@
   claim_priority u_priority (
     .arrival_free     (arrival_valid & ~arrival_found),
     .sweep_free       (sweep_attempt & ~sweep_found & ~same_port),
-    .same_key         (same_key),
+    .same_key         (arrival_valid & same_key),
     .arrival_claims   (arrival_claims),
     .arrival_discards (arrival_discards),
-    .sweep_claims     (sweep_claims)
+    .sweep_claims     (sweep_claims),
+    .sweep_yields     (sweep_yields)
   );
 
   assign arrival_take = arrival_valid & arrival_found & ~arrival_found_sweep;
@@ -112,6 +116,7 @@
   assign arrival_entry = arrival_take ? arrival_hit : free_arrival;
   assign sweep_issue = sweep_claims;
   assign sweep_entry = free_sweep;
+  assign sweep_yield = sweep_yields;
   assign claimed_arrival = free_arrival & {ENTRIES{arrival_claim}};
   assign claimed_sweep = free_sweep & {ENTRIES{sweep_issue}};
 
@@ -157,11 +162,14 @@
   // pick, which needs the sweep's attempt, starts from a flop
   assign candidate_wait_next = (candidate_wait | (sweep_hit & {ENTRIES{sweep_attempt}})) & ~released;
 
+  // a candidate that lost a collision keeps the mark until its claim is issued
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       candidate_held <= 1'b0;
+      candidate_yield <= 1'b0;
     end else begin
       candidate_held <= |candidate_wait_next;
+      candidate_yield <= (candidate_yield | sweep_yields) & ~sweep_issue;
     end
   end
 
diff -ruN a/rtl/slice/rts_slice.sv b/rtl/slice/rts_slice.sv
--- a/rtl/slice/rts_slice.sv	2026-12-23 02:32:28.233544695 +0000
+++ b/rtl/slice/rts_slice.sv	2026-12-23 02:32:43.800414277 +0000
@@ -68,6 +68,8 @@
   logic               sweep_room;
   logic               sweep_issue;
   logic [ENTRIES-1:0] sweep_entry;
+  logic               sweep_yield;
+  logic               candidate_yield;
   logic [ENTRIES-1:0] take_held;
   logic [ENTRIES-1:0] frag_held;
   logic [ENTRIES-1:0] sweep_held;
@@ -202,6 +204,8 @@
     .sweep_room      (sweep_room),
     .sweep_issue     (sweep_issue),
     .sweep_entry     (sweep_entry),
+    .sweep_yield     (sweep_yield),
+    .candidate_yield (candidate_yield),
     .take_held       (take_held),
     .busy            (frag_held | sweep_held),
     .link_set        (link_set),
@@ -291,7 +295,7 @@
     .rst_n          (reset_n),
     .issue          (sweep_issue),
     .issue_entry    (sweep_entry),
-    .issue_collided (claim_discard),
+    .issue_collided (candidate_yield),
     .candidate_key  (candidate_key),
     .candidate_list (candidate_list),
     .scan_phase     (scan_phase),
@@ -463,6 +467,7 @@
     .count_expired    (count_expired),
     .count_returned   (count_returned),
     .count_too_long   (count_too_long),
+    .sweep_yield_set  (sweep_yield),
     .timeout          (timeout),
     .init_busy        (init_busy),
     .init_count       (init_count),
diff -ruN a/rtl/slice/slice_regs.sv b/rtl/slice/slice_regs.sv
--- a/rtl/slice/slice_regs.sv	2026-12-23 02:32:28.233782720 +0000
+++ b/rtl/slice/slice_regs.sv	2026-12-23 02:32:40.735957571 +0000
@@ -19,6 +19,7 @@
   input  logic        count_expired,
   input  logic [1:0]  count_returned,
   input  logic        count_too_long,
+  input  logic        sweep_yield_set,
 
   output logic [13:0] timeout,
   output logic        init_busy,
@@ -39,6 +40,8 @@
   logic        mapped;
   logic        error;
   logic        timeout_write;
+  logic        yield_clear;
+  logic        sweep_yield;
 
   assign step[0] = 3'(count_accepted[0]) + 3'(count_accepted[1]) + 3'(count_accepted[2]) + 3'(count_accepted[3]);
   assign step[1] = 3'(count_wrong_bank);
@@ -115,7 +118,7 @@
     mapped = 1'b1;
     case (request_addr)
       8'h00: read_value = {18'd0, timeout};
-      8'h01: read_value = {31'd0, ~init_busy};
+      8'h01: read_value = {30'd0, sweep_yield, ~init_busy};
       8'h04: read_value = counter[0];
       8'h05: read_value = counter[1];
       8'h06: read_value = counter[2];
@@ -130,6 +133,7 @@
 
   assign error = init_busy | ~mapped;
   assign timeout_write = request_valid & request_write & ~error & (request_addr == 8'h00);
+  assign yield_clear = request_valid & request_write & ~error & (request_addr == 8'h01) & request_wdata[1];
 
   clock_gate u_response_gate (
     .clk         (clk),
@@ -148,6 +152,15 @@
     end
   end
 
+  // a collision in the cycle of a clearing write leaves the bit set
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sweep_yield <= 1'b0;
+    end else begin
+      sweep_yield <= sweep_yield_set | (sweep_yield & ~yield_clear);
+    end
+  end
+
   // a write of zero sets the shortest timeout
   clock_gate u_timeout_gate (
     .clk         (clk),
diff -ruN a/rtl/slice/sweep_pipe.sv b/rtl/slice/sweep_pipe.sv
--- a/rtl/slice/sweep_pipe.sv	2026-12-23 02:32:28.233926429 +0000
+++ b/rtl/slice/sweep_pipe.sv	2026-12-23 02:32:35.789182878 +0000
@@ -69,9 +69,11 @@
   context_t              updated;
   logic                  is_open;
   logic                  due;
+  logic                  yielded;
   logic                  refile;
   logic [13:0]           delta;
   logic                  far;
+  logic [13:0]           tick_next;
 
   // SRAM read in S3
   always_ff @(posedge clk) begin
@@ -85,7 +87,7 @@
       s3_valid <= issue;
       s4_valid <= s3_valid;
       s5_valid <= s4_valid;
-      s5_splice <= s4_valid & is_open & due;
+      s5_splice <= s4_valid & is_open & due & ~yielded;
       s5_push <= s4_valid & refile;
     end
   end
@@ -111,22 +113,27 @@
   assign current = context_t'(read_data[s4_key[9:8]][CONTEXT_BITS-1:0]);
   assign is_open = current.state != STATE_IDLE;
   assign due = current.deadline == tick_now;
-  assign refile = is_open & ~due & ~s4_scan;
+  assign yielded = s4_collided & ~s4_scan;
+  assign refile = (is_open & ~due & ~s4_scan) | yielded;
   assign delta = current.deadline - tick_now;
-  assign far = delta >= 14'd256;
+  assign far = (delta >= 14'd256) & ~yielded;
+  assign tick_next = tick_now + 14'd1;
 
+  // A walk visit whose claim yielded to an arrival refiles the context into
+  // level-0 slot T + 1 whatever its deadline. A deadline of T moves to T + 1,
+  // because the visit in that slot expires only a deadline equal to its tick.
   always_comb begin
     updated = current;
-    if (is_open && due) begin
+    if (yielded) begin
+      if (is_open && due) begin
+        updated.deadline = tick_next;
+      end
+    end else if (is_open && due) begin
       updated.state = STATE_IDLE;
       if (!s4_scan) begin
         updated.filed = 1'b0;
       end
-    end else if (is_open) begin
-      if (s4_collided) begin
-        updated.state = STATE_ERRORED;
-      end
-    end else if (!s4_scan) begin
+    end else if (!is_open && !s4_scan) begin
       updated.filed = 1'b0;
     end
   end
@@ -141,7 +148,7 @@
     s5_image <= updated;
     s5_splice_data <= {current.buffers, current.tail, current.head};
     s5_level <= far;
-    s5_slot <= far ? {2'b00, current.deadline[13:8]} : current.deadline[7:0];
+    s5_slot <= yielded ? tick_next[7:0] : far ? {2'b00, current.deadline[13:8]} : current.deadline[7:0];
     s5_key <= s4_key;
   end
 
