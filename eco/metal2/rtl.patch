diff -ruN a/rtl/ec_analysis.sv b/rtl/ec_analysis.sv
--- a/rtl/ec_analysis.sv
+++ b/rtl/ec_analysis.sv
@@ -199,16 +199,21 @@
     if (!rst_n) begin
       dl_enable <= 1'b0;
       dl_write <= 1'b0;
-      coef_enable <= 1'b0;
-      coef_write <= 1'b0;
     end else begin
       dl_enable <= clearing || smp_we || window_read;
       dl_write <= clearing || smp_we;
-      coef_enable <= coef_we || window_read;
-      coef_write <= coef_we;
     end
   end
 
+  // No reset on this stage: the register port answers a coefficient write
+  // two edges before the macro takes it, and rst_n entering in between must
+  // not drop a write answered OKAY. clearing keeps gclk running in reset,
+  // so the stage is low one edge later.
+  always_ff @(posedge gclk) begin
+    coef_enable <= coef_we || window_read;
+    coef_write <= coef_we;
+  end
+
   always_ff @(posedge gclk) begin
     if (clearing) begin
       dl_addr <= clear_addr;
