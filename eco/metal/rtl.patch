diff -ruN a/rtl/ec_frame_ctrl.sv b/rtl/ec_frame_ctrl.sv
--- a/rtl/ec_frame_ctrl.sv
+++ b/rtl/ec_frame_ctrl.sv
@@ -10,6 +10,9 @@
   input  logic [31:0] ref_data,
   input  logic        ref_valid,
 
+  input  logic [31:0] tx_data,
+  input  logic        tx_valid,
+
   output logic        clearing,
   output logic [8:0]  clear_addr,
   output logic        run,
@@ -28,7 +31,8 @@
   output logic [15:0] rx_missing,
   output logic [15:0] rx_extra,
   output logic [15:0] ref_missing,
-  output logic [15:0] ref_extra
+  output logic [15:0] ref_extra,
+  output logic        clipped
 );
 
   localparam int SlotCycles  = 13;
@@ -40,6 +44,9 @@
   localparam int OutFrame    = 3;      // first out_slot at 3 * 624 + 207 = 2079,
   localparam int OutCycle    = 207;    // a cycle ahead of the registered tx_valid
 
+  localparam logic [15:0] FullScaleLow  = 16'h8000;
+  localparam logic [15:0] FullScaleHigh = 16'h7FFF;
+
   logic       enable_prev;
   logic       clear_start;
   logic       grid_start;
@@ -59,6 +66,8 @@
   logic        rx_take;
   logic        ref_take;
 
+  logic        tx_full_scale;
+
   // CONTROL EVENTS
   // An enable rise clears again before the next grid, so nothing of an
   // earlier run survives a disable.
@@ -225,4 +234,34 @@
     end
   end
 
+  // CLIP FLAG
+  // The flag reads the tx port registers, so it rises in the cycle after a
+  // full-scale sample leaves. A clear in the same cycle wins, as for the counts.
+  assign tx_full_scale = tx_valid
+                         & ((tx_data[15:0] == FullScaleLow) | (tx_data[15:0] == FullScaleHigh)
+                            | (tx_data[31:16] == FullScaleLow) | (tx_data[31:16] == FullScaleHigh));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else if (clear_start)
+      clipped <= 1'b0;
+    else if (tx_full_scale)
+      clipped <= 1'b1;
+  end
+
+  // CHECKS
+  // The checks wait for the first reset, because a random start state can
+  // trip them before it. The flag is set in an assertion's action, which
+  // synthesis drops with the assertion, so it costs no register.
+  bit reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      reset_taken: assert (!rst_n) reset_seen <= 1'b1;
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && clear_start |=> !clipped)
+    else $error("CLIPPED still set after a clearing pass started");
+
 endmodule
diff -ruN a/rtl/ec_regs.sv b/rtl/ec_regs.sv
--- a/rtl/ec_regs.sv
+++ b/rtl/ec_regs.sv
@@ -34,6 +34,7 @@
 
   input  logic        clearing,
   input  logic        run,
+  input  logic        clipped,
   input  logic [15:0] rx_missing,
   input  logic [15:0] rx_extra,
   input  logic [15:0] ref_missing,
@@ -109,6 +110,7 @@
     .coef_wmask  (coef_wmask),
     .clearing    (clearing),
     .run         (run),
+    .clipped     (clipped),
     .rx_missing  (rx_missing),
     .rx_extra    (rx_extra),
     .ref_missing (ref_missing),
diff -ruN a/rtl/ec_regs_axi.sv b/rtl/ec_regs_axi.sv
--- a/rtl/ec_regs_axi.sv
+++ b/rtl/ec_regs_axi.sv
@@ -35,7 +35,7 @@
 
   localparam logic [1:0]  RespOkay   = 2'b00;
   localparam logic [1:0]  RespSlverr = 2'b10;
-  localparam logic [31:0] IdValue    = 32'h4C59_0100;
+  localparam logic [31:0] IdValue    = 32'h4C59_0101;
 
   // word addresses
   localparam logic [9:0] AddrDelta    = 10'h002;
diff -ruN a/rtl/ec_regs_settings.sv b/rtl/ec_regs_settings.sv
--- a/rtl/ec_regs_settings.sv
+++ b/rtl/ec_regs_settings.sv
@@ -25,6 +25,7 @@
 
   input  logic        clearing,
   input  logic        run,
+  input  logic        clipped,
   input  logic [15:0] rx_missing,
   input  logic [15:0] rx_extra,
   input  logic [15:0] ref_missing,
@@ -124,7 +125,7 @@
       3'd0:    read_data = {31'd0, enable};
       3'd1:    read_data = {16'd0, mu};
       3'd2:    read_data = delta;
-      3'd3:    read_data = {29'd0, run, clearing, enable};
+      3'd3:    read_data = {28'd0, clipped, run, clearing, enable};
       3'd4:    read_data = {16'd0, rx_missing};
       3'd5:    read_data = {16'd0, rx_extra};
       3'd6:    read_data = {16'd0, ref_missing};
diff -ruN a/rtl/longyan_ec.sv b/rtl/longyan_ec.sv
--- a/rtl/longyan_ec.sv
+++ b/rtl/longyan_ec.sv
@@ -77,6 +77,7 @@
   logic [15:0] rx_extra;
   logic [15:0] ref_missing;
   logic [15:0] ref_extra;
+  logic        clipped;
 
   ec_frame_ctrl u_frame (
     .clk         (clk),
@@ -87,6 +88,8 @@
     .rx_valid    (rx_valid),
     .ref_data    (ref_data),
     .ref_valid   (ref_valid),
+    .tx_data     (tx_data),
+    .tx_valid    (tx_valid),
     .clearing    (clearing),
     .clear_addr  (clear_addr),
     .run         (run),
@@ -102,7 +105,8 @@
     .rx_missing  (rx_missing),
     .rx_extra    (rx_extra),
     .ref_missing (ref_missing),
-    .ref_extra   (ref_extra)
+    .ref_extra   (ref_extra),
+    .clipped     (clipped)
   );
 
   // ANALYSIS
@@ -309,6 +313,7 @@
     .coef_wmask    (coef_wmask),
     .clearing      (clearing),
     .run           (run),
+    .clipped       (clipped),
     .rx_missing    (rx_missing),
     .rx_extra      (rx_extra),
     .ref_missing   (ref_missing),
