Reference model support for base override disable, bit 2 of the configuration register
diff --git a/model/bpu_model.sv b/model/bpu_model.sv
index a6909bf..3b2775c 100644
--- a/model/bpu_model.sv
+++ b/model/bpu_model.sv
@@ -128,7 +128,7 @@ module bpu_model #(
   longint       last_decision;
   longint       sweep_first;
   longint       sweep_last;
-  logic [1:0]   config_reg;
+  logic [2:0]   config_reg;
 
   // Redirect restore
   longint       redirect_cycle;
@@ -172,6 +172,7 @@ module bpu_model #(
   int           count_clears;
   int           count_configs;
   int           count_disabled_overrides;
+  int           count_base_held;
   int           count_buffer_full;
   int           count_displaced_reads;
   int           count_duplicate_tags;
@@ -202,6 +203,7 @@ module bpu_model #(
     count_clears = 0;
     count_configs = 0;
     count_disabled_overrides = 0;
+    count_base_held = 0;
     count_buffer_full = 0;
     count_displaced_reads = 0;
     count_duplicate_tags = 0;
@@ -385,6 +387,11 @@ module bpu_model #(
     return answer;
   endfunction
 
+  // Override decision under the configuration register
+  function automatic logic overrides(answer_t answer);
+    return config_reg[0] && answer.disagree && !(config_reg[2] && answer.meta[8:6] == 3'd0);
+  endfunction
+
   // Buffered checkpoints of a tag
   function automatic int buffered_entries(logic [5:0] tag);
     int found;
@@ -579,7 +586,7 @@ module bpu_model #(
     last_decision = -NEVER;
     sweep_first = now + 1;
     sweep_last = now + 256;
-    config_reg = 2'b11;
+    config_reg = 3'b011;
     redirect_cycle = -NEVER;
     redirect_tag = '0;
     redirect_taken = 1'b0;
@@ -618,7 +625,7 @@ module bpu_model #(
     logic squash_third;
     logic port_busy;
     logic config_now;
-    logic [1:0] config_value;
+    logic [2:0] config_value;
     logic write_buffer;
     logic next_req_ready;
     logic next_upd_ready;
@@ -730,7 +737,7 @@ module bpu_model #(
           job_count++;
         end else if (head.op == OP_CONFIG) begin
           config_now = 1'b1;
-          config_value = head.addr[1:0];
+          config_value = head.addr[2:0];
           count_configs++;
         end else if (head.op == OP_CLEAR) begin
           sweep_first = cycle + 2;
@@ -850,7 +857,7 @@ module bpu_model #(
 
       // Tagged answer registers, data held like the fast answer's
       tage_valid = show_tage;
-      tage_redirect = show_tage && config_reg[0] && answer.disagree;
+      tage_redirect = show_tage && overrides(answer);
       if (show_tage) begin
         tage_tag = stage_tag[3];
         tage_dir = answer.tage_dir;
@@ -861,6 +868,8 @@ module bpu_model #(
         tage_known = 1'b1;
         if (!config_reg[0] && answer.disagree)
           count_disabled_overrides++;
+        if (config_reg[0] && config_reg[2] && answer.disagree && answer.meta[8:6] == 3'd0)
+          count_base_held++;
       end
 
       // Configuration register
@@ -899,7 +908,7 @@ module bpu_model #(
     if (stage_valid[1])
       stage_answer[1] = lookup(lookup_addr);
     for (int k = 1; k <= 3; k++)
-      would_override[k] = stage_valid[k] && stage_answer[k].disagree && config_reg[0];
+      would_override[k] = stage_valid[k] && overrides(stage_answer[k]);
 
     req_ready = next_req_ready;
     upd_ready = next_upd_ready;
