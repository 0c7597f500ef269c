diff --git a/rtl/cioa_link.sv b/rtl/cioa_link.sv
index 2c0c0b5..7bd08c9 100644
--- a/rtl/cioa_link.sv
+++ b/rtl/cioa_link.sv
@@ -47,6 +47,7 @@ module cioa_link (
   logic [7:0]  settle;
   logic [16:0] lost_sum;
   logic        lost_update;
+  logic        restart_hold;
 
   // Take each request from the ctrl domain once
   always_ff @(posedge clk) begin
@@ -125,12 +126,20 @@ module cioa_link (
     end
   end
 
-  // Drop the receive alignment on every cause
+  // Drop the receive alignment on every cause, for two cycles at least
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      restart_hold <= 1'b0;
+    end else begin
+      restart_hold <= cause;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       restart <= 1'b1;
     end else begin
-      restart <= cause;
+      restart <= cause || restart_hold;
     end
   end
 
