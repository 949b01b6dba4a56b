Base override disable, RTL: configuration bit 2 and the redirect gate of the provider

diff --git a/rtl/bpu_provider.sv b/rtl/bpu_provider.sv
index 140cf42..0d97aa2 100644
--- a/rtl/bpu_provider.sv
+++ b/rtl/bpu_provider.sv
@@ -22,6 +22,7 @@ module bpu_provider
 
   input  logic squash_old,
   input  logic override_enable,
+  input  logic base_override_disable,
 
   // Tagged answer
   output logic tage_valid,
@@ -36,6 +37,7 @@ module bpu_provider
   logic taken;
   logic [SLOT_WIDTH-1:0] slot;
   logic redirect;
+  logic override_allowed;
   logic answer_valid;
   logic answer_clock;
   meta_t meta;
@@ -63,7 +65,10 @@ module bpu_provider
   // Compare with the fast answer
   assign taken = |direction;
   assign slot = first_slot(direction);
-  assign redirect = override_enable && (taken != fast_taken || (taken && slot != fast_slot));
+  // Drop the override of a base-table answer when disabled
+  // The hit term is ready early, so the compare path keeps its depth.
+  assign override_allowed = override_enable && !(base_override_disable && result_hit == '0);
+  assign redirect = override_allowed && (taken != fast_taken || (taken && slot != fast_slot));
   assign answer_valid = fast_valid && !squash_old;
 
   // Answer flags
diff --git a/rtl/bpu_update.sv b/rtl/bpu_update.sv
index 8822c95..429167e 100644
--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -39,6 +39,7 @@ module bpu_update
 
   // Configuration
   output logic override_enable,
+  output logic base_override_disable,
 
   // Table maintenance
   output logic maintain_enable,
@@ -101,7 +102,7 @@ module bpu_update
   logic decide_config;
   logic decide_clear;
   logic [2:0] holdoff;
-  logic [1:0] configuration;
+  logic [2:0] configuration;
 
   logic [6:1] train_stage;
   logic [QUEUE_INDEX_WIDTH-1:0] load_slot;
@@ -276,13 +277,14 @@ module bpu_update
   // Configuration register
   always_ff @(posedge clk) begin
     if (logic_reset) begin
-      configuration <= 2'b11;
+      configuration <= 3'b011;
     end else if (decide_config) begin
-      configuration <= entry_address[queue_head][1:0];
+      configuration <= entry_address[queue_head][2:0];
     end
   end
 
   assign override_enable = configuration[0];
+  assign base_override_disable = configuration[2];
 
   // Training schedule, read in stage 2 and write in stage 6
   always_ff @(posedge clk) begin
diff --git a/rtl/mannheim_bpu.sv b/rtl/mannheim_bpu.sv
index 3cdfa45..4739f70 100644
--- a/rtl/mannheim_bpu.sv
+++ b/rtl/mannheim_bpu.sv
@@ -70,6 +70,7 @@ module mannheim_bpu
   logic squash_young;
   logic squash_old;
   logic override_enable;
+  logic base_override_disable;
 
   logic cycle1_valid;
   logic [FETCH_TAG_WIDTH-1:0] cycle1_tag;
@@ -257,6 +258,7 @@ module mannheim_bpu
     .fast_slot        (fast_slot),
     .squash_old       (squash_old),
     .override_enable  (override_enable),
+    .base_override_disable (base_override_disable),
     .tage_valid       (tage_valid),
     .tage_tag         (tage_tag),
     .tage_dir         (tage_dir),
@@ -330,6 +332,7 @@ module mannheim_bpu
     .checkpoint_table_fold (checkpoint_table_fold),
     .checkpoint_known      (checkpoint_known),
     .override_enable       (override_enable),
+    .base_override_disable (base_override_disable),
     .maintain_enable       (maintain_enable),
     .maintain_write        (maintain_write),
     .maintain_clear        (maintain_clear),
