--- a/model/dfe_model.sv
+++ b/model/dfe_model.sv
@@ -22,6 +22,7 @@
   localparam longint ROWS = 4096;
   localparam int SLOTS = 256;
   localparam int QUEUE_DEPTH = 3;
+  localparam int LEVELS = 1024;
 
   longint cycle;
   int adapt_latency;
@@ -84,9 +85,15 @@
   bit overflow_flag;
   int drop_count;
   int peak_level;
+  longint drop_total;
   bit out_valid;
   bit [223:0] out_data;
 
+  // level and drops since reset after each edge, for a clear whose edge is known only later
+  int level_after [LEVELS];
+  longint drops_after [LEVELS];
+  longint reset_edge;
+
   // capture rows, one per cycle
   bit [319:0] rows [ROWS];
   int row_index;
@@ -141,6 +148,7 @@
     overflow_flag = 1'b0;
     drop_count = 0;
     peak_level = 0;
+    drop_total = 0;
   endtask
 
   // settings and status for the testbench
@@ -179,6 +187,21 @@
     peak_level = fifo_count;
   endtask
 
+  // a clear that acted at an earlier edge: the flag and counter keep the drops from that edge on,
+  // and the peak restarts from the level after it; 0 when that edge is not in the record
+  function automatic bit clear_at(input longint clear_edge);
+    longint dropped_before;
+    if (clear_edge <= reset_edge || clear_edge > edges || edges - clear_edge >= LEVELS - 1)
+      return 1'b0;
+    dropped_before = clear_edge - 1 <= reset_edge ? 0 : drops_after[int'((clear_edge - 1) % LEVELS)];
+    overflow_flag = drop_total > dropped_before;
+    drop_count = drop_total - dropped_before > 65535 ? 65535 : int'(drop_total - dropped_before);
+    peak_level = 0;
+    for (longint e = clear_edge; e <= edges; e++)
+      if (level_after[int'(e % LEVELS)] > peak_level) peak_level = level_after[int'(e % LEVELS)];
+    return 1'b1;
+  endfunction
+
   function automatic logic [19:0] integrator(input int k);
     if (k < 0 || k >= COEFS) return '0;
     return integrators[k][19:0];
@@ -369,6 +392,7 @@
     end else if (arriving) begin
       overflow_flag = 1'b1;
       if (drop_count < 65535) drop_count++;
+      drop_total++;
     end
 
     if (fifo_count > peak_level) peak_level = fifo_count;
@@ -378,6 +402,7 @@
     cycle = 0;
     edges = 0;
     row_index = 0;
+    reset_edge = 0;
     adapt_latency = -1;
     reset_sync = 2'b00;
     out_valid = 1'b0;
@@ -423,6 +448,9 @@
 
     integrate();
     move_output();
+    level_after[int'(edges % LEVELS)] = fifo_count;
+    drops_after[int'(edges % LEVELS)] = drop_total;
+    if (in_reset) reset_edge = edges;
 
     // data stages, oldest first so that each reads the stage before it as it was
     for (int stage = LAST_STAGE; stage >= 2; stage--)
