diff -ruN a/rtl/acq.sv b/rtl/acq.sv
--- a/rtl/acq.sv
+++ b/rtl/acq.sv
@@ -135,6 +135,7 @@
   logic               commit;
   logic [11:0]        commit_valid;
   logic [31:0]        commit_start;
+  logic               commit_expired;
   logic               publish;
   logic               publish_pending;
   logic               reseed_valid;
@@ -359,6 +360,7 @@
     .cap_error(cap_error),
     .smp_fault(smp_fault),
     .smp_fault_cause(smp_fault_cause),
+    .smp_count(smp_count),
     .replay_start(replay_start),
     .replay_passes(replay_passes),
     .replay_abort(replay_abort),
@@ -393,6 +395,7 @@
     .commit(commit),
     .commit_valid(commit_valid),
     .commit_start(commit_start),
+    .commit_expired(commit_expired),
     .publish_pending(publish_pending),
     .capture_done_event(capture_done_event),
     .capture_start(capture_start),
@@ -456,6 +459,7 @@
     .commit(commit),
     .commit_valid(commit_valid),
     .commit_start(commit_start),
+    .commit_expired(commit_expired),
     .publish(publish),
     .publish_pending(publish_pending),
     .record_valid(reseed_valid),
diff -ruN a/rtl/acq_age_check.sv b/rtl/acq_age_check.sv
--- a/rtl/acq_age_check.sv
+++ b/rtl/acq_age_check.sv
@@ -0,0 +1,44 @@
+// Sample age check
+
+module acq_age_check (
+  input  logic [31:0] count,
+  input  logic [31:0] start,
+  output logic        over
+);
+
+  logic [5:0]  group_below;
+  logic [5:0]  group_equal;
+  logic [2:0]  pair_below;
+  logic [2:0]  pair_equal;
+  logic        borrow;
+  logic [7:0]  start_next;
+
+  // Compare the low 24 bits in groups of four, without a carry chain
+  for (genvar g = 0; g < 6; g++) begin : g_group
+    logic [3:0] a;
+    logic [3:0] b;
+    logic [3:0] same;
+
+    assign a = count[4*g +: 4];
+    assign b = start[4*g +: 4];
+    assign same = ~(a ^ b);
+    assign group_below[g] = (!a[3] && b[3])
+                         || (same[3] && !a[2] && b[2])
+                         || (same[3] && same[2] && !a[1] && b[1])
+                         || (same[3] && same[2] && same[1] && !a[0] && b[0]);
+    assign group_equal[g] = &same;
+  end
+
+  // Join the groups in a tree
+  for (genvar p = 0; p < 3; p++) begin : g_pair
+    assign pair_below[p] = group_below[2*p+1] || (group_equal[2*p+1] && group_below[2*p]);
+    assign pair_equal[p] = group_equal[2*p+1] && group_equal[2*p];
+  end
+
+  assign borrow = pair_below[2] || (pair_equal[2] && (pair_below[1] || (pair_equal[1] && pair_below[0])));
+
+  // The top byte of the difference is zero when the count's top byte is the start's plus the borrow
+  assign start_next = start[31:24] + 8'd1;
+  assign over = borrow ? count[31:24] != start_next : count[31:24] != start[31:24];
+
+endmodule
diff -ruN a/rtl/acq_prop.sv b/rtl/acq_prop.sv
--- a/rtl/acq_prop.sv
+++ b/rtl/acq_prop.sv
@@ -23,6 +23,7 @@
   input  logic        commit,
   input  logic [11:0] commit_valid,
   input  logic [31:0] commit_start,
+  input  logic        commit_expired,
   input  logic        publish,
   output logic        publish_pending,
 
@@ -62,10 +63,14 @@
   peak_t            live    [SLOTS];
   logic [SLOTS-1:0] staged_valid;
   logic [31:0]      staged_start;
+  logic             staged_expired;
   logic             publish_now;
   logic [SLOTS-1:0] live_valid;
   logic [31:0]      live_start;
   logic             live_clock;
+  logic [31:0]      live_age;
+  logic             live_over;
+  logic             expired;
 
   // strobe and job
   logic             epoch_port;
@@ -167,11 +172,13 @@
       publish_pending <= 1'b0;
       staged_valid <= '0;
       staged_start <= 32'd0;
+      staged_expired <= 1'b0;
     end else begin
       if (commit) begin
         publish_pending <= 1'b1;
         staged_valid <= commit_valid;
         staged_start <= commit_start;
+        staged_expired <= commit_expired;
       end else if (publish) begin
         publish_pending <= 1'b0;
       end
@@ -221,6 +228,28 @@
   end
 
   assign strobe = epoch_port && !epoch_previous;
+
+  // Age the live peaks against the sample count
+  // Peaks published from an expired snapshot start expired, and the flag clears only with the peaks.
+  assign live_age = count_sample - live_start;
+
+  acq_age_check u_age (
+    .count(count_sample),
+    .start(live_start),
+    .over(live_over)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      expired <= 1'b0;
+    end else if (smp_fault) begin
+      expired <= 1'b0;
+    end else if (publish_now) begin
+      expired <= staged_expired;
+    end else if (live_over) begin
+      expired <= 1'b1;
+    end
+  end
   assign out_of_range = delta[31:24] != 8'd0;
 
   // Pick the lowest slot still to send
@@ -255,7 +284,8 @@
     end else begin
       if (strobe) begin
         epoch <= count_sample;
-        delta <= count_sample - live_start;
+        // Expired peaks set bit 24, which makes the whole job out of range
+        delta <= live_age | {7'd0, expired, 24'd0};
         remaining <= live_valid & ~chosen;
       end else if (out_of_range) begin
         remaining <= '0;
diff -ruN a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -31,6 +31,7 @@
   input  logic               cap_error,
   input  logic               smp_fault,
   input  logic [1:0]         smp_fault_cause,
+  input  logic [31:0]        smp_count,
 
   // replay unit
   output logic               replay_start,
@@ -79,6 +80,7 @@
   output logic               commit,
   output logic [11:0]        commit_valid,
   output logic [31:0]        commit_start,
+  output logic               commit_expired,
   input  logic               publish_pending,
 
   // status events
@@ -262,8 +264,10 @@
     .cap_error(cap_error),
     .smp_fault(smp_fault),
     .smp_fault_cause(smp_fault_cause),
+    .smp_count(smp_count),
     .snapshot_valid(snapshot_valid),
     .snapshot_start(capture_start),
+    .snapshot_expired(commit_expired),
     .capture_busy(capture_busy),
     .capture_done_event(capture_done_event),
     .capture_error_event(capture_error_event),
diff -ruN a/rtl/acq_wake.sv b/rtl/acq_wake.sv
--- a/rtl/acq_wake.sv
+++ b/rtl/acq_wake.sv
@@ -23,10 +23,12 @@
   input  logic        cap_error,
   input  logic        smp_fault,
   input  logic [1:0]  smp_fault_cause,
+  input  logic [31:0] smp_count,
 
   // snapshot
   output logic        snapshot_valid,
   output logic [31:0] snapshot_start,
+  output logic        snapshot_expired,
   output logic        capture_busy,
 
   // status events
@@ -46,6 +48,7 @@
   logic       request;
   logic [1:0] fault_cause;
   logic [1:0] error_cause;
+  logic        snapshot_over;
 
   // Register the request at the edge
   always_ff @(posedge clk or negedge rst_n) begin
@@ -134,6 +137,24 @@
     end
   end
 
+  // Age the snapshot against the sample count
+  // The count is compared on every cycle and moves by one, so the flag sets before the difference can wrap.
+  acq_age_check u_age (
+    .count(smp_count),
+    .start(snapshot_start),
+    .over(snapshot_over)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      snapshot_expired <= 1'b0;
+    end else if (capture_done_event) begin
+      snapshot_expired <= 1'b0;
+    end else if (snapshot_over) begin
+      snapshot_expired <= 1'b1;
+    end
+  end
+
   // The acknowledge is cleared at a clock edge in reset, like the link flops
   always_ff @(posedge clk) begin
     if (!rst_n) begin
