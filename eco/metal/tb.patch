diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,13 +49,20 @@
   must be held off for exactly three aclk cycles. After rst_n, a clk
   register access taken at or before the second clk edge that samples the
   pin high must be answered SLVERR with data 0, and a later one OKAY.
+- Every sample that leaves is also checked for full scale (-32768 or 32767
+  in either half). In the clipped run a STATUS read must show CLIPPED if it
+  is taken two or more edges after the edge that launched the first such
+  sample since the last clearing pass, and must not if it is answered by
+  the edge after that one. The runs of the other tests expect CLIPPED
+  exactly where their expected outputs hold a full-scale word (slips and
+  saturate).
 
 Runs
 ----
 
 Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints
 ``FIGURE cycles``. A watchdog ends a run that passes its cycle budget.
-Times are the seconds of one Verilator run on one thread, about 5 s for
+Times are the seconds of one Verilator run on one thread, about 6 s for
 all runs together. design.json lists reset_both with seeds 7 and 2, and
 seeds 1 to 12 pass.
 
@@ -150,12 +157,34 @@
        every one), a full programming and 300 outputs bit-exact.
      - 11,900 to 14,200
      - 0.2
+   * - ``+test=clipped``
+     - ID read in the first cycle after both resets. A binary search over
+       short runs, each disabled at another distance from an output, finds
+       the earliest disable that still lets that output leave. CLIPPED
+       stays clear in them. Then the saturate case as it stands, negated,
+       with its parts swapped, and both. Output 566 is the first at full
+       scale in each: in-phase 32767, in-phase -32768, quadrature 32767
+       and quadrature -32768, the other half not. STATUS is clear 20
+       outputs before it. One read is taken 2 or 1 edges before the edge
+       that launches output 566, or 1 or 2 edges after it, and CLIPPED is
+       set afterwards. The first run is bit-exact to output 763 and keeps
+       the flag over three frames with no full-scale output, through
+       aresetn with a read in its first cycle, through a refused CLEAR, an
+       ENABLE rewrite and the disable. The next enable clears it. The
+       second run keeps it through a refused CLEAR with ENABLE and clears
+       it by CLEAR. The third ends in a four-cycle rst_n in mid-traffic
+       with a read in its first cycle after. The fourth run and a fifth
+       disable so that output 566 leaves last. A read then shows the flag,
+       or CLEAR follows at the first aclk edge after the disable's answer
+       and must clear it.
+     - 70,500
+     - 1.0
 
 Results
 -------
 
-The sign-off command's function checks on the RTL, with the eleven runs
-above:
+The sign-off command's function checks on the RTL of the frozen design,
+with the eleven runs above other than clipped:
 
 .. list-table::
    :header-rows: 1
@@ -319,7 +348,8 @@
 The RTL's assertions wait for the first reset of their unit, because a
 random start state breaks their invariants before it. From a random
 two-state start of the block (the simulator's random mode, seeds 1 to 8),
-all eleven runs pass and exit 0, 88 runs in all.
+all eleven runs pass and exit 0, 88 runs in all. The clipped run passes
+from the same eight starts on the RTL of metal revision 1.
 
 Four-state reset check
 ----------------------
@@ -347,10 +377,25 @@
 - A MU write cut by aresetn may leave the old or the new value.
 - Most runs load the coefficients again after every rst_n, although the
   interface keeps them through it. reset_clk relies on them being kept.
+- A read captures STATUS at some edge between the one that takes it and
+  the one that answers it, which the interface does not fix. CLIPPED sets
+  at the edge after a full-scale sample, so a read that spans that edge
+  may see either value. With the present register port, reads taken two
+  edges before the sample's own edge see it clear, and reads taken one
+  edge before it or later see it set.
 
 Not covered
 -----------
 
+- A full-scale sample in the cycle in which a clearing pass starts, where
+  the clear must win. tx_valid is high at most in the cycle after the edge
+  that clears ENABLE, and the CLEAR write that must follow cannot be taken
+  on the next clk edge, so the ports cannot make the two meet. The clipped
+  run takes the nearest case, with CLEAR taken 4 edges after the last
+  sample left. A flag on which the set wins passes it.
+- CLIPPED set one cycle late. Seeing it would need the capture edge of a
+  register read, which the interface does not give.
+
 - The count saturation at 0xFFFF, which needs 65,535 slips (850,000
   cycles).
 - The lowest bits of the step product. In the model, clearing any one of
diff -ruN a/tb/tb_longyan_ec.sv b/tb/tb_longyan_ec.sv
--- a/tb/tb_longyan_ec.sv
+++ b/tb/tb_longyan_ec.sv
@@ -28,13 +28,14 @@
   localparam logic [11:0] SCRATCH = 12'h024;
   localparam logic [11:0] COEF = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C59_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C59_0101;
   localparam logic [31:0] DELTA_RESET = 32'h0000_8000;
   localparam logic [31:0] ENABLE = 32'h1;
   localparam logic [31:0] CLEAR = 32'h2;
   localparam logic [31:0] ENABLED = 32'h1;
   localparam logic [31:0] CLEARING = 32'h2;
   localparam logic [31:0] RUNNING = 32'h4;
+  localparam logic [31:0] CLIPPED = 32'h8;
   localparam logic [31:0] HALF_MASK = 32'h0000_FFFF;
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -854,7 +855,7 @@
     check_compared(case_outputs, name);
     if (slips) expect_counts(1, 1, 1, 1);
     else expect_counts(0, 0, 0, 0);
-    expect_reg(STATUS, ENABLED | RUNNING);
+    expect_reg(STATUS, ENABLED | RUNNING | (case_clips() ? CLIPPED : 32'd0));
     if (name == "impulse") report_latency();
     if (name == "converge") report_cancellation();
     report_interval();
@@ -1485,6 +1486,392 @@
     check_compared(300, "after both resets");
   endtask
 
+  // CLIPPED FLAG
+  typedef enum int {AS_IS, NEGATED, SWAPPED, NEGATED_SWAPPED} drive_kind_t;
+
+  logic [31:0] case_words [0:2*MAX_SLOTS-1];
+  int first_clip_output = -1;             // of the saturate case as it stands
+  int aclk_parity = 0;                    // of the clk edges on which aclk rises
+  int disable_lead = 0;                   // earliest disable take, from an output's cycle, that lets it leave
+  longint clip_first_cycle = -1;          // full-scale samples since CLIPPED was last cleared
+  longint clip_last_cycle = -1;
+
+  function automatic bit full_scale_half(input logic [15:0] half);
+    return half == 16'h8000 || half == 16'h7FFF;
+  endfunction
+
+  function automatic bit full_scale(input logic [31:0] word);
+    return full_scale_half(word[31:16]) || full_scale_half(word[15:0]);
+  endfunction
+
+  function automatic bit case_clips();
+    for (int p = 0; p < case_outputs; p++)
+      if (full_scale(out_words[p])) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Every sample that leaves is watched, in whatever run, as the receiver takes it.
+  always @(posedge clk) begin
+    #(period_ns - 1.0);
+    if (checks_on && tx_valid === 1'b1 && full_scale(tx_data)) begin
+      if (clip_first_cycle < 0) clip_first_cycle = cycle;
+      clip_last_cycle = cycle;
+    end
+  end
+
+  function automatic void clip_forget();
+    clip_first_cycle = -1;
+    clip_last_cycle = -1;
+  endfunction
+
+  // A read captures STATUS no earlier than the edge that takes it and before
+  // the edge that answers it. A full-scale sample in cycle n sets CLIPPED at
+  // edge n + 1, so a capture at n + 2 or later must see it and one at n + 1 or
+  // earlier must not; a read that spans both may return either. The idle read
+  // channel takes the read at the first aclk edge after it is offered, which
+  // the master checks, so a write in flight beside it does not blur the timing.
+  longint status_taken = 0;
+
+  task automatic expect_status(input logic [31:0] value, output logic [31:0] data,
+                               input logic [31:0] other = 32'hFFFF_FFFF);
+    longint offered;
+    longint answered;
+    int must_see;                         // -1 where the read may see either
+
+    if (!axi_now) begin
+      aclk_drive();
+      axi_now = 1'b1;
+    end
+    offered = cycle;
+    read_reg(STATUS, data);
+    status_taken = offered + 2 + 2 * longint'(last_ar_wait);
+    answered = cycle - 2;
+    if ((data & ~CLIPPED) !== value && (data & ~CLIPPED) !== other)
+      fail($sformatf("STATUS reads %08h, expected %08h apart from CLIPPED", data, value));
+    must_see = -1;
+    if (clip_first_cycle >= 0 && status_taken >= clip_first_cycle + 2) must_see = 1;
+    else if (clip_first_cycle < 0 || answered <= clip_first_cycle + 1) must_see = 0;
+    if (must_see >= 0 && int'(data[3]) != must_see)
+      fail($sformatf("STATUS reads %08h, CLIPPED should be %0d (read taken at %0d, answered at %0d, first full-scale sample %0d)",
+                     data, must_see, status_taken, answered, clip_first_cycle));
+  endtask
+
+  function automatic logic [15:0] negate(input logic [15:0] half);
+    return (half == 16'h8000) ? 16'h7FFF : 16'(-half);
+  endfunction
+
+  function automatic logic [31:0] drive_word(input logic [31:0] word, input drive_kind_t kind);
+    case (kind)
+      NEGATED: return {negate(word[31:16]), negate(word[15:0])};
+      SWAPPED: return {word[15:0], word[31:16]};
+      NEGATED_SWAPPED: return {negate(word[15:0]), negate(word[31:16])};
+      default: return word;
+    endcase
+  endfunction
+
+  function automatic string half_name(input bit in_phase, input bit positive);
+    string part;
+    string value;
+    part = "quadrature";
+    value = "-32768";
+    if (in_phase) part = "in-phase";
+    if (positive) value = "32767";
+    return {part, " ", value};
+  endfunction
+
+  function automatic longint output_cycle(input int p);
+    return grid_cycle + FIRST_OUTPUT + SLOT_CYCLES * p;
+  endfunction
+
+  // The saturate case drives every clamp. Negated, swapped or both, it gives
+  // its first full-scale output at the same index in the other part or sign
+  // (the reference model shows this, though the rest of the output differs).
+  task automatic prepare_drive(input drive_kind_t kind);
+    for (int q = 0; q < case_slots; q++) begin
+      in_words[2 * q] = drive_word(case_words[2 * q], kind);
+      in_words[2 * q + 1] = drive_word(case_words[2 * q + 1], kind);
+    end
+  endtask
+
+  task automatic check_first_clip(input drive_kind_t kind);
+    logic [31:0] word;
+    logic [15:0] half;
+    logic [15:0] other_half;
+    bit in_phase;
+    bit positive;
+
+    word = out_words[first_clip_output];
+    in_phase = full_scale_half(word[31:16]);
+    positive = in_phase ? word[31:16] == 16'h7FFF : word[15:0] == 16'h7FFF;
+    if (kind == SWAPPED || kind == NEGATED_SWAPPED) in_phase = !in_phase;
+    if (kind == NEGATED || kind == NEGATED_SWAPPED) positive = !positive;
+
+    word = seen_words[first_clip_output];
+    half = in_phase ? word[31:16] : word[15:0];
+    other_half = in_phase ? word[15:0] : word[31:16];
+    if (clip_first_cycle != output_cycle(first_clip_output))
+      fail($sformatf("first full-scale sample at cycle %0d, expected output %0d at %0d",
+                     clip_first_cycle, first_clip_output, output_cycle(first_clip_output)));
+    else if (half !== (positive ? 16'h7FFF : 16'h8000) || full_scale_half(other_half))
+      fail($sformatf("output %0d is %08h, expected %s alone at full scale",
+                     first_clip_output, word, half_name(in_phase, positive)));
+    else
+      $display("output %0d is %08h: %s", first_clip_output, word, half_name(in_phase, positive));
+  endtask
+
+  // Enable from the disabled state; the clearing pass clears CLIPPED from its start.
+  task automatic enable_clearing(input drive_kind_t kind);
+    longint offered;
+    longint answered_at;
+    logic [31:0] data;
+
+    stream = QUIET;
+    prepare_drive(kind);
+    clip_forget();
+    offered = cycle;
+    write_reg(CTRL, ENABLE);
+    answered_at = cycle;
+    expect_status(ENABLED | CLEARING, data);
+    wait_clear_done(offered, answered_at, 1'b1);
+  endtask
+
+  // Lock to a grid on which the edge edge_offset cycles after the grid start
+  // is an aclk edge. The stream changes away from the driver's own step.
+  task automatic start_aligned(input int compare, input longint edge_offset);
+    clk_drive();
+    #1;
+    while ((cycle + 1 + edge_offset) % 2 != aclk_parity) begin
+      clk_drive();
+      #1;
+    end
+    start_vectors(compare);
+    if ((grid_cycle + edge_offset) % 2 != aclk_parity)
+      fail($sformatf("grid start %0d leaves edge %0d off the aclk edges", grid_cycle, grid_cycle + edge_offset));
+  endtask
+
+  function automatic longint next_take_edge();
+    return cycle + ((cycle % 2 == aclk_parity) ? 2 : 3);
+  endfunction
+
+  task automatic wait_for_offer(input longint take_edge);
+    while (cycle < take_edge - 2) clk_drive();
+    if (cycle != take_edge - 2 || cycle % 2 != aclk_parity)
+      fail($sformatf("no aclk edge to offer an access for edge %0d (now %0d)", take_edge, cycle));
+    axi_now = 1'b1;
+  endtask
+
+  task automatic status_taken_at(input longint take_edge, input logic [31:0] value, output logic [31:0] data,
+                                 input logic [31:0] other = 32'hFFFF_FFFF);
+    wait_for_offer(take_edge);
+    expect_status(value, data, other);
+    if (status_taken != take_edge) fail($sformatf("STATUS read taken at %0d, meant for %0d", status_taken, take_edge));
+  endtask
+
+  task automatic disable_taken_at(input longint take_edge);
+    wait_for_offer(take_edge);
+    mon_lenient = 1'b1;
+    write_reg(CTRL, 0);
+    mon_run = 1'b0;
+    mon_lenient = 1'b0;
+    grid_set = 1'b0;
+  endtask
+
+  // A disable taken `offset` cycles from an output's cycle: does that output still leave?
+  task automatic probe_disable(input int offset, output bit left);
+    logic [31:0] data;
+    int p;
+
+    enable_clearing(AS_IS);
+    start_vectors(2);
+    p = ((output_cycle(0) + offset) % 2 == aclk_parity) ? 0 : 1;
+    disable_taken_at(output_cycle(p) + offset);
+    while (cycle <= output_cycle(p) + 1) clk_drive();
+    left = seen_cycles[p] >= 0;
+    $display("disable taken %0d cycles from output %0d: the output %s", offset, p, left ? "leaves" : "is cut");
+    expect_status(0, data);
+  endtask
+
+  task automatic find_disable_lead();
+    int cuts = -24;
+    int leaves = 0;
+    int probe;
+    bit left;
+
+    while (leaves - cuts > 1) begin
+      probe = (cuts + leaves) / 2;
+      probe_disable(probe, left);
+      if (left) leaves = probe;
+      else cuts = probe;
+    end
+    if (cuts == -24) fail("a disable 24 cycles ahead of an output did not cut it");
+    disable_lead = leaves;
+  endtask
+
+  task automatic run_clipped();
+    drive_kind_t kinds [4] = '{AS_IS, NEGATED, SWAPPED, NEGATED_SWAPPED};
+    int read_offsets [4] = '{-2, -1, 1, 2};
+    logic [31:0] data;
+    longint clip_edge;
+    longint offered;
+    longint answered_at;
+    int second_clip = -1;
+    int third_clip = -1;
+
+    load_case("saturate");
+    for (int i = 0; i < 2 * case_slots; i++) case_words[i] = in_words[i];
+    first_clip_output = -1;
+    for (int p = case_outputs - 1; p >= 0; p--)
+      if (full_scale(out_words[p])) begin
+        third_clip = second_clip;
+        second_clip = first_clip_output;
+        first_clip_output = p;
+      end
+    if (first_clip_output < 0 || third_clip - second_clip < 3 * 48 + 2) begin
+      fail("the saturate case has no full-scale output followed by three quiet frames");
+      return;
+    end
+
+    // ID, offered in the first cycle after both resets
+    power_on_reset();
+    clip_forget();
+    #0.5;
+    axi_now = 1'b1;
+    strict_ready = 1'b0;
+    expect_reg(ID, ID_VALUE);
+    check_held_off("the first read after both resets");
+    strict_ready = 1'b1;
+    aclk_parity = int'(cycle % 2);
+    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
+    expect_status(0, data);
+    program_settings();
+    load_coefficients(0, COEF_WORDS - 1);
+
+    // short runs with no full-scale output, which also time the disable
+    find_disable_lead();
+    $display("a disable taken %0d cycles from an output's cycle is the earliest that lets it leave", disable_lead);
+
+    // Each drive puts its first full-scale output in another part or sign.
+    // With n the edge that launches that sample, one STATUS read is taken at
+    // n - 2, n - 1, n + 1 (the edge that sets CLIPPED) or n + 2 (the first
+    // edge that can capture it).
+    foreach (kinds[k]) begin
+      enable_clearing(kinds[k]);
+      start_aligned((k == 0) ? third_clip : 0,
+                    FIRST_OUTPUT + SLOT_CYCLES * first_clip_output + read_offsets[k]);
+      clip_edge = output_cycle(first_clip_output);
+
+      // no full-scale output yet
+      wait_output(first_clip_output - 20);
+      expect_status(ENABLED | RUNNING, data);
+
+      // the last drive disables around the sample, so that it leaves as the last output
+      if (k == 3) begin
+        fork
+          disable_taken_at(clip_edge + disable_lead);
+          status_taken_at(clip_edge + read_offsets[k], ENABLED | RUNNING, data, 0);
+        join
+      end else begin
+        status_taken_at(clip_edge + read_offsets[k], ENABLED | RUNNING, data);
+      end
+      $display("STATUS read taken %0d edges from the one that launches the sample reads %08h", read_offsets[k], data);
+      check_first_clip(kinds[k]);
+      if (k == 3) begin
+        while (cycle <= clip_edge + SLOT_CYCLES) clk_drive();
+        if (seen_cycles[first_clip_output] < 0 || seen_cycles[first_clip_output + 1] >= 0)
+          fail($sformatf("output %0d is not the last to leave before the disable", first_clip_output));
+        expect_status(0, data);
+      end else begin
+        expect_status(ENABLED | RUNNING, data);
+      end
+
+      case (k)
+        0: begin
+          // held over three frames with no full-scale output
+          for (int f = 1; f <= 3; f++) begin
+            wait_output(second_clip + 48 * f);
+            expect_status(ENABLED | RUNNING, data);
+          end
+          if (clip_last_cycle != output_cycle(second_clip))
+            fail($sformatf("full-scale output after output %0d, the bench expected none before %0d", second_clip, third_clip));
+
+          // a STATUS read offered in the first cycle after aresetn
+          pulse_aresetn(2);
+          #0.5;
+          axi_now = 1'b1;
+          strict_ready = 1'b0;
+          expect_status(ENABLED | RUNNING, data);
+          check_held_off("the first STATUS read after aresetn");
+          strict_ready = 1'b1;
+
+          // a refused CLEAR and an ENABLE written again start no clearing pass
+          write_reg(CTRL, CLEAR, SLVERR);
+          expect_status(ENABLED | RUNNING, data);
+          write_reg(CTRL, ENABLE);
+          expect_status(ENABLED | RUNNING, data);
+          wait_output(third_clip + 2);
+          check_compared(third_clip, "saturate up to its third full-scale output");
+          disable_taken_at(next_take_edge());
+          expect_status(0, data);
+        end
+        1: begin
+          // held while disabled, kept by a refused CLEAR, cleared by CLEAR
+          disable_taken_at(next_take_edge());
+          expect_status(0, data);
+          write_reg(CTRL, ENABLE | CLEAR, SLVERR);
+          expect_status(0, data);
+          clip_forget();
+          offered = cycle;
+          write_reg(CTRL, CLEAR);
+          answered_at = cycle;
+          expect_status(CLEARING, data);
+          wait_clear_done(offered, answered_at, 1'b0);
+          expect_status(0, data);
+        end
+        2: begin
+          // minimum rst_n in mid-traffic, and a STATUS read in the first cycle after it
+          fork
+            pulse_rst_n(4);
+            begin
+              wait (rst_n === 1'b0);
+              stream = JUNK;
+            end
+          join
+          clip_forget();
+          #0.5;
+          axi_now = 1'b1;
+          read_after_rst_n(STATUS, CLEARING);
+          wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
+          expect_status(0, data);
+          stream = QUIET;
+          program_settings();
+        end
+        default: ;
+      endcase
+    end
+
+    // A full-scale sample and the start of a clearing pass cannot meet in one
+    // cycle from the ports: tx_valid is high at most in the cycle after the
+    // edge that clears ENABLE, and the CLEAR write that must follow cannot be
+    // taken on the next clk edge. The nearest case is run instead. The disable
+    // found above lets the full-scale output leave as the last one, and CLEAR
+    // is offered at the first aclk edge after the disable's response.
+    enable_clearing(AS_IS);
+    start_aligned(first_clip_output + 1, FIRST_OUTPUT + SLOT_CYCLES * first_clip_output + disable_lead);
+    clip_edge = output_cycle(first_clip_output);
+    disable_taken_at(clip_edge + disable_lead);
+    if (clip_first_cycle != clip_edge || seen_cycles[first_clip_output + 1] >= 0)
+      fail($sformatf("output %0d is not the last to leave before the disable", first_clip_output));
+    clip_forget();
+    axi_now = 1'b1;
+    offered = cycle;
+    write_reg(CTRL, CLEAR);
+    answered_at = cycle;
+    $display("CLEAR taken %0d cycles after the full-scale output left", last_taken_cycle - clip_edge);
+    expect_status(CLEARING, data);
+    wait_clear_done(offered, answered_at, 1'b0);
+    expect_status(0, data);
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1519,6 +1906,10 @@
         watchdog_cycles = 60000;
         run_clear();
       end
+      "clipped": begin
+        watchdog_cycles = 120000;
+        run_clipped();
+      end
       default: fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
