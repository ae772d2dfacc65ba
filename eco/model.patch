--- a/model/sch_model.sv
+++ b/model/sch_model.sv
@@ -170,6 +170,9 @@
     logic [31:0] stage_result[6];
     logic [31:0] result[10];
 
+    // Aggregate of the last refresh that the AUX slot issued
+    int          refresh_pointer;
+
     // Status register value when the read in flight was issued
     logic [31:0] status_mark;
 
@@ -256,6 +259,7 @@
       evt_count          = '0;
       evt_dropped        = '0;
       dec_count          = '0;
+      refresh_pointer    = aggregates - 1;
     endfunction
 
     // The edge on which the core leaves reset is D0 of interval 0
@@ -922,9 +926,12 @@
         return 1;
       end
 
-      for (int a = 0; a < aggregates; a++) begin
+      for (int step = 1; step <= aggregates; step++) begin
+        int a;
+        a = (refresh_pointer + step) % aggregates;
         if (summary[a].refresh) begin
-          touched[a] = 1;
+          touched[a]      = 1;
+          refresh_pointer = a;
           break;
         end
       end
@@ -1085,6 +1092,7 @@
     function bit same_as(slice_model other);
       if (now != other.now || interval != other.interval || cycle != other.cycle) return 0;
       if (command_waiting != other.command_waiting || command_done != other.command_done) return 0;
+      if (refresh_pointer != other.refresh_pointer) return 0;
       for (int r = 0; r < 10; r++) begin
         if (result[r] != other.result[r]) return 0;
       end
