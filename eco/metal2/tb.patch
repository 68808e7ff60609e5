diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,9 +62,13 @@
 
 Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints
 ``FIGURE cycles``. A watchdog ends a run that passes its cycle budget.
-Times are the seconds of one Verilator run on one thread, about 6 s for
+Times are the seconds of one Verilator run on one thread, about 5 s for
 all runs together. design.json lists reset_both with seeds 7 and 2, and
-seeds 1 to 12 pass.
+seeds 1 to 12 pass. Metal revision 2 and the derivative list seed 7 alone,
+because coef_reset takes the twelfth of the twelve runs that the sign-off
+command allows. coef_reset was timed beside clipped, in one sequence of
+metal revision 2's twelve runs on a slower machine than the table's (1.32 s
+and 1.28 s, 12.7 s for the twelve), so its figure is scaled from clipped's.
 
 .. list-table::
    :header-rows: 1
@@ -179,12 +183,25 @@
        and must clear it.
      - 70,500
      - 1.0
+   * - ``+test=coef_reset``
+     - A coefficient write cut by rst_n. With the canceller disabled, word
+       255 is written back to its old value, then written with 0x40004000,
+       AW and W taken together at aclk edge T. rst_n falls 0.5 ns after
+       clk edge T + k and is held for four cycles, for k = 0 to 8. After
+       the clearing pass and an enable, the first 240 outputs of the
+       workload case must equal bit for bit those of a reference run with
+       the new word if the write was answered OKAY, and with the old word
+       if it was answered SLVERR. Both references follow a plain rst_n
+       pulse and must differ (they do in 60 outputs), and the old word's
+       matches the case. Both answers must occur among the nine writes.
+     - 72,800
+     - 1.0
 
 Results
 -------
 
 The sign-off command's function checks on the RTL of the frozen design,
-with the eleven runs above other than clipped:
+with the eleven runs above other than clipped and coef_reset:
 
 .. list-table::
    :header-rows: 1
@@ -236,6 +253,32 @@
 logic), with the same survivors and none in the changed logic. The
 faulty copies above were made on release 1.4's RTL and not made again.
 
+Metal revision 2
+----------------
+
+Metal revision 2's bench is metal revision 1's with ``eco/metal2/tb.patch``
+applied after it (``make metal2-sources``). The patch adds the run
+``coef_reset`` and changes nothing else. It fails on metal revision 1's
+RTL at k = 2 alone, and on the same RTL from each of eight random
+two-state starts::
+
+    rst_n after T + 2: bresp OKAY, outputs equal the old word's reference
+    ERROR cycle 34747: write cut by rst_n after T + 2 answered OKAY, but its outputs equal the old word's reference
+    cut coefficient writes: 7 answered OKAY, 2 SLVERR
+    BENCH FAIL with 1 errors
+
+On metal revision 2's RTL, k = 0 and 1 are answered SLVERR and keep the
+old word, and k = 2 to 8 are answered OKAY and write the new one. The run
+fails, as it should, on copies of the bench made to check equal
+references, a fall on the wrong edge, no SLVERR among the nine writes, and
+SLVERR with the new word written. Its branches for outputs equal to
+neither reference and for another response were not seen to fail.
+
+Sign-off's function checks on metal revision 2's RTL: design 14 of 14,
+bench 16 of 16, coverage lines 100 % and branches 99.46 %, mutants 28 of
+30 caught (17 of 20 in control logic), with the survivors of metal
+revision 1. coef_reset catches no mutant that the other runs miss.
+
 Two-lane derivative
 -------------------
 
@@ -244,8 +287,8 @@
 sets the ID value to 0x4C590200 and reads the cases from
 ``tests/cases/lanes2``, which the model makes at 16 taps. Nothing else in
 the bench depends on the lane count, because the schedule, the output
-cadence and the latency are the same at both sizes, so all twelve runs are
-kept as they are.
+cadence and the latency are the same at both sizes, so every run is kept
+as it is.
 
 The derivative's cases have the four-lane inputs, settings and
 coefficients, and only their expected outputs differ. The impulse case
@@ -306,8 +349,10 @@
 reaches 15.00 dB after the case's 150 frames, against 18.72 dB at 32 taps.
 
 From a random two-state start of the block (seeds 1 to 8), all twelve runs
-pass on the derivative's RTL, 96 runs in all. The items under "Not
-covered" below apply to the derivative as they stand.
+pass on the derivative's RTL, 96 runs in all. With metal revision 2's
+patch, the thirteen runs that include coef_reset pass from the same starts,
+104 runs in all. The items under "Not covered" below apply to the
+derivative as they stand.
 
 The survivors of the default draw (``enable_prev``, ``acc_valid`` as the
 enable of ``error_im``, ``send_position == 63`` and ``frame_cnt[2]``) and
@@ -349,7 +394,9 @@
 random start state breaks their invariants before it. From a random
 two-state start of the block (the simulator's random mode, seeds 1 to 8),
 all eleven runs pass and exit 0, 88 runs in all. The clipped run passes
-from the same eight starts on the RTL of metal revision 1.
+from the same eight starts on the RTL of metal revision 1. On the RTL of
+metal revision 2, all thirteen runs pass from them, and coef_reset fails
+from each of them on metal revision 1's RTL.
 
 Four-state reset check
 ----------------------
@@ -376,7 +423,13 @@
   it has applied is reset.
 - A MU write cut by aresetn may leave the old or the new value.
 - Most runs load the coefficients again after every rst_n, although the
-  interface keeps them through it. reset_clk relies on them being kept.
+  interface keeps them through it. reset_clk and coef_reset rely on them
+  being kept.
+- A COEF write cut by rst_n must have been written if it is answered OKAY
+  and must not have been if it is answered SLVERR. Which answer it gets
+  depends on the clk edge at which the register port takes it, which the
+  interface does not fix. With the present port, rst_n falling just after
+  T or T + 1 gives SLVERR and just after T + 2 or later gives OKAY.
 - A read captures STATUS at some edge between the one that takes it and
   the one that answers it, which the interface does not fix. CLIPPED sets
   at the edge after a full-scale sample, so a read that spans that edge
@@ -395,6 +448,9 @@
   sample left. A flag on which the set wins passes it.
 - CLIPPED set one cycle late. Seeing it would need the capture edge of a
   register read, which the interface does not give.
+- A coefficient write cut by rst_n while the streams run, with partial
+  byte strobes, or with rst_n falling elsewhere than 0.5 ns after a clk
+  edge. The coef_reset run writes whole words with the streams idle.
 
 - The count saturation at 0xFFFF, which needs 65,535 slips (850,000
   cycles).
diff -ruN a/tb/tb_longyan_ec.sv b/tb/tb_longyan_ec.sv
--- a/tb/tb_longyan_ec.sv
+++ b/tb/tb_longyan_ec.sv
@@ -1872,6 +1872,141 @@
     expect_status(0, data);
   endtask
 
+  // COEFFICIENT WRITE CUT BY RST_N
+  // Word 255 holds c[510] and c[511], which window the newest samples of
+  // every frame, so a change of it reaches the outputs from the first frames.
+  localparam int CUT_WORD = 255;
+  localparam logic [31:0] CUT_NEW_WORD = 32'h4000_4000;
+  localparam int CUT_OUTPUTS = 240;       // five frames
+  localparam int CUT_STEPS = 9;           // rst_n falls after edge T + 0 to T + 8
+
+  logic [31:0] old_reference [0:CUT_OUTPUTS-1];
+  logic [31:0] new_reference [0:CUT_OUTPUTS-1];
+  realtime clk_edge_time = 0.0;
+
+  always @(posedge clk) clk_edge_time = $realtime;
+
+  function automatic int differences_from(input bit new_word);
+    int count = 0;
+    for (int p = 0; p < CUT_OUTPUTS; p++)
+      if (seen_words[p] !== (new_word ? new_reference[p] : old_reference[p])) count++;
+    return count;
+  endfunction
+
+  // clearing pass, settings and five frames of the workload case after rst_n
+  task automatic capture_after_rst_n(input int compare);
+    clk_wait(8);
+    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
+    program_settings();
+    enable_canceller();
+    start_vectors(compare);
+    wait_output(CUT_OUTPUTS);
+    for (int p = 0; p < CUT_OUTPUTS; p++)
+      if (seen_cycles[p] < 0) begin
+        fail($sformatf("output %0d did not leave", p));
+        break;
+      end
+    disable_canceller();
+    stream = QUIET;
+  endtask
+
+  task automatic make_reference(input logic [31:0] word, input int compare);
+    write_reg(COEF + 12'(4 * CUT_WORD), word);
+    pulse_rst_n(4);
+    capture_after_rst_n(compare);
+  endtask
+
+  // AW and W are taken together at aclk edge T, and rst_n falls 0.5 ns after
+  // clk edge T + step for its minimum of four cycles.
+  task automatic cut_write(input int step, output logic [1:0] response);
+    logic [11:0] address;
+    longint take_edge;
+    longint fall_edge;
+    realtime fall_offset;
+    bit answered;
+
+    address = COEF + 12'(4 * CUT_WORD);
+    write_reg(address, coef_words[CUT_WORD]);
+    aclk_drive();
+    axi_now = 1'b1;
+    take_edge = cycle + 2;
+    fork
+      axi_write(address, CUT_NEW_WORD, 4'hF, response, answered);
+      begin
+        repeat (2 + step) @(posedge clk);
+        #0.5;
+        fall_edge = cycle;
+        fall_offset = $realtime - clk_edge_time;
+        pulse_rst_n(4, 1'b1);
+      end
+    join
+
+    if (!answered) fail($sformatf("coefficient write with rst_n after T + %0d got no response", step));
+    if (last_taken_cycle != take_edge)
+      fail($sformatf("coefficient write taken at edge %0d, meant for %0d", last_taken_cycle, take_edge));
+    if (fall_edge != take_edge + step || fall_offset < 0.4 || fall_offset > 0.6)
+      fail($sformatf("rst_n fell %0.3f ns after edge T + %0d, meant 0.5 ns after T + %0d",
+                     fall_offset, fall_edge - take_edge, step));
+    $display("AW and W taken at edge T = %0d, rst_n fell %0.3f ns after edge T + %0d and rose after T + %0d",
+             take_edge, fall_offset, fall_edge - take_edge, rst_rise_cycle - take_edge);
+  endtask
+
+  task automatic run_coef_reset();
+    logic [1:0] response;
+    int apart;
+    int okay_steps = 0;
+    int refused_steps = 0;
+    bit old_match;
+    bit new_match;
+    string matched;
+
+    load_case("workload");
+    power_on_reset();
+    clk_wait(8);
+    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
+    load_coefficients(0, COEF_WORDS - 1);
+
+    // references, each after a plain rst_n pulse
+    make_reference(coef_words[CUT_WORD], CUT_OUTPUTS);
+    check_compared(CUT_OUTPUTS, "reference with the old word");
+    for (int p = 0; p < CUT_OUTPUTS; p++) old_reference[p] = seen_words[p];
+    make_reference(CUT_NEW_WORD, 0);
+    for (int p = 0; p < CUT_OUTPUTS; p++) new_reference[p] = seen_words[p];
+    apart = differences_from(1'b0);
+    $display("word %0d as %08h and as %08h: %0d of the first %0d outputs differ",
+             CUT_WORD, coef_words[CUT_WORD], CUT_NEW_WORD, apart, CUT_OUTPUTS);
+    if (apart == 0) begin
+      fail("both references give the same outputs, so the run cannot tell which word was kept");
+      return;
+    end
+
+    // An OKAY write must have reached the macro, and a refused one must not.
+    for (int step = 0; step < CUT_STEPS; step++) begin
+      cut_write(step, response);
+      capture_after_rst_n(0);
+      old_match = differences_from(1'b0) == 0;
+      new_match = differences_from(1'b1) == 0;
+      matched = old_match ? "the old word's reference" : new_match ? "the new word's reference" : "neither reference";
+      $display("rst_n after T + %0d: bresp %s, outputs equal %s", step, response_name(response), matched);
+      if (response === OKAY) begin
+        okay_steps++;
+        if (!new_match) fail($sformatf("write cut by rst_n after T + %0d answered OKAY, but its outputs equal %s",
+                                       step, matched));
+      end else if (response === SLVERR) begin
+        refused_steps++;
+        if (!old_match) fail($sformatf("write cut by rst_n after T + %0d answered SLVERR, but its outputs equal %s",
+                                       step, matched));
+      end else begin
+        fail($sformatf("write cut by rst_n after T + %0d answered %s", step, response_name(response)));
+      end
+    end
+
+    // Both answers must occur, or the steps missed the edge at which the clk domain takes the write.
+    $display("cut coefficient writes: %0d answered OKAY, %0d SLVERR", okay_steps, refused_steps);
+    if (okay_steps == 0 || refused_steps == 0)
+      fail("the cut writes were all answered alike, so none fell on the edge at which the clk domain takes a write");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1910,6 +2045,10 @@
         watchdog_cycles = 120000;
         run_clipped();
       end
+      "coef_reset": begin
+        watchdog_cycles = 100000;
+        run_coef_reset();
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
