--- a/rtl/frame_ctrl.sv
+++ b/rtl/frame_ctrl.sv
@@ -209,7 +209,9 @@
     key_start <= key_next;
   end
 
-  assign hit = sof_any & rst_n & key_start.arm & (key_start.frame == frame_next);
+  // The start match carries no reset (release 1.3): the self-clear and the key count capture, the only effects
+  // of a match that reach the register file, take it ANDed with the reset, and open_forced has its own reset.
+  assign hit = sof_any & key_start.arm & (key_start.frame == frame_next);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -221,9 +223,9 @@
 
   // The clear has no reset: once a start is forced it must reach the register file, a core reset or not.
   always_ff @(posedge clk) begin
-    clear_first <= hit;
+    clear_first <= hit & rst_n;
     clear_second <= clear_first;
-    if (hit) begin
+    if (hit & rst_n) begin
       key_clear_count <= key_start.count;
     end
   end
