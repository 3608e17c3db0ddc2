diff -ruN a/tb/acq_expiry_harness.sv b/tb/acq_expiry_harness.sv
--- a/tb/acq_expiry_harness.sv
+++ b/tb/acq_expiry_harness.sv
@@ -58,6 +58,7 @@
 );
 
   logic [31:0] commit_start;
+  logic        commit_expired;
 
   // Wake handshake and snapshot
   acq_wake u_wake (
@@ -75,8 +76,10 @@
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
@@ -103,6 +106,7 @@
     .commit(commit),
     .commit_valid(commit_valid),
     .commit_start(commit_start),
+    .commit_expired(commit_expired),
     .publish(publish),
     .publish_pending(publish_pending),
     .record_valid(record_valid),
@@ -114,8 +118,8 @@
     .busy(busy)
   );
 
-  // Release 1.0 has no expiry flags
-  assign snapshot_expired = 1'b0;
-  assign expired = 1'b0;
+  // Expiry flags
+  assign snapshot_expired = commit_expired;
+  assign expired = u_prop.expired;
 
 endmodule
