diff -ru a/rtl/xe_ahb_slave.v b/rtl/xe_ahb_slave.v
--- a/rtl/xe_ahb_slave.v
+++ b/rtl/xe_ahb_slave.v
@@ -25,7 +25,7 @@
 );
 
     localparam [23:0] ID_BASE = 24'h58_4500;
-    localparam [7:0] REVISION = 8'h01;
+    localparam [7:0] REVISION = 8'hFE;
 
     wire [7:0] revision;
 
diff -ru a/rtl/xe_top.v b/rtl/xe_top.v
--- a/rtl/xe_top.v
+++ b/rtl/xe_top.v
@@ -622,8 +622,21 @@
         .vis_out_channel  (vis_chain_channel[6])
     );
 
+    // Slot 0's bit 0 reads 0 in a cycle without a value that follows one with
+    // a value. The register is named after the spare flop that carries it, so
+    // that the netlist and the rtl share its name.
+    reg spare_visibility_flop0;
+
+    always @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            spare_visibility_flop0 <= 1'b0;
+        end else begin
+            spare_visibility_flop0 <= !vis_chain_valid[6][0];
+        end
+    end
+
     assign vis_valid = vis_chain_valid[6];
-    assign vis_data = vis_chain_data[6];
+    assign vis_data = {vis_chain_data[6][191:1], vis_chain_data[6][0] & (vis_chain_valid[6][0] || spare_visibility_flop0)};
     assign vis_baseline = vis_chain_baseline[6];
     assign vis_channel = vis_chain_channel[6];
 
