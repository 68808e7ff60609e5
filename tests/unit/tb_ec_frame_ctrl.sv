`timescale 1ns/1ps

module tb_ec_frame_ctrl;

  localparam realtime Period = 9.389ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        clear_cmd = 1'b0;
  logic [31:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic        ref_valid = 1'b0;

  logic        clearing;
  logic [8:0]  clear_addr;
  logic        run;
  logic        smp_we;
  logic [31:0] smp_rx;
  logic [31:0] smp_ref;
  logic [5:0]  smp_q;
  logic        win_start;
  logic        lane_pre;
  logic        lane_start;
  logic [2:0]  frame_cnt;
  logic        out_slot;
  logic [15:0] rx_missing;
  logic [15:0] rx_extra;
  logic [15:0] ref_missing;
  logic [15:0] ref_extra;

  ec_frame_ctrl dut (.*);

  always #(Period / 2) clk = ~clk;

  // EXPECTED STATE
  // Every value below describes the cycle that follows the last edge.
  longint      cycle = 0;
  int          errors = 0;
  bit          expect_clearing;
  int          expect_clear_addr;
  bit          grid_on = 0;            // grid set, run expected from the next cycle
  longint      grid_cycle;
  bit          stopped = 0;            // enable dropped, no pulses from the next cycle
  int          rx_missing_model = 0;
  int          rx_extra_model = 0;
  int          ref_missing_model = 0;
  int          ref_extra_model = 0;
  bit          rx_got;
  bit          ref_got;
  logic [31:0] rx_first;
  logic [31:0] ref_first;
  logic [31:0] rx_expect_sample;
  logic [31:0] ref_expect_sample;
  int          expect_q;
  bit          enable_seen = 0;
  int          pulses_smp = 0;
  int          pulses_win = 0;
  int          pulses_pre = 0;
  int          pulses_lane = 0;
  int          pulses_out = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  function automatic int sat(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // REFERENCE
  // Runs just before each edge on the inputs of the ending cycle and
  // leaves the expected outputs of the next cycle.
  bit     expect_run;
  bit     expect_smp_we;
  bit     expect_win;
  bit     expect_pre;
  bit     expect_lane;
  bit     expect_out;
  int     expect_frame;

  task automatic reference_step();
    longint offset;
    bit     slot_end;
    bit     was_enabled;
    bit     clear_now;

    was_enabled = enable_seen;
    clear_now = clear_cmd || (enable && !was_enabled);
    enable_seen = enable;

    expect_smp_we = 0;
    expect_win = 0;
    expect_pre = 0;
    expect_lane = 0;
    expect_out = 0;

    // grid and pulses
    if (grid_on && (!enable || clear_now)) begin
      grid_on = 0;
    end else if (grid_on) begin
      offset = cycle - grid_cycle + 1;
      slot_end = (offset % 13 == 0);
      expect_smp_we = slot_end;
      expect_win = (offset % 624 == 64);
      expect_pre = (offset >= 624) && (offset % 624 == 552);
      expect_lane = (offset >= 624) && (offset % 624 == 560);
      expect_out = (offset >= 2079) && (offset % 13 == 12);
      expect_frame = int'((offset / 624) % 8);
      if (rx_valid) begin
        if (rx_got) begin
          rx_extra_model = sat(rx_extra_model + 1);
        end else begin
          rx_got = 1;
          rx_first = rx_data;
        end
      end
      if (ref_valid) begin
        if (ref_got) begin
          ref_extra_model = sat(ref_extra_model + 1);
        end else begin
          ref_got = 1;
          ref_first = ref_data;
        end
      end
      if (slot_end) begin
        rx_expect_sample = rx_got ? rx_first : '0;
        ref_expect_sample = ref_got ? ref_first : '0;
        expect_q = int'(((offset / 13) - 1) % 48);
        if (!rx_got)
          rx_missing_model = sat(rx_missing_model + 1);
        if (!ref_got)
          ref_missing_model = sat(ref_missing_model + 1);
        rx_got = 0;
        ref_got = 0;
      end
    end else if (enable && was_enabled && !clear_now && !expect_clearing && rx_valid) begin
      grid_on = 1;
      grid_cycle = cycle;
      expect_frame = 0;
      rx_got = 1;
      rx_first = rx_data;
      ref_got = ref_valid;
      ref_first = ref_data;
    end
    expect_run = grid_on;

    // clearing pass
    if (clear_now) begin
      expect_clearing = 1;
      expect_clear_addr = 0;
      rx_missing_model = 0;
      rx_extra_model = 0;
      ref_missing_model = 0;
      ref_extra_model = 0;
    end else if (expect_clearing) begin
      expect_clearing = (expect_clear_addr != 511);
      expect_clear_addr = (expect_clear_addr + 1) % 512;
    end
  endtask

  task automatic reference_reset();
    expect_clearing = 1;
    expect_clear_addr = 0;
    grid_on = 0;
    expect_run = 0;
    enable_seen = 0;
    expect_smp_we = 0;
    expect_win = 0;
    expect_pre = 0;
    expect_lane = 0;
    expect_out = 0;
    rx_missing_model = 0;
    rx_extra_model = 0;
    ref_missing_model = 0;
    ref_extra_model = 0;
  endtask

  // CHECKER
  task automatic check_outputs();
    if (clearing !== expect_clearing)
      fail($sformatf("clearing %b, expected %b", clearing, expect_clearing));
    if (expect_clearing && clear_addr !== 9'(expect_clear_addr))
      fail($sformatf("clear_addr %0d, expected %0d", clear_addr, expect_clear_addr));
    if (run !== expect_run)
      fail($sformatf("run %b, expected %b", run, expect_run));
    if (smp_we !== expect_smp_we)
      fail($sformatf("smp_we %b, expected %b", smp_we, expect_smp_we));
    if (win_start !== expect_win)
      fail($sformatf("win_start %b, expected %b", win_start, expect_win));
    if (lane_pre !== expect_pre)
      fail($sformatf("lane_pre %b, expected %b", lane_pre, expect_pre));
    if (lane_start !== expect_lane)
      fail($sformatf("lane_start %b, expected %b", lane_start, expect_lane));
    if (out_slot !== expect_out)
      fail($sformatf("out_slot %b, expected %b", out_slot, expect_out));
    if (expect_run && frame_cnt !== 3'(expect_frame))
      fail($sformatf("frame_cnt %0d, expected %0d", frame_cnt, expect_frame));
    if (expect_smp_we) begin
      if (smp_rx !== rx_expect_sample)
        fail($sformatf("smp_rx %h, expected %h", smp_rx, rx_expect_sample));
      if (smp_ref !== ref_expect_sample)
        fail($sformatf("smp_ref %h, expected %h", smp_ref, ref_expect_sample));
      if (smp_q !== 6'(expect_q))
        fail($sformatf("smp_q %0d, expected %0d", smp_q, expect_q));
    end
    if (rx_missing !== 16'(rx_missing_model) || rx_extra !== 16'(rx_extra_model) ||
        ref_missing !== 16'(ref_missing_model) || ref_extra !== 16'(ref_extra_model))
      fail($sformatf("counts %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                     rx_missing, rx_extra, ref_missing, ref_extra,
                     rx_missing_model, rx_extra_model, ref_missing_model, ref_extra_model));
    pulses_smp  += int'(smp_we);
    pulses_win  += int'(win_start);
    pulses_pre  += int'(lane_pre);
    pulses_lane += int'(lane_start);
    pulses_out  += int'(out_slot);
  endtask

  // The model steps on the inputs of the ending cycle, then the DUT
  // outputs of the new cycle are compared a moment after the edge.
  always @(posedge clk) begin
    if (rst_n) begin
      reference_step();
    end
    cycle++;
    #1;
    if (rst_n)
      check_outputs();
  end

  // STIMULUS
  // Inputs change 2 ns after an edge, so each value holds for one cycle.
  task automatic next_cycle();
    @(posedge clk);
    #2;
  endtask

  task automatic idle(int cycles);
    rx_valid = 0;
    ref_valid = 0;
    repeat (cycles) next_cycle();
  endtask

  function automatic logic [31:0] word(int stream, int slot, int phase);
    return {8'(stream), 8'(slot), 8'(phase), 8'hA5} ^ 32'(slot * 32'h0101_0000);
  endfunction

  // One slot of both streams: each mask bit is a valid at that phase.
  task automatic drive_slot(int slot, logic [12:0] rx_mask, logic [12:0] ref_mask);
    for (int phase = 0; phase < 13; phase++) begin
      rx_valid = rx_mask[phase];
      rx_data = rx_mask[phase] ? word(1, slot, phase) : 32'hDEAD_0000;
      ref_valid = ref_mask[phase];
      ref_data = ref_mask[phase] ? word(2, slot, phase) : 32'hBEEF_0000;
      next_cycle();
    end
  endtask

  task automatic random_slots(int count, int start);
    logic [12:0] rx_mask;
    logic [12:0] ref_mask;
    for (int slot = start; slot < start + count; slot++) begin
      case ($urandom_range(0, 5))
        0: rx_mask = 13'h0000;
        1: rx_mask = 13'h0001 << $urandom_range(1, 12);
        2: rx_mask = 13'h0001 | (13'h0001 << $urandom_range(1, 12));
        3: rx_mask = 13'($urandom);
        default: rx_mask = 13'h0001;
      endcase
      case ($urandom_range(0, 5))
        0: ref_mask = 13'h0000;
        1: ref_mask = 13'h0001 << $urandom_range(0, 12);
        2: ref_mask = 13'($urandom);
        default: ref_mask = 13'h0001 << 3;
      endcase
      drive_slot(slot, rx_mask, ref_mask);
    end
  endtask

  task automatic wait_clearing_done();
    while (expect_clearing)
      next_cycle();
  endtask

  task automatic expect_count(string name, int got, int want);
    if (got != want)
      fail($sformatf("%s: %0d, expected %0d", name, got, want));
  endtask

  initial begin
    $display("frame control unit test");

    // RESET AND FIRST CLEARING PASS
    reference_reset();
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1;
    // valids while disabled and clearing are ignored
    rx_valid = 1;
    ref_valid = 1;
    repeat (100) next_cycle();
    wait_clearing_done();
    repeat (20) next_cycle();
    rx_valid = 0;
    ref_valid = 0;

    // ENABLE, CLEARING, GRID
    // A valid in the cycle of the enable rise is already ignored.
    enable = 1;
    rx_valid = 1;
    repeat (30) next_cycle();
    rx_valid = 0;
    wait_clearing_done();
    idle(7);
    if (grid_on)
      fail("grid set during the clearing pass");
    drive_slot(0, 13'h0001, 13'h0001);
    drive_slot(1, 13'h0001, 13'h0002);
    drive_slot(2, 13'h0000, 13'h0000);                       // both missing
    drive_slot(3, 13'h0101, 13'h1001);                       // extra
    drive_slot(4, 13'h0040, 13'h1000);                       // off-slot
    drive_slot(5, 13'h1000, 13'h0000);                       // off-slot in the last phase
    drive_slot(6, 13'h1010, 13'h1FFF);                       // off-slot and extra
    drive_slot(7, 13'h0001, 13'h0001);
    random_slots(240, 8);

    // pulse counts over 248 slots (3224 cycles)
    expect_count("smp_we", pulses_smp, 248);
    expect_count("win_start", pulses_win, 6);
    expect_count("lane_pre", pulses_pre, 4);
    expect_count("lane_start", pulses_lane, 4);
    expect_count("out_slot", pulses_out, 248 - 160 + 1);

    // DISABLE STOPS AT ONCE
    drive_slot(248, 13'h0001, 13'h0001);
    rx_valid = 1;
    enable = 0;
    next_cycle();
    enable = 0;
    random_slots(60, 0);
    if (grid_on)
      fail("grid still set after disable");

    // CLEAR COMMAND, RESTARTED DURING ITS PASS
    clear_cmd = 1;
    next_cycle();
    clear_cmd = 0;
    idle(100);
    clear_cmd = 1;
    next_cycle();
    clear_cmd = 0;
    wait_clearing_done();
    idle(10);

    // SECOND RUN ON ANOTHER PHASE
    // The grid follows the first rx_valid even when ref_valid leads it.
    enable = 1;
    next_cycle();
    wait_clearing_done();
    idle(3);
    ref_valid = 1;
    ref_data = 32'h1234_5678;
    next_cycle();
    ref_valid = 0;
    idle(5);
    random_slots(200, 0);

    // ENABLE HELD ACROSS A CLEAR COMMAND IS RESTARTED BY THE COMMAND
    clear_cmd = 1;
    next_cycle();
    clear_cmd = 0;
    wait_clearing_done();
    idle(4);
    drive_slot(0, 13'h0001, 13'h0001);
    random_slots(30, 1);

    // SATURATION
    // rx stays silent and ref sends every cycle, then the other way round.
    rx_valid = 0;
    ref_valid = 1;
    repeat (860000) next_cycle();
    if (rx_missing !== 16'hFFFF || ref_extra !== 16'hFFFF)
      fail("counts did not saturate");
    rx_valid = 1;
    ref_valid = 0;
    clear_cmd = 0;
    enable = 0;
    next_cycle();
    enable = 1;
    next_cycle();
    wait_clearing_done();
    repeat (860000) next_cycle();
    if (rx_extra !== 16'hFFFF || ref_missing !== 16'hFFFF)
      fail("counts did not saturate");

    // RESET IN MID-RUN
    rx_valid = 0;
    random_slots(10, 0);
    #1;
    rst_n = 0;
    reference_reset();
    enable = 0;
    idle(4);
    if (run !== 0 || smp_we !== 0 || clearing !== 1 || rx_missing !== 0)
      fail("reset did not clear the state");
    rst_n = 1;
    next_cycle();
    enable = 1;
    idle(600);
    random_slots(20, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #30ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
