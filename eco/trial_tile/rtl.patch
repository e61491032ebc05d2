diff -ru a/rtl/xe_tile.v b/rtl/xe_tile.v
--- a/rtl/xe_tile.v
+++ b/rtl/xe_tile.v
@@ -145,6 +145,8 @@
     endgenerate
 
     // result bus
+    wire serializer_dump;
+
     xe_result_serializer u_serializer (
         .clk            (clk),
         .rst_n          (rst_n),
@@ -157,10 +159,25 @@
         .result_valid   (result_valid),
         .result_lane    (result_lane),
         .result_channel (result_channel),
-        .result_dump    (result_dump),
+        .result_dump    (serializer_dump),
         .result_emit    (result_emit),
         .result_real    (result_real),
         .result_imag    (result_imag)
     );
 
+    // result_dump is held low in the cycle after each beat. The register is
+    // named after the spare flop that carries it, so that the netlist and the
+    // rtl share its name.
+    reg spare_serializer_flop0;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            spare_serializer_flop0 <= 1'b0;
+        end else begin
+            spare_serializer_flop0 <= result_valid;
+        end
+    end
+
+    assign result_dump = serializer_dump && !spare_serializer_flop0;
+
 endmodule
