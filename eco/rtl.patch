--- a/rtl/chonburi_sch.sv
+++ b/rtl/chonburi_sch.sv
@@ -141,6 +141,7 @@
   logic [1:0]  rt_leaf;
   logic        refresh_valid;
   logic [5:0]  refresh_agg;
+  logic        refresh_taken;
   logic        ls_valid;
   logic [5:0]  ls_agg;
   logic [1:0]  ls_leaf;
@@ -158,6 +159,7 @@
     .build_rt      (build_rt),
     .promote       (promote),
     .now_next      (now_next),
+    .refresh_taken (refresh_taken),
     .rt_valid      (rt_valid),
     .rt_agg        (rt_agg),
     .rt_leaf       (rt_leaf),
@@ -247,6 +249,7 @@
     .rt_leaf             (rt_leaf),
     .refresh_valid       (refresh_valid),
     .refresh_agg         (refresh_agg),
+    .refresh_taken       (refresh_taken),
     .ls_valid            (ls_valid),
     .ls_agg              (ls_agg),
     .ls_leaf             (ls_leaf),
--- a/rtl/sch_decide.sv
+++ b/rtl/sch_decide.sv
@@ -25,6 +25,7 @@
   input  logic [1:0]   rt_leaf,
   input  logic         refresh_valid,
   input  logic [5:0]   refresh_agg,
+  output logic         refresh_taken,
   input  logic         ls_valid,
   input  logic [5:0]   ls_agg,
   input  logic [1:0]   ls_leaf,
@@ -389,6 +390,10 @@
     end
   end
 
+  // The AUX operation in D3 is a refresh: the real-time search moves its
+  // refresh pointer to the aggregate that it requested
+  assign refresh_taken = phase == 3'd3 && aux_issue_kind == OP_REFRESH;
+
   // Winner of the searches and flush suppression
   assign winner_real_time = rt_valid;
   assign winner           = rt_valid ? {rt_agg, rt_leaf} : {ls_agg, ls_leaf};
--- a/rtl/sch_pkg.sv
+++ b/rtl/sch_pkg.sv
@@ -15,7 +15,7 @@
   localparam int FIFO_DEPTH     = 16;
   localparam int COUNT_MAX      = 1023;
 
-  localparam logic [31:0] SLICE_ID       = 32'h5343_4801;
+  localparam logic [31:0] SLICE_ID       = 32'h5343_4802;
   localparam logic [31:0] INTERVAL_TICKS = 32'd128;
   localparam logic [31:0] SWEEP_BOUND    = 32'h4000_0000;
 
--- a/rtl/sch_rt_select.sv
+++ b/rtl/sch_rt_select.sv
@@ -20,6 +20,7 @@
 
   input  logic        promote,
   input  logic [31:0] now_next,
+  input  logic        refresh_taken,
 
   output logic        rt_valid,
   output logic [5:0]  rt_agg,
@@ -117,22 +118,45 @@
   // Refresh request
   // ==========================================================================
 
+  // Rotating search from the aggregate after the last refresh
+  logic [5:0] refresh_pointer;
   logic       refresh_found;
   logic [5:0] refresh_index;
 
   always_comb begin
+    logic upper_found;
+    logic [5:0] upper_index;
+    logic [5:0] lower_index;
+    upper_found   = 1'b0;
+    upper_index   = '0;
+    lower_index   = '0;
     refresh_found = 1'b0;
-    refresh_index = '0;
     for (int a = NUM_AGGREGATES - 1; a >= 0; a--) begin
       if (refresh[a]) begin
         refresh_found = 1'b1;
-        refresh_index = 6'(a);
+        lower_index   = 6'(a);
+        if (6'(a) > refresh_pointer) begin
+          upper_found = 1'b1;
+          upper_index = 6'(a);
+        end
       end
     end
+    refresh_index = upper_found ? upper_index : lower_index;
+  end
+
+  // The strobe comes in D3, while the request register still holds the
+  // issued aggregate. Reset points at the last aggregate, so that the first
+  // search starts at aggregate 0.
+  always_ff @(posedge clk) begin
+    if (rst)
+      refresh_pointer <= 6'(NUM_AGGREGATES - 1);
+    else if (refresh_taken)
+      refresh_pointer <= refresh_agg;
   end
 
-  // Flags change only at the ends of D4 to D7, so the request registered
-  // every cycle is current from D1 to D5.
+  // Flags change only at the ends of D4 to D7 and the pointer only at the
+  // end of D3, so the request registered every cycle is current in D2 and
+  // D3, where it is read.
   always_ff @(posedge clk) begin
     refresh_agg <= refresh_index;
     if (rst)
