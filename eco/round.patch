--- a/rtl/tile/tile_normalize.sv
+++ b/rtl/tile/tile_normalize.sv
@@ -235,8 +235,21 @@
   logic [9:0]  target_v;
   logic [63:0] word;
 
-  assign target_u = weightless ? 10'd512 : doubled_target_u[10:1];
-  assign target_v = weightless ? 10'd512 : doubled_target_v[10:1];
+  // revision round, half up and clamped to the legal chroma range
+  function automatic logic [9:0] round_and_clamp(logic [10:0] doubled);
+    logic [10:0] rounded;
+    rounded = 11'((12'(doubled) + 12'd1) >> 1);
+    if (rounded < 11'd64) begin
+      return 10'd64;
+    end
+    if (rounded > 11'd960) begin
+      return 10'd960;
+    end
+    return rounded[9:0];
+  endfunction
+
+  assign target_u = weightless ? 10'd512 : round_and_clamp(doubled_target_u);
+  assign target_v = weightless ? 10'd512 : round_and_clamp(doubled_target_v);
 
   always_ff @(posedge gated_clk) begin
     word <= {target_v, 4'd0, target_u, 4'd0, alpha, target_v, target_u};
