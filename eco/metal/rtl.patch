diff -ruN a/rtl/ec_frame_ctrl.sv b/rtl/ec_frame_ctrl.sv
--- a/rtl/ec_frame_ctrl.sv
+++ b/rtl/ec_frame_ctrl.sv
@@ -10,6 +10,8 @@
   input  logic [31:0] ref_data,
   input  logic        ref_valid,
 
+  input  logic        tx_full_scale,
+
   output logic        clearing,
   output logic [8:0]  clear_addr,
   output logic        run,
@@ -28,7 +30,8 @@
   output logic [15:0] rx_missing,
   output logic [15:0] rx_extra,
   output logic [15:0] ref_missing,
-  output logic [15:0] ref_extra
+  output logic [15:0] ref_extra,
+  output logic        clipped
 );
 
   localparam int SlotCycles  = 13;
@@ -225,4 +228,31 @@
     end
   end
 
+  // CLIP FLAG
+  // tx_full_scale describes the word on the tx port registers, so the flag
+  // rises in the cycle after a full-scale sample leaves. A clear in the same
+  // cycle wins, as for the counts.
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
diff -ruN a/rtl/ec_synthesis.sv b/rtl/ec_synthesis.sv
--- a/rtl/ec_synthesis.sv
+++ b/rtl/ec_synthesis.sv
@@ -16,7 +16,8 @@
 
   input  logic        out_slot,
   output logic [31:0] tx_data,
-  output logic        tx_valid
+  output logic        tx_valid,
+  output logic        tx_full_scale   // tx_data holds a full-scale part
 );
 
   // CLOCK GATE
@@ -148,4 +149,41 @@
     end
   end
 
+  // FULL-SCALE COMPARE
+  // The compare of the output word is registered beside tx_data and taken
+  // with tx_valid, so that tx_full_scale describes the word on tx_data in
+  // every cycle and gets a whole cycle from out_word. A part is at full
+  // scale when it is 16'h8000 or 16'h7FFF. tx_data is zero without
+  // tx_valid, and zero is not at full scale.
+  logic out_low_full;
+  logic out_high_full;
+  logic tx_word_full;
+
+  assign out_low_full = (out_word[15:0] == 16'h8000) | (out_word[15:0] == 16'h7FFF);
+  assign out_high_full = (out_word[31:16] == 16'h8000) | (out_word[31:16] == 16'h7FFF);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      tx_word_full <= 1'b0;
+    else
+      tx_word_full <= out_low_full || out_high_full;
+  end
+
+  assign tx_full_scale = tx_valid && tx_word_full;
+
+  // CHECKS
+  // The compare must describe the word on tx_data in every cycle after the
+  // first reset. A random start state can break it before that reset.
+  bit reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      reset_taken: assert (!rst_n) reset_seen <= 1'b1;
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   reset_seen |-> tx_full_scale == ((tx_data[15:0] == 16'h8000) | (tx_data[15:0] == 16'h7FFF)
+                                                    | (tx_data[31:16] == 16'h8000) | (tx_data[31:16] == 16'h7FFF)))
+    else $error("tx_full_scale does not describe tx_data");
+
 endmodule
diff -ruN a/rtl/longyan_ec.sv b/rtl/longyan_ec.sv
--- a/rtl/longyan_ec.sv
+++ b/rtl/longyan_ec.sv
@@ -77,6 +77,8 @@
   logic [15:0] rx_extra;
   logic [15:0] ref_missing;
   logic [15:0] ref_extra;
+  logic        clipped;
+  logic        tx_full_scale;
 
   ec_frame_ctrl u_frame (
     .clk         (clk),
@@ -87,6 +89,7 @@
     .rx_valid    (rx_valid),
     .ref_data    (ref_data),
     .ref_valid   (ref_valid),
+    .tx_full_scale (tx_full_scale),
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
@@ -273,7 +277,8 @@
     .syn_coef_rdata (syn_coef_rdata),
     .out_slot       (out_slot),
     .tx_data        (tx_data),
-    .tx_valid       (tx_valid)
+    .tx_valid       (tx_valid),
+    .tx_full_scale  (tx_full_scale)
   );
 
   // REGISTERS
@@ -309,6 +314,7 @@
     .coef_wmask    (coef_wmask),
     .clearing      (clearing),
     .run           (run),
+    .clipped       (clipped),
     .rx_missing    (rx_missing),
     .rx_extra      (rx_extra),
     .ref_missing   (ref_missing),
