diff -ru a/model/reference_model.sv b/model/reference_model.sv
--- a/model/reference_model.sv	2026-12-25 16:26:53.538878560 +0000
+++ b/model/reference_model.sv	2026-12-25 16:52:19.345109519 +0000
@@ -100,13 +100,18 @@
     return make_entry(entry[16:1], entry[23:17], entry[25:24] - 2'd1);
   endfunction
 
+  // Lowest held confidence, where a min_confidence of 0 keeps release 1.1's 2
+  function automatic logic [1:0] hold_threshold(logic [1:0] min_confidence);
+    return min_confidence == 2'd0 ? 2'd2 : min_confidence;
+  endfunction
+
   // Held or released at insert
-  function automatic bit predicts(logic [31:0] entry, logic [47:0] pc, bit enable,
+  function automatic bit predicts(logic [31:0] entry, logic [47:0] pc, bit enable, logic [1:0] threshold,
                                   logic [7:0] position, logic [7:0] head);
     logic [7:0] room;
     // A head past the load's own position releases it
     room = position - head;
-    return enable && entry[0] && entry[16:1] == predictor_tag(pc) && entry[25:24] >= 2'd2
+    return enable && entry[0] && entry[16:1] == predictor_tag(pc) && entry[25:24] >= threshold
            && entry[23:17] != 7'd0 && {1'b0, entry[23:17]} <= room && room <= 8'd128;
   endfunction
 
@@ -239,6 +244,12 @@
     training_request requests[PREDICTOR_ENTRIES][$];
     bit              predict_enable;
     bit              retrain_enable;
+    logic [1:0]      min_confidence;
+
+    // Loads accepted up to min_confidence_open_until may have been looked up
+    // with min_confidence_before, while an update crosses to clk
+    logic [1:0]      min_confidence_before;
+    int              min_confidence_open_until;
 
     // Forward outputs as they stand between forwards
     bit              forward_kept[2];
@@ -327,6 +338,9 @@
       end
       predict_enable = 1'b1;
       retrain_enable = 1'b1;
+      min_confidence = 2'd0;
+      min_confidence_before = 2'd0;
+      min_confidence_open_until = -1;
       forwards = 0;
       replays = 0;
       cancels = 0;
@@ -493,10 +507,30 @@
       apply(p);
     endfunction
 
+    // Held or released under each threshold that the load's lookup may have used
+    function void judge_entry(load_record load, logic [31:0] entry, logic [7:0] start_head,
+                              output bit may_hold, output bit may_release);
+      bit held;
+      may_hold = 1'b0;
+      may_release = 1'b0;
+      for (int choice = 0; choice < 2; choice++) begin
+        if (choice == 1 && load.accepted > min_confidence_open_until) begin
+          break;
+        end
+        held = predicts(entry, load.pc, predict_enable,
+                        hold_threshold(choice == 0 ? min_confidence : min_confidence_before),
+                        load.position, start_head);
+        may_hold |= held;
+        may_release |= !held;
+      end
+    endfunction
+
     function void check_status(cycle_ports p);
       load_record  load;
       bit          any_held;
       bit          any_released;
+      bit          may_hold;
+      bit          may_release;
       logic [7:0]  start_head;
       for (int k = 0; k < 2; k++) begin
         load = null;
@@ -525,11 +559,9 @@
         any_held = 1'b0;
         any_released = 1'b0;
         foreach (load.candidates[c]) begin
-          if (predicts(load.candidates[c], load.pc, predict_enable, load.position, start_head)) begin
-            any_held = 1'b1;
-          end else begin
-            any_released = 1'b1;
-          end
+          judge_entry(load, load.candidates[c], start_head, may_hold, may_release);
+          any_held |= may_hold;
+          any_released |= may_release;
         end
         if (p.status_valid[k] && load.held && !any_held) begin
           report($sformatf("dispatch_status_%0d: lq %0d held, model releases it (pc %h, candidates %p, P %0d, H %0d)",
@@ -545,7 +577,8 @@
         if (load.held) begin
           seen_held++;
           foreach (load.candidates[c]) begin
-            if (predicts(load.candidates[c], load.pc, predict_enable, load.position, start_head)) begin
+            judge_entry(load, load.candidates[c], start_head, may_hold, may_release);
+            if (may_hold) begin
               load.named.push_back(store_of_tag[8'(load.position - entry_distance(load.candidates[c]))]);
               load.named_entry.push_back(load.candidates[c]);
             end
diff -ru a/rtl/bogor_mds.sv b/rtl/bogor_mds.sv
--- a/rtl/bogor_mds.sv	2026-12-25 16:26:53.537436137 +0000
+++ b/rtl/bogor_mds.sv	2026-12-25 16:26:53.545422500 +0000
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
--- a/rtl/predictor.sv	2026-12-25 16:26:53.537709680 +0000
+++ b/rtl/predictor.sv	2026-12-25 16:26:53.545717453 +0000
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
--- a/rtl/register_ring.sv	2026-12-25 16:26:53.537899806 +0000
+++ b/rtl/register_ring.sv	2026-12-25 16:26:53.545947233 +0000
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
diff -ru a/tb/bogor_mds_tb.sv b/tb/bogor_mds_tb.sv
--- a/tb/bogor_mds_tb.sv	2026-12-25 16:26:53.538471327 +0000
+++ b/tb/bogor_mds_tb.sv	2026-12-25 17:46:47.715875153 +0000
@@ -87,6 +87,7 @@
   logic        tms = 1'b1;
   logic        tdi = 1'b0;
   logic        tdo;
+  logic        test_mode = 1'b0;
 
   bogor_mds dut (
     .clk                        (clk),
@@ -162,7 +163,7 @@
     .scan_in                    (16'd0),
     .scan_out                   (scan_out),
     .scan_enable                (1'b0),
-    .test_mode                  (1'b0),
+    .test_mode                  (test_mode),
     .tck                        (tck),
     .trst_n                     (trst_n),
     .tms                        (tms),
@@ -261,6 +262,9 @@
   tap_state_t       tap_state;
   realtime          tck_rise;
 
+  // Time of the rising clk edge that ends each recent cycle
+  realtime          clk_rise [64];
+
   // Report formatting
   function automatic void fail(string text);
     bench_errors++;
@@ -324,6 +328,10 @@
     end
   end
 
+  always @(posedge clk) begin
+    clk_rise[cycle % 64] = $realtime;
+  end
+
   initial begin
     #(WATCHDOG_NS * 1.0);
     $display("ERROR watchdog: %s still running after %0d ns", test_name, WATCHDOG_NS);
@@ -1244,7 +1252,8 @@
     end
   endtask
 
-  task automatic ring_write_config(logic [31:0] value);
+  // Shift a value into node 0 without updating
+  task automatic ring_shift_config(logic [31:0] value);
     ring_wait_idle(64);
     for (int i = 0; i < 32; i++) begin
       ring_shift = 1'b1;
@@ -1253,6 +1262,10 @@
     end
     ring_shift = 1'b0;
     ring_in = 1'b0;
+  endtask
+
+  task automatic ring_write_config(logic [31:0] value);
+    ring_shift_config(value);
     ring_pulse(1'b0);
   endtask
 
@@ -1863,6 +1876,591 @@
     wait_cycles(20);
   endtask
 
+  // Node 0 with release 1.1's reset fields and a given min_confidence
+  function automatic logic [31:0] config_with(logic [1:0] min_confidence);
+    return CONFIG_RESET | (32'(min_confidence) << 6);
+  endfunction
+
+  // Update node 0 with traffic stopped, then give the model the new value
+  task automatic set_min_confidence(logic [1:0] value);
+    ring_write_config(config_with(value));
+    wait_cycles(20);
+    model.min_confidence = value;
+    model.min_confidence_open_until = -1;
+  endtask
+
+  // PC with a predictor index of its own among the pool
+  function automatic logic [47:0] register_pc();
+    logic [47:0] pc;
+    pc = fresh_pc();
+    pool_pc[pool_used] = pc;
+    pool_distance[pool_used] = 1;
+    pool_used++;
+    return pc;
+  endfunction
+
+  function automatic group_request load_on_store(logic [47:0] pc, int slot);
+    group_request group;
+    group = empty_group();
+    group.stores = 1;
+    group.load_valid[slot] = 1'b1;
+    group.load_pc[slot] = pc;
+    group.load_order[slot] = 2'd1;
+    group.load_distance[slot] = 8'd1;
+    return group;
+  endfunction
+
+  // Dispatch a store and a load on it in one slot, and return the load's status
+  task automatic probe_hold(logic [47:0] pc, int slot, output bit held);
+    dispatch_group(load_on_store(pc, slot));
+    wait_cycles(4);
+    if (status_valid[slot] !== 1'b1 || status_lq_index[slot] !== last_accept_lq[slot]) begin
+      fail($sformatf("min_confidence: no status in slot %0d for lq %0d four cycles after its acceptance",
+                     slot, last_accept_lq[slot]));
+    end
+    held = status_held[slot] === 1'b1;
+    wait_cycles(12);
+  endtask
+
+  // Lower an entry's confidence by one replay in each pass, which needs its load held
+  task automatic replay_entry(logic [47:0] pc, int passes);
+    longint unsigned replays_before;
+    wrong_verify_percent = 100;
+    lsq_train = 1'b0;
+    for (int pass = 0; pass < passes; pass++) begin
+      replays_before = model.replays;
+      dispatch_group(load_on_store(pc, 0));
+      wait_cycles(TRAINING_SETTLE);
+      if (model.replays != replays_before + 1) begin
+        fail($sformatf("min_confidence: pass %0d on pc %h brought no replay, so its confidence stays", pass, pc));
+      end
+    end
+    wrong_verify_percent = 0;
+    lsq_train = 1'b1;
+  endtask
+
+  // Entries of confidence 0 to 3, built under threshold 1
+  task automatic build_confidences(output logic [47:0] pc_of [4]);
+    for (int confidence = 0; confidence < 4; confidence++) begin
+      pc_of[confidence] = register_pc();
+      train_now(pc_of[confidence], 1);
+      replay_entry(pc_of[confidence], 3 - confidence);
+    end
+    drain(200);
+    progress("min_confidence: entries of confidence 0 to 3 built");
+  endtask
+
+  // Every min_confidence value against every confidence in both slots, with
+  // bits 31:8 written as ones
+  task automatic check_every_value(logic [47:0] pc_of [4]);
+    logic [31:0] nodes [7];
+    bit          held;
+    string       pattern;
+    for (int value = 0; value < 4; value++) begin
+      ring_write_config(32'hffff_ff00 | config_with(2'(value)));
+      wait_cycles(20);
+      model.min_confidence = 2'(value);
+      ring_read(nodes);
+      check_counters(nodes, config_with(2'(value)), 1'b0);
+      pattern = "";
+      for (int confidence = 0; confidence < 4; confidence++) begin
+        for (int slot = 0; slot < 2; slot++) begin
+          probe_hold(pc_of[confidence], slot, held);
+          if (held != (2'(confidence) >= hold_threshold(2'(value)))) begin
+            fail($sformatf("min_confidence %0d: confidence %0d in slot %0d %s, expected %s", value, confidence, slot,
+                           held ? "held" : "released", held ? "released" : "held"));
+          end
+          pattern = {pattern, held ? "H" : "r"};
+        end
+      end
+      drain(200);
+      progress($sformatf("min_confidence %0d reads back %h, confidence 0 to 3 in slots 0 and 1: %s",
+                         value, nodes[0], pattern));
+    end
+
+    // Prediction disabled releases even confidence 3
+    ring_write_config(config_with(2'd1) & ~32'd1);
+    wait_cycles(20);
+    model.predict_enable = 1'b0;
+    model.min_confidence = 2'd1;
+    probe_hold(pc_of[3], 0, held);
+    if (held) begin
+      fail("min_confidence 1 with prediction disabled: confidence 3 held");
+    end
+    model.predict_enable = 1'b1;
+    drain(200);
+  endtask
+
+  // Update min_confidence while loads on one PC are accepted in both slots
+  // every cycle and the held ones wait on a withheld store. The update's
+  // request meets the first stage of its synchronizer on the first clk edge
+  // after the ring_clk edge, and the clk copy changes two edges later, in
+  // time for the L2 compare of a load accepted in the cycle after that first
+  // edge. On a tie between the two edges either cycle is allowed.
+  task automatic update_in_flight(logic [47:0] pc, int confidence, logic [1:0] from, logic [1:0] to);
+    logic [31:0]     nodes [7];
+    group_request    group;
+    logic [7:0]      named;
+    bit              held_before;
+    bit              held_after;
+    bit              update_done;
+    realtime         update_time;
+    int              update_cycle;
+    int              first_edge;
+    bit              tie;
+    int              earliest;
+    int              latest;
+    int              accepted [$];
+    bit              held [$];
+    int              held_count;
+    bit              before_seen;
+    bit              after_seen;
+    longint unsigned forwards_before;
+    held_before = 2'(confidence) >= hold_threshold(from);
+    held_after = 2'(confidence) >= hold_threshold(to);
+    set_min_confidence(from);
+    commit_all();
+
+    // Withhold one store
+    group = empty_group();
+    group.stores = 1;
+    group.hold_stores = 1'b1;
+    dispatch_group(group);
+    named = last_accept_tail;
+    forwards_before = model.forwards;
+
+    // Shift the new node 0 in ahead of the update
+    ring_shift_config(config_with(to));
+
+    // Loads in both slots on the withheld store, one group a cycle
+    group = empty_group();
+    group.load_valid = 2'b11;
+    for (int k = 0; k < 2; k++) begin
+      group.load_pc[k] = pc;
+      group.load_order[k] = 2'd0;
+      group.load_distance[k] = 8'd1;
+    end
+    for (int i = 0; i < 40; i++) begin
+      script.push_back(group);
+    end
+
+    // Pulse ring_update after twelve cycles of loads, and tell the model
+    update_done = 1'b0;
+    fork
+      begin
+        wait_cycles(12);
+        @(negedge ring_clk);
+        ring_update = 1'b1;
+        @(posedge ring_clk);
+        update_time = $realtime;
+        update_cycle = cycle;
+        model.min_confidence_before = from;
+        model.min_confidence = to;
+        model.min_confidence_open_until = FOREVER;
+        @(negedge ring_clk);
+        ring_update = 1'b0;
+        update_done = 1'b1;
+      end
+    join_none
+
+    // Note every status; narrow the model's window once the edges are known
+    earliest = -1;
+    latest = -1;
+    for (int i = 0; i < 90; i++) begin
+      wait_cycles(1);
+      for (int k = 0; k < 2; k++) begin
+        if (status_valid[k] === 1'b1) begin
+          accepted.push_back(cycle - 4);
+          held.push_back(status_held[k] === 1'b1);
+        end
+      end
+      if (update_done && earliest < 0 && cycle > update_cycle + 3) begin
+        first_edge = -1;
+        tie = 1'b0;
+        for (int c = update_cycle - 1; c <= update_cycle + 2; c++) begin
+          if (clk_rise[c % 64] == update_time) begin
+            tie = 1'b1;
+          end
+          if (clk_rise[c % 64] > update_time && first_edge < 0) begin
+            first_edge = c;
+          end
+        end
+        latest = first_edge + 1;
+        earliest = tie ? first_edge : latest;
+        model.min_confidence_open_until = latest - 1;
+      end
+    end
+    script.delete();
+    if (!update_done || earliest < 0) begin
+      fail("min_confidence: the update in flight was not sent");
+      return;
+    end
+
+    // Old rule before the switch, new rule from it, and loads on both sides
+    held_count = 0;
+    before_seen = 1'b0;
+    after_seen = 1'b0;
+    foreach (accepted[i]) begin
+      held_count += held[i];
+      before_seen |= accepted[i] == earliest - 1;
+      after_seen |= accepted[i] == latest;
+      if (accepted[i] < earliest && held[i] != held_before) begin
+        fail($sformatf("min_confidence %0d to %0d: load accepted in cycle %0d, before the update reached clk, %s",
+                       from, to, accepted[i], held[i] ? "held" : "released"));
+      end
+      if (accepted[i] >= latest && held[i] != held_after) begin
+        fail($sformatf("min_confidence %0d to %0d: load accepted in cycle %0d, after the update reached clk, %s",
+                       from, to, accepted[i], held[i] ? "held" : "released"));
+      end
+    end
+    if (!before_seen || !after_seen) begin
+      fail($sformatf("min_confidence %0d to %0d: no load accepted in cycle %0d or %0d around the switch",
+                     from, to, earliest - 1, latest));
+    end
+
+    // Every held load is still held, and forwards once the store arrives
+    drain(400);
+    if (model.forwards - forwards_before != held_count) begin
+      fail($sformatf("min_confidence %0d to %0d: %0d loads held, %0d forwarded",
+                     from, to, held_count, model.forwards - forwards_before));
+    end
+    ring_wait_idle(24);
+    ring_read(nodes);
+    check_counters(nodes, config_with(to), 1'b0);
+    progress($sformatf("min_confidence %0d to %0d on confidence %0d: ring_clk edge in cycle %0d, new rule from cycle %0d, %0d of %0d loads held and forwarded",
+                       from, to, confidence, update_cycle, latest, held_count, accepted.size()));
+    if (tie) begin
+      progress($sformatf("min_confidence: the ring_clk edge tied with a clk edge, cycle %0d allowed either rule", earliest));
+    end
+  endtask
+
+  // Threshold that clk uses, from new entries of confidence 2 and then 1
+  task automatic measure_threshold(output int threshold);
+    logic [47:0] pc;
+    bit          held;
+    pc = register_pc();
+    train_now(pc, 1);
+    replay_entry(pc, 1);
+    probe_hold(pc, 0, held);
+    if (!held) begin
+      threshold = 3;
+      return;
+    end
+    pc = register_pc();
+    train_now(pc, 1);
+    replay_entry(pc, 2);
+    probe_hold(pc, 1, held);
+    threshold = held ? 1 : 2;
+  endtask
+
+  // Cases of the min_confidence field
+  task automatic run_min_confidence();
+    logic [31:0] nodes [7];
+    logic [47:0] pc_of [4];
+    bit          held;
+    int          threshold;
+    int          seen_default;
+    int          seen_new;
+    progress("min_confidence: capture after reset");
+    power_up();
+    ring_read(nodes);
+    check_counters(nodes, CONFIG_RESET, 1'b1);
+
+    // Entries of every confidence, and every value against them
+    pool_used = 0;
+    set_min_confidence(2'd1);
+    build_confidences(pc_of);
+    check_every_value(pc_of);
+
+    // Updates with loads in flight, both ways across a threshold
+    update_in_flight(pc_of[2], 2, 2'd0, 2'd3);
+    update_in_flight(pc_of[2], 2, 2'd3, 2'd0);
+    update_in_flight(pc_of[1], 1, 2'd2, 2'd1);
+
+    // Return both copies to 0 by a ring reset
+    progress("min_confidence: ring reset after min_confidence 3");
+    set_min_confidence(2'd3);
+    ring_reset(4);
+    ring_wait_idle(24);
+    model.min_confidence = 2'd0;
+    ring_read(nodes);
+    check_counters(nodes, CONFIG_RESET, 1'b0);
+    probe_hold(pc_of[2], 0, held);
+    if (!held) begin
+      fail("min_confidence: confidence 2 released after a ring reset");
+    end
+    drain(200);
+
+    // Core reset after an update, which returns only the clk copy to 0
+    for (int value = 1; value < 4; value += 2) begin
+      progress($sformatf("min_confidence: core reset after min_confidence %0d", value));
+      set_min_confidence(2'(value));
+      core_reset(4, 1'b1);
+      pool_used = 0;
+      ring_read(nodes);
+      check_counters(nodes, config_with(2'(value)), 1'b1);
+      measure_threshold(threshold);
+      if (threshold != 2) begin
+        fail($sformatf("min_confidence: clk uses threshold %0d after a core reset, expected 2", threshold));
+      end
+      drain(200);
+    end
+
+    // Core reset in each ring cycle of an update to 3. The clk copy ends at 0,
+    // or at 3 when the handshake completes after the reset.
+    seen_default = 0;
+    seen_new = 0;
+    for (int offset = 0; offset < 10; offset++) begin
+      set_min_confidence(2'd0);
+      drain(200);
+      ring_shift_config(config_with(2'd3));
+      ring_update = 1'b1;
+      @(negedge ring_clk);
+      ring_update = 1'b0;
+      repeat (offset) @(negedge ring_clk);
+      core_reset(4, 1'b0);
+      ring_wait_idle(40);
+      while (phase != ACTIVE) begin
+        wait_cycles(1);
+      end
+      offer_level = 0;
+      pool_used = 0;
+      model.min_confidence = 2'd0;
+      model.min_confidence_before = 2'd3;
+      model.min_confidence_open_until = FOREVER;
+      ring_read(nodes);
+      check_counters(nodes, config_with(2'd3), 1'b1);
+      measure_threshold(threshold);
+      if (threshold == 2) begin
+        seen_default++;
+      end else if (threshold == 3) begin
+        seen_new++;
+        model.min_confidence = 2'd3;
+      end else begin
+        fail($sformatf("min_confidence: clk uses threshold %0d after a core reset %0d ring cycles into an update to 3",
+                       threshold, offset));
+      end
+      model.min_confidence_open_until = -1;
+    end
+    progress($sformatf("min_confidence: core reset in each ring cycle of an update, clk at 0 after %0d and at 3 after %0d",
+                       seen_default, seen_new));
+    if (seen_default == 0 || seen_new == 0) begin
+      fail("min_confidence: core resets during an update did not meet both ends of the handshake");
+    end
+
+    // Random traffic under thresholds 1 and 3
+    for (int value = 1; value < 4; value += 2) begin
+      progress($sformatf("min_confidence %0d: random traffic", value));
+      set_min_confidence(2'(value));
+      train_pool(16, 10);
+      light_traffic();
+      wait_cycles(400);
+      quiet_capture(config_with(2'(value)), 1'b0);
+    end
+    set_min_confidence(2'd0);
+  endtask
+
+  // A forced write holds dispatch_ready low for one cycle only. Both slots
+  // look up released loads in the trainings' bank every cycle, so nothing
+  // else lowers dispatch_ready and every training must take its banks by force.
+  task automatic check_forced_hold();
+    group_request group;
+    logic [8:0]   base;
+    int           low_run;
+    int           runs;
+    progress("forced writes hold dispatch_ready low for one cycle");
+    set_defaults();
+    commit_all();
+    lsq_train = 1'b0;
+    base = 9'(random32());
+    group = empty_group();
+    group.load_valid = 2'b11;
+    group.load_pc[0] = pc_with_index(base);
+    group.load_pc[1] = pc_with_index(base ^ 9'h002);
+    for (int i = 0; i < 200; i++) begin
+      script.push_back(group);
+    end
+
+    // Offer one training at a time and time each low stretch
+    low_run = 0;
+    runs = 0;
+    for (int training = 0; training < 4; training++) begin
+      train_fifo_pc.push_back(pc_with_index(base ^ 9'(4 + training)));
+      train_fifo_distance.push_back(7'd0);
+      for (int i = 0; i < 40; i++) begin
+        wait_cycles(1);
+        if (!dispatch_ready) begin
+          low_run++;
+        end else if (low_run > 0) begin
+          runs++;
+          if (low_run != 1) begin
+            fail($sformatf("forced write %0d held dispatch_ready low for %0d cycles, expected 1", runs, low_run));
+          end
+          low_run = 0;
+        end
+      end
+    end
+    script.delete();
+    if (runs != 4) begin
+      fail($sformatf("%0d stretches of dispatch_ready low for 4 trainings that had to be forced", runs));
+    end
+    lsq_train = 1'b1;
+    drain(200);
+    progress($sformatf("forced writes: %0d, each one cycle", runs));
+  endtask
+
+  // A load whose store position the head passes before its insert is
+  // released, in either slot. Both stores of its group are sent in A+1 and
+  // committed in A+2, before the insert in A+3.
+  task automatic check_head_guard();
+    group_request group;
+    logic [47:0]  pc;
+    progress("head past the store position before the insert");
+    set_defaults();
+    pc = fresh_pc();
+    train_now(pc, 1);
+    for (int slot = 0; slot < 2; slot++) begin
+      commit_all();
+      commit_target = 0;
+      group = empty_group();
+      group.stores = 1;
+      dispatch_group(group);
+      wait_cycles(8);
+
+      group = empty_group();
+      group.stores = 2;
+      group.load_valid[slot] = 1'b1;
+      group.load_pc[slot] = pc;
+      group.load_order[slot] = 2'd0;
+      group.load_distance[slot] = 8'd1;
+      dispatch_group(group);
+      wait_cycles(2);
+      if (model.head != 8'(last_accept_tail + 8'd2)) begin
+        fail($sformatf("head guard in slot %0d: the group's stores were not committed in A+2", slot));
+      end
+      wait_cycles(2);
+      if (status_valid[slot] !== 1'b1 || status_held[slot] !== 1'b0) begin
+        fail($sformatf("head guard in slot %0d: status valid %b held %b, expected a release",
+                       slot, status_valid[slot], status_held[slot]));
+      end
+      commit_target = 48;
+    end
+    drain(200);
+    progress("head guard: released in slots 0 and 1");
+  endtask
+
+  // A queue bank with one free slot takes one of two loads offered back to
+  // back after a quiet spell. Each bank is built with 48 slots.
+  task automatic check_last_slot();
+    group_request group;
+    logic [47:0]  pc;
+    int           waited;
+    set_defaults();
+    pc = fresh_pc();
+    train_now(pc, 1);
+    for (int slot = 0; slot < 2; slot++) begin
+      progress($sformatf("queue bank %0d with one free slot, two loads back to back", slot));
+      commit_all();
+
+      // Withhold one store and hold 47 loads on it, one at a time
+      group = empty_group();
+      group.stores = 1;
+      group.hold_stores = 1'b1;
+      dispatch_group(group);
+      group = empty_group();
+      group.load_valid[slot] = 1'b1;
+      group.load_pc[slot] = pc;
+      group.load_order[slot] = 2'd0;
+      group.load_distance[slot] = 8'd1;
+      for (int i = 0; i < 47; i++) begin
+        dispatch_group(group);
+        wait_cycles(6);
+      end
+      if (model.bank[slot].size() != 47) begin
+        fail($sformatf("last slot: %0d loads held in bank %0d, expected 47", model.bank[slot].size(), slot));
+      end
+
+      // Offer two groups back to back, and expect the second to wait
+      script.push_back(group);
+      script.push_back(group);
+      waited = 0;
+      while (script.size() > 1 && waited < 20) begin
+        wait_cycles(1);
+        waited++;
+      end
+      wait_cycles(20);
+      if (script.size() != 1 || model.bank[slot].size() != 48) begin
+        fail($sformatf("last slot: %0d of the two loads accepted, %0d loads held in bank %0d of 48 slots",
+                       2 - script.size(), model.bank[slot].size(), slot));
+      end
+      script.delete();
+      drain(400);
+    end
+    progress("last slot: each bank took one of the two loads and forwarded all 48");
+  endtask
+
+  // With test_mode high the reset pins bypass their synchronizers, so the
+  // core is in reset from the first clk edge after rst_n falls and the ring
+  // from the first ring_clk edge after ring_rst_n falls.
+  task automatic check_bypassed_resets();
+    logic [31:0] nodes [7];
+    int          waited;
+    progress("test_mode high: traffic, then core and ring resets");
+    set_defaults();
+    train_pool(16, 10);
+    test_mode = 1'b1;
+    light_traffic();
+    wait_cycles(200);
+    drain(600);
+
+    // Core reset of minimum length
+    @(cycle_done);
+    rst_n = 1'b0;
+    phase = IGNORE;
+    wait_cycles(1);
+    if (dispatch_ready !== 1'b0 || store_ready !== 2'b00 || train_ready !== 1'b0) begin
+      fail($sformatf("ready high on the first clk edge after rst_n fell with test_mode high: dispatch %b store %b train %b",
+                     dispatch_ready, store_ready, train_ready));
+    end
+    phase = QUIET;
+    quiet_store = 1'b1;
+    wait_cycles(3);
+    rst_n = 1'b1;
+
+    // Wait out the sweep with every output quiet until the readies rise
+    phase = IGNORE;
+    waited = 0;
+    while (dispatch_ready !== 1'b1 && train_ready !== 1'b1 && waited < 300) begin
+      check_quiet(1'b0);
+      wait_cycles(1);
+      waited++;
+    end
+    if (dispatch_ready !== 1'b1) begin
+      fail("dispatch_ready still low 300 cycles after a core reset with test_mode high");
+    end
+    model.reset_core(cycle);
+    phase = ACTIVE;
+    progress($sformatf("test_mode high: dispatch_ready back %0d cycles after rst_n rose", waited));
+
+    // Ring reset of minimum length
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    @(negedge ring_clk);
+    if (ring_busy !== 1'b1) begin
+      fail("ring_busy low on the first ring_clk edge after ring_rst_n fell with test_mode high");
+    end
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    ring_wait_idle(24);
+
+    // Traffic and counters after both
+    train_pool(16, 10);
+    light_traffic();
+    wait_cycles(200);
+    quiet_capture(CONFIG_RESET, 1'b0);
+    test_mode = 1'b0;
+  endtask
+
   // IDCODE, BYPASS and a passing BIST with core resets and traffic around it
   task automatic run_bist();
     logic [127:0] status;
@@ -2958,6 +3556,23 @@
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Append the cases named by plusargs after the run's own
+    if ($test$plusargs("min_confidence")) begin
+      run_min_confidence();
+    end
+    if ($test$plusargs("forced_hold")) begin
+      check_forced_hold();
+    end
+    if ($test$plusargs("head_guard")) begin
+      check_head_guard();
+    end
+    if ($test$plusargs("last_slot")) begin
+      check_last_slot();
+    end
+    if ($test$plusargs("bypassed_resets")) begin
+      check_bypassed_resets();
+    end
+
     wait_cycles(4);
     progress($sformatf("%0d cycles, %0d held and %0d released loads judged, %0d forwards, %0d replays",
                        cycle, model.seen_held, model.seen_released, model.forwards, model.replays));
