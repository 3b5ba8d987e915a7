diff -ru a/rtl/bogor_mds.sv b/rtl/bogor_mds.sv
--- a/rtl/bogor_mds.sv	2026-12-25 16:14:00.842848077 +0000
+++ b/rtl/bogor_mds.sv	2026-12-25 16:14:00.990755346 +0000
@@ -151,6 +151,7 @@
     logic       predict_enable;
     logic       retrain_enable;
     logic [3:0] train_wait;
+    logic [1:0] min_confidence;
     logic       trained;
     logic [1:0] retrain_dropped;
     logic       store_held;
@@ -331,6 +332,7 @@
         .retrain_1_entry    (retrain_1_entry),
         .predict_enable     (predict_enable),
         .train_wait         (train_wait),
+        .min_confidence     (min_confidence),
         .force_hold         (force_hold),
         .sweep_busy         (sweep_busy),
         .trained            (trained),
@@ -594,7 +596,8 @@
         .count_retrain_dropped (retrain_dropped),
         .predict_enable        (predict_enable),
         .retrain_enable        (retrain_enable),
-        .train_wait            (train_wait)
+        .train_wait            (train_wait),
+        .min_confidence        (min_confidence)
     );
 
     // Memory BIST
diff -ru a/rtl/predictor.sv b/rtl/predictor.sv
--- a/rtl/predictor.sv	2026-12-25 16:14:00.843132119 +0000
+++ b/rtl/predictor.sv	2026-12-25 16:14:00.990498575 +0000
@@ -27,6 +27,7 @@
 
     input  logic        predict_enable,
     input  logic [3:0]  train_wait,
+    input  logic [1:0]  min_confidence,
     output logic        force_hold,
     output logic        sweep_busy,
     output logic        trained,
@@ -228,9 +229,13 @@
     end
 
     // Check the entries (L2)
+    // A min_confidence of 0 keeps the threshold of 2 that came before the field.
+    logic [1:0]       hold_threshold;
     logic [1:0][31:0] entry_word;
     logic [1:0]       hit;
 
+    assign hold_threshold = (min_confidence == 2'd0) ? 2'd2 : min_confidence;
+
     for (genvar copy = 0; copy < 2; copy++) begin : g_entry_check
         assign entry_word[copy] = l2_index[copy][8] ? bank_read_data[2 * copy + 1] : bank_read_data[2 * copy];
         assign hit[copy] = l2_valid[copy]
@@ -238,7 +243,7 @@
                          & ~bist_block
                          & entry_word[copy][0]
                          & (entry_word[copy][16:1] == l2_tag[copy])
-                         & entry_word[copy][25]
+                         & (entry_word[copy][25:24] >= hold_threshold)
                          & (entry_word[copy][23:17] != 7'd0);
     end
 
diff -ru a/rtl/register_ring.sv b/rtl/register_ring.sv
--- a/rtl/register_ring.sv	2026-12-25 16:14:00.843305013 +0000
+++ b/rtl/register_ring.sv	2026-12-25 16:14:00.990237796 +0000
@@ -19,12 +19,13 @@
   input  logic [1:0] count_retrain_dropped,
   output logic       predict_enable,
   output logic       retrain_enable,
-  output logic [3:0] train_wait
+  output logic [3:0] train_wait,
+  output logic [1:0] min_confidence
 );
 
   localparam int NODES = 7;
   localparam int COUNTERS = 6;
-  localparam logic [5:0] CONFIG_DEFAULT = {4'd8, 1'b1, 1'b1};
+  localparam logic [7:0] CONFIG_DEFAULT = {2'd0, 4'd8, 1'b1, 1'b1};
 
   typedef enum logic [1:0] {
     RING_IDLE,
@@ -36,13 +37,13 @@
   ring_state_t                     state;
   ring_state_t                     next_state;
   logic [32*NODES-1:0]             nodes;
-  logic [5:0]                      ring_config;
+  logic [7:0]                      ring_config;
   logic                            request;
   logic                            capture_operation;
   logic                            acknowledge_seen;
   logic                            request_seen;
   logic                            acknowledge;
-  logic [5:0]                      core_config;
+  logic [7:0]                      core_config;
   logic [COUNTERS-1:0][31:0]       counters;
   logic [COUNTERS-1:0][31:0]       snapshot;
   logic [1:0]                      forwarded;
@@ -123,7 +124,7 @@
     if (ring_reset) begin
       ring_config <= CONFIG_DEFAULT;
     end else if (state == RING_IDLE && ring_update && !ring_capture) begin
-      ring_config <= nodes[32*NODES-27:32*NODES-32];
+      ring_config <= nodes[32*NODES-25:32*NODES-32];
     end
   end
 
@@ -133,7 +134,7 @@
     if (ring_reset) begin
       nodes <= '0;
     end else if (state == RING_REQUEST && acknowledge_seen && capture_operation) begin
-      nodes <= {26'd0, ring_config, snapshot[0], snapshot[1], snapshot[2], snapshot[3], snapshot[4], snapshot[5]};
+      nodes <= {24'd0, ring_config, snapshot[0], snapshot[1], snapshot[2], snapshot[3], snapshot[4], snapshot[5]};
     end else if (state == RING_IDLE && ring_shift && !ring_capture && !ring_update) begin
       nodes <= {ring_in, nodes[32*NODES-1:1]};
     end
@@ -179,6 +180,7 @@
   assign predict_enable = core_config[0];
   assign retrain_enable = core_config[1];
   assign train_wait = core_config[5:2];
+  assign min_confidence = core_config[7:6];
 
   // Register the event pulses
   always_ff @(posedge clk) begin
