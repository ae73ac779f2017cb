diff --git a/rtl/bandolier_scc.sv b/rtl/bandolier_scc.sv
index cb1460c..85d7f16 100644
--- a/rtl/bandolier_scc.sv
+++ b/rtl/bandolier_scc.sv
@@ -694,6 +694,7 @@ module bandolier_scc #(
     .slot_ctu_x        (slot_ctu_x),
     .slot_ctu_y        (slot_ctu_y),
     .current_slot      (current_slot),
+    .slot_released     (slot_released),
     .own_next_valid    (own_next_valid),
     .own_next_slot     (own_next_slot),
     .own_next_column   (own_next_column),
diff --git a/rtl/bandolier_writer.sv b/rtl/bandolier_writer.sv
index 9c04864..09ae5a0 100644
--- a/rtl/bandolier_writer.sv
+++ b/rtl/bandolier_writer.sv
@@ -16,6 +16,7 @@ module bandolier_writer (
   input  logic [1:0][6:0] slot_ctu_x,
   input  logic [1:0][6:0] slot_ctu_y,
   input  logic            current_slot,
+  input  logic [1:0]      slot_released,
 
   // own group, address one cycle ahead of its data
   input  logic            own_next_valid,
@@ -89,14 +90,31 @@ module bandolier_writer (
   logic       in_hit;
   logic       in_slot;
 
+  // The core sees a release only through its toggle, which shows in the cycle after the release.
+  // A beat on wb_ in the cycle of the release, or in the cycle in which the toggle first shows,
+  // was sent before the toggle could be seen and never belongs to the slot's new CTU. Each beat is
+  // checked in the cycle after it was on wb_, so a slot matches no beat in the two cycles after
+  // its release.
+  logic [1:0] released_1;
+  logic [1:0] released_2;
+  logic [1:0] slot_open;
+
+  always_ff @(posedge clk) begin
+    released_1 <= slot_released;
+    released_2 <= released_1;
+  end
+
+  assign slot_open = slot_owned & ~released_1 & ~released_2;
+
   for (genvar slot = 0; slot < 2; slot++) begin : g_match
-    assign slot_match[slot] = slot_owned[slot]
+    assign slot_match[slot] = slot_open[slot]
                             & (slot_ctu_x[slot] == in_ctu_x)
                             & (slot_ctu_y[slot] == in_ctu_y);
   end
 
   // Both slots hold one CTU position only after a release at the position of the CTU before,
-  // which waits until that CTU is complete. A beat at that position is then the newer slot's.
+  // which waits until that CTU is complete. A beat at that position is then the newer slot's,
+  // unless that slot was released in one of the two cycles before.
   assign in_hit = |slot_match;
   assign in_slot = slot_match[current_slot] ? current_slot : ~current_slot;
 
