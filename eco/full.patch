--- a/rtl/tile/tile_normalize.sv
+++ b/rtl/tile/tile_normalize.sv
@@ -235,21 +235,18 @@
   logic [9:0]  target_v;
   logic [63:0] word;
 
-  // revision round, half up and clamped to the legal chroma range
-  function automatic logic [9:0] round_and_clamp(logic [10:0] doubled);
+  // revision full, half up and saturated to the full 10-bit range
+  function automatic logic [9:0] round_and_saturate(logic [10:0] doubled);
     logic [10:0] rounded;
     rounded = 11'((12'(doubled) + 12'd1) >> 1);
-    if (rounded < 11'd64) begin
-      return 10'd64;
-    end
-    if (rounded > 11'd960) begin
-      return 10'd960;
+    if (rounded > 11'd1023) begin
+      return 10'd1023;
     end
     return rounded[9:0];
   endfunction
 
-  assign target_u = weightless ? 10'd512 : round_and_clamp(doubled_target_u);
-  assign target_v = weightless ? 10'd512 : round_and_clamp(doubled_target_v);
+  assign target_u = weightless ? 10'd512 : round_and_saturate(doubled_target_u);
+  assign target_v = weightless ? 10'd512 : round_and_saturate(doubled_target_v);
 
   always_ff @(posedge gated_clk) begin
     word <= {target_v, 4'd0, target_u, 4'd0, alpha, target_v, target_u};
