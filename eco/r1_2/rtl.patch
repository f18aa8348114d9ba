--- a/rtl/dfe_apb.sv
+++ b/rtl/dfe_apb.sv
@@ -40,8 +40,12 @@
   localparam logic [11:0] FIFO_STATUS_WORD = 12'h00C;
   localparam logic [11:0] FIFO_DROPS_WORD = 12'h00D;
   localparam logic [11:0] FIFO_PEAK_WORD = 12'h00E;
+  localparam logic [11:0] REVISION_WORD = 12'h00F;
 
   localparam logic [31:0] ID_VALUE = {16'hDFE0, 8'd56, 8'(NTAPS)};
+  localparam logic [7:0] REVISION_MAJOR = 8'd1;
+  localparam logic [7:0] REVISION_MINOR = 8'd2;
+  localparam logic [31:0] REVISION_VALUE = {16'd0, REVISION_MAJOR, REVISION_MINOR};
   localparam logic [NTAPS+1:0] FREEZE_RESET = {1'b1, {(NTAPS + 1){1'b0}}};
   localparam logic [2:0] REL_SHIFT_RESET = 3'd3;
 
@@ -88,6 +92,7 @@
   logic             hit_fifo_status;
   logic             hit_fifo_drops;
   logic             hit_fifo_peak;
+  logic             hit_revision;
   logic [LOADS-1:0] hit_load;
   logic [LOADS-1:0] hit_integrator;
   logic             hit_unused_load;
@@ -166,6 +171,7 @@
   assign hit_fifo_status = register_space & (word == FIFO_STATUS_WORD);
   assign hit_fifo_drops = register_space & (word == FIFO_DROPS_WORD);
   assign hit_fifo_peak = register_space & (word == FIFO_PEAK_WORD);
+  assign hit_revision = register_space & (word == REVISION_WORD);
 
   for (genvar k = 0; k < LOADS; k++) begin : g_hit
     assign hit_load[k] = register_space & (word == load_word(k));
@@ -192,6 +198,7 @@
                 | hit_fifo_status
                 | hit_fifo_drops
                 | hit_fifo_peak
+                | hit_revision
                 | (|hit_load)
                 | (|hit_integrator)
                 | hit_unused_load
@@ -207,6 +214,9 @@
     if (hit_id) begin
       local_data = ID_VALUE;
     end
+    if (hit_revision) begin
+      local_data = REVISION_VALUE;
+    end
     if (hit_status) begin
       local_data[1:0] = {resend, dsp_reset};
     end
