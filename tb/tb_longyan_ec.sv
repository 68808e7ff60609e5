// Self-checking testbench of longyan_ec at its ports.
`timescale 1ns / 1ps

module tb_longyan_ec;

  // SCHEDULE
  localparam int SLOT_CYCLES = 13;
  localparam int FIRST_OUTPUT = 2080;
  localparam int DIRECT_DELAY = 464;
  localparam int LATENCY = 8112;
  localparam int LATENCY_LIMIT = 8320;
  localparam int CLEAR_CYCLES = 512;
  localparam int FIGURE_OUTPUTS = 960;
  localparam int MAX_SLOTS = 8192;
  localparam int COEF_WORDS = 256;
  localparam int AXI_TIMEOUT = 100;       // aclk cycles

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] MU = 12'h004;
  localparam logic [11:0] DELTA = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] RX_MISSING = 12'h010;
  localparam logic [11:0] RX_EXTRA = 12'h014;
  localparam logic [11:0] REF_MISSING = 12'h018;
  localparam logic [11:0] REF_EXTRA = 12'h01C;
  localparam logic [11:0] ID = 12'h020;
  localparam logic [11:0] SCRATCH = 12'h024;
  localparam logic [11:0] COEF = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4C59_0100;
  localparam logic [31:0] DELTA_RESET = 32'h0000_8000;
  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] ENABLED = 32'h1;
  localparam logic [31:0] CLEARING = 32'h2;
  localparam logic [31:0] RUNNING = 32'h4;
  localparam logic [31:0] HALF_MASK = 32'h0000_FFFF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // PORTS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic ref_valid = 1'b0;
  logic [31:0] tx_data;
  logic tx_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  longyan_ec dut (.*);

  // CLOCKS
  real period_ns = 9.389;
  longint cycle = 0;                      // clk rising edges so far
  longint acycle = 0;                     // aclk rising edges so far

  // aclk rises in the same time step as every second clk edge. Paths between
  // the clocks are timed as synchronous, and any lag in a zero-delay simulation
  // would let an aclk flop take a clk flop's new value one edge early.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.389;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge aclk) acycle <= acycle + 1;

  task automatic clk_drive();
    @(posedge clk);
    #1;
  endtask

  task automatic clk_wait(input longint cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic clk_wait_until(input longint target);
    while (cycle < target) @(posedge clk);
    #1;
  endtask

  realtime aclk_edge_time = 0.0;

  always @(posedge aclk) aclk_edge_time = $realtime;

  task automatic aclk_drive();
    @(posedge aclk);
    #1;
  endtask

  // 1 ns before the next aclk edge.
  task automatic aclk_sample();
    #(aclk_edge_time + 2.0 * period_ns - 1.0 - $realtime);
  endtask

  // VERDICT
  string test_name = "workload";
  int errors = 0;
  longint watchdog_cycles = 200000;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (errors > 200) finish_run();
  end

  // CASE DATA
  logic [31:0] coef_words [0:COEF_WORDS-1];
  logic [31:0] in_words [0:2*MAX_SLOTS-1];
  logic [31:0] out_words [0:MAX_SLOTS-1];
  logic [31:0] cfg_words [0:5];
  int case_slots = 0;
  int case_outputs = 0;
  logic [31:0] case_mu = '0;
  logic [31:0] case_delta = '0;
  int case_figure = 0;                    // 0.01 dB
  int case_impulse = -1;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_words);
    $readmemh({"tests/cases/", name, "_in.hex"}, in_words);
    $readmemh({"tests/cases/", name, "_out.hex"}, out_words);
    case_mu = cfg_words[0];
    case_delta = cfg_words[1];
    case_slots = int'(cfg_words[2]);
    case_outputs = int'(cfg_words[3]);
    case_figure = int'(cfg_words[4]);
    case_impulse = (name == "impulse") ? int'(cfg_words[5]) : -1;
    if (case_slots > MAX_SLOTS || case_outputs > MAX_SLOTS || case_slots < 1) begin
      fail($sformatf("case %s does not fit the bench (N %0d, M %0d)", name, case_slots, case_outputs));
      finish_run();
    end
  endtask

  // INPUT STREAMS
  typedef enum int {QUIET, VECTORS, JUNK} stream_t;
  stream_t stream = QUIET;
  bit slips = 1'b0;
  int missing_rx_slot = -1;
  int slot = 0;
  int phase = 0;
  longint impulse_cycle = -1;

  // Both valids and the data beside them change 1 ns after the clk edge.
  always @(posedge clk) begin
    #1;
    rx_valid = 1'b0;
    ref_valid = 1'b0;
    rx_data = $urandom();
    ref_data = $urandom();
    if (stream == VECTORS) drive_slot_phase();
    else if (stream == JUNK) begin
      rx_valid = ($urandom_range(SLOT_CYCLES - 1) == 0);
      ref_valid = ($urandom_range(SLOT_CYCLES - 1) == 0);
    end
  end

  function automatic void drive_slot_phase();
    logic [31:0] rx_word;
    logic [31:0] ref_word;
    int rx_phase;
    int ref_phase;

    rx_word = (slot < case_slots) ? in_words[2 * slot] : 32'd0;
    ref_word = (slot < case_slots) ? in_words[2 * slot + 1] : 32'd0;
    rx_phase = 0;
    ref_phase = 0;
    if (slips) begin
      if (slot == 200) rx_phase = -1;
      if (slot == 400) rx_phase = 9;
      if (slot == 250) ref_phase = -1;
      if (slot == 450) ref_phase = 11;
    end
    if (slot == missing_rx_slot) rx_phase = -1;

    if (phase == rx_phase) begin
      rx_valid = 1'b1;
      rx_data = rx_word;
    end
    if (phase == ref_phase) begin
      ref_valid = 1'b1;
      ref_data = ref_word;
    end
    if (slips && slot == 300 && phase == 6) begin
      rx_valid = 1'b1;
      rx_data = 32'h7FFF_7FFF;
    end
    if (slips && slot == 350 && phase == 4) begin
      ref_valid = 1'b1;
      ref_data = 32'h8000_8000;
    end

    if (slot == 0 && phase == 0) start_grid();
    if (slot == case_impulse && phase == 0) impulse_cycle = cycle;

    phase++;
    if (phase == SLOT_CYCLES) begin
      phase = 0;
      slot++;
    end
  endfunction

  // OUTPUT MONITOR
  bit checks_on = 1'b0;
  bit grid_set = 1'b0;
  bit mon_run = 1'b0;                     // the output cadence is due
  bit mon_lenient = 1'b0;                 // a missing output is allowed (transition)
  longint grid_cycle = 0;
  int compare_limit = 0;
  int outputs_seen = 0;
  int compared = 0;
  int mismatches = 0;
  longint first_output_cycle = -1;
  longint last_output_cycle = -1;
  logic [31:0] seen_words [0:MAX_SLOTS-1];
  longint seen_cycles [0:MAX_SLOTS-1];

  function automatic void start_grid();
    grid_cycle = cycle;
    grid_set = 1'b1;
    outputs_seen = 0;
    compared = 0;
    mismatches = 0;
    first_output_cycle = -1;
    last_output_cycle = -1;
    for (int p = 0; p < MAX_SLOTS; p++) begin
      seen_words[p] = 'x;
      seen_cycles[p] = -1;
    end
    mon_run = 1'b1;
    mon_lenient = 1'b0;
  endfunction

  // Outputs are judged 1 ns before the next clk edge, as the receiver takes them.
  always @(posedge clk) begin
    #(period_ns - 1.0);
    if (checks_on) check_outputs();
  end

  function automatic void check_outputs();
    longint offset;
    int p;

    // In test mode the chains' ends reach scan_out, which is then no output
    // of the canceller.
    if (scan_mode === 1'b0 && scan_out !== 10'd0)
      fail($sformatf("scan_out %03h in operation", scan_out));
    offset = cycle - grid_cycle - FIRST_OUTPUT;
    if (tx_valid === 1'b1) begin
      if (!mon_run) fail($sformatf("tx_valid with no output due (tx_data %08h)", tx_data));
      else if (offset < 0 || offset % SLOT_CYCLES != 0)
        fail($sformatf("tx_valid off the cadence, %0d cycles after the grid start", cycle - grid_cycle));
      else begin
        p = int'(offset / SLOT_CYCLES);
        take_output(p);
      end
    end else begin
      if (tx_valid !== 1'b0) fail("tx_valid unknown");
      if (tx_data !== 32'd0) fail($sformatf("tx_data %08h while tx_valid is low", tx_data));
      if (mon_run && !mon_lenient && offset >= 0 && offset % SLOT_CYCLES == 0)
        fail($sformatf("no tx_valid for output %0d", offset / SLOT_CYCLES));
    end
  endfunction

  function automatic void take_output(input int p);
    if (first_output_cycle < 0) first_output_cycle = cycle;
    last_output_cycle = cycle;
    outputs_seen++;
    if (p < MAX_SLOTS) begin
      seen_words[p] = tx_data;
      seen_cycles[p] = cycle;
    end
    if (p < compare_limit && p < case_outputs) begin
      compared++;
      if (tx_data !== out_words[p]) begin
        mismatches++;
        if (mismatches <= 10) fail($sformatf("output %0d is %08h, expected %08h", p, tx_data, out_words[p]));
        else errors++;
      end
    end
  endfunction

  task automatic wait_output(input int p);
    wait (grid_set);
    clk_wait_until(grid_cycle + FIRST_OUTPUT + SLOT_CYCLES * p + 1);
  endtask

  task automatic check_compared(input int expected, input string what);
    if (compared != expected)
      fail($sformatf("%s: %0d outputs compared, expected %0d", what, compared, expected));
    else
      $display("%s: %0d outputs bit-exact", what, compared);
  endtask

  // AXI MASTER
  // Inputs change 1 ns after the aclk edge; outputs are sampled 1 ns before the next.
  int b_hold = 0;                         // aclk cycles bready stays low after bvalid
  int r_hold = 0;
  bit axi_tolerant = 1'b0;                // random start: hangs and odd answers are expected
  bit axi_now = 1'b0;                     // next transfer starts at the current drive point
  bit strict_ready = 1'b1;                // an idle channel must take a transfer at once
  int last_aw_wait = 0;
  int last_w_wait = 0;
  int last_ar_wait = 0;
  int last_answer = 0;
  longint last_taken_cycle = 0;           // clk edge matching the aclk edge that took the transfer
  longint axi_quiet_until = 0;            // stability checks rest around aresetn
  longint axi_low_from = 1;               // outputs must be low in these aclk cycles
  longint axi_low_to = 0;

  function automatic int answer_limit(input logic [11:0] address);
    return (address[11:2] == ID[11:2] || address[11:2] == SCRATCH[11:2]) ? 2 : 8;
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b01: return "EXOKAY";
      2'b11: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  task automatic axi_start();
    if (axi_now) axi_now = 1'b0;
    else aclk_drive();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit answered,
                           input int aw_delay = 0, input int w_delay = 0);
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    longint aw_edge = 0;
    longint w_edge = 0;
    longint taken = -1;
    longint first_answer = -1;
    int step = 0;
    int held = 0;

    response = 2'bxx;
    answered = 1'b0;
    last_aw_wait = 0;
    last_w_wait = 0;
    axi_start();
    while (1) begin
      if (aresetn !== 1'b1) break;
      s_axi_awaddr = address;
      s_axi_awvalid = !aw_done && step >= aw_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = !w_done && step >= w_delay;
      s_axi_bready = (b_hold == 0) || (first_answer >= 0 && held >= b_hold);
      aclk_sample();

      if (s_axi_bvalid === 1'b1 && taken < 0 && !axi_tolerant)
        fail($sformatf("bvalid before the write to %03h was taken", address));
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
        aw_edge = acycle + 1;
      end else if (s_axi_awvalid) last_aw_wait++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
        w_edge = acycle + 1;
      end else if (s_axi_wvalid) last_w_wait++;
      if (s_axi_bvalid === 1'b1 && taken >= 0 && first_answer < 0) begin
        first_answer = acycle + 1;
        last_answer = int'(first_answer - taken);
        if (last_answer > answer_limit(address) && !axi_tolerant)
          fail($sformatf("write to %03h answered %0d aclk cycles after it was taken", address, last_answer));
      end
      if (taken < 0 && aw_done && w_done) begin
        taken = (aw_edge > w_edge) ? aw_edge : w_edge;
        last_taken_cycle = cycle + 1;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        answered = 1'b1;
      end
      if (first_answer >= 0) held++;
      step++;
      if (answered) begin
        aclk_drive();
        break;
      end
      if (step > AXI_TIMEOUT) begin
        if (!axi_tolerant) fail($sformatf("write to %03h got no response", address));
        aclk_drive();
        break;
      end
      aclk_drive();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (strict_ready && !axi_tolerant && answered && (last_aw_wait != 0 || last_w_wait != 0))
      fail($sformatf("idle write channel held the write to %03h off (aw %0d, w %0d cycles)",
                     address, last_aw_wait, last_w_wait));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit answered);
    bit ar_done = 1'b0;
    longint taken = -1;
    longint first_answer = -1;
    int step = 0;
    int held = 0;

    data = 'x;
    response = 2'bxx;
    answered = 1'b0;
    last_ar_wait = 0;
    axi_start();
    while (1) begin
      if (aresetn !== 1'b1) break;
      s_axi_araddr = address;
      s_axi_arvalid = !ar_done;
      s_axi_rready = (r_hold == 0) || (first_answer >= 0 && held >= r_hold);
      aclk_sample();

      if (s_axi_rvalid === 1'b1 && taken < 0 && !axi_tolerant)
        fail($sformatf("rvalid before the read of %03h was taken", address));
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_done = 1'b1;
        taken = acycle + 1;
        last_taken_cycle = cycle + 1;
      end else if (s_axi_arvalid) last_ar_wait++;
      if (s_axi_rvalid === 1'b1 && taken >= 0 && taken <= acycle && first_answer < 0) begin
        first_answer = acycle + 1;
        last_answer = int'(first_answer - taken);
        if (last_answer > answer_limit(address) && !axi_tolerant)
          fail($sformatf("read of %03h answered %0d aclk cycles after it was taken", address, last_answer));
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        answered = 1'b1;
      end
      if (first_answer >= 0) held++;
      step++;
      if (answered) begin
        aclk_drive();
        break;
      end
      if (step > AXI_TIMEOUT) begin
        if (!axi_tolerant) fail($sformatf("read of %03h got no response", address));
        aclk_drive();
        break;
      end
      aclk_drive();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (strict_ready && !axi_tolerant && answered && last_ar_wait != 0)
      fail($sformatf("idle read channel held the read of %03h off for %0d cycles", address, last_ar_wait));
  endtask

  // AXI PORT CHECKS
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [1:0] previous_rresp = '0;
  logic [31:0] previous_rdata = '0;

  always @(posedge aclk) begin
    #(2.0 * period_ns - 1.0);
    if (checks_on && acycle >= axi_low_from && acycle <= axi_low_to) begin
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI outputs not low in reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end
    if (checks_on && !axi_tolerant && aresetn === 1'b1 && acycle > axi_quiet_until) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
        fail("bvalid or bresp changed before bready");
      if (previous_rvalid && !previous_rready &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
        fail("rvalid, rresp or rdata changed before rready");
    end
    previous_bvalid = s_axi_bvalid;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid;
    previous_rready = s_axi_rready;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;
  end

  // REGISTER ACCESS
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit answered;
    axi_write(address, data, strobe, response, answered);
    if (answered && response !== expected)
      fail($sformatf("write of %08h (strobe %b) to %03h answered %s, expected %s",
                     data, strobe, address, response_name(response), response_name(expected)));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (answered && response !== expected)
      fail($sformatf("read of %03h answered %s, expected %s",
                     address, response_name(response), response_name(expected)));
    if (answered && response === SLVERR && data !== 32'd0)
      fail($sformatf("read of %03h answered SLVERR with data %08h", address, data));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value) fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  task automatic expect_counts(input int rx_missing, input int rx_extra, input int ref_missing, input int ref_extra);
    expect_reg(RX_MISSING, rx_missing);
    expect_reg(RX_EXTRA, rx_extra);
    expect_reg(REF_MISSING, ref_missing);
    expect_reg(REF_EXTRA, ref_extra);
  endtask

  task automatic expect_reset_values();
    expect_reg(CTRL, 0);
    expect_reg(MU, 0);
    expect_reg(DELTA, DELTA_RESET);
    expect_counts(0, 0, 0, 0);
  endtask

  // A clk register access taken up to the second clk edge that samples rst_n high is refused.
  task automatic read_after_rst_n(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    if (!answered) fail($sformatf("no response to the read of %03h after rst_n", address));
    else if (last_taken_cycle <= rst_rise_cycle + 2) begin
      if (response !== SLVERR || data !== 32'd0)
        fail($sformatf("read of %03h taken %0d clk edges after rst_n rose answered %s %08h, expected SLVERR",
                       address, last_taken_cycle - rst_rise_cycle, response_name(response), data));
    end else if (response !== OKAY || data !== value)
      fail($sformatf("read of %03h taken %0d clk edges after rst_n rose answered %s %08h, expected OKAY %08h",
                     address, last_taken_cycle - rst_rise_cycle, response_name(response), data, value));
  endtask

  // ready rises at the third aclk edge after aresetn does, so a read offered at once waits three cycles
  task automatic check_held_off(input string what);
    if (last_ar_wait != 3) fail($sformatf("%s held off for %0d aclk cycles, expected 3", what, last_ar_wait));
  endtask

  // The pass starts between start_min and start_max and must last exactly 512 cycles.
  task automatic wait_clear_done(input longint start_min, input longint start_max, input bit enabled);
    logic [31:0] status;
    longint read_start;
    longint read_end;
    int reads = 0;

    while (1) begin
      read_start = cycle;
      read_reg(STATUS, status);
      read_end = cycle;
      if (status[0] !== enabled) fail($sformatf("STATUS %08h during a clearing pass, ENABLED should be %0d", status, enabled));
      if (status[2] !== 1'b0) fail($sformatf("STATUS %08h shows RUNNING around a clearing pass", status));
      if (status[1] === 1'b1) begin
        if (read_start >= start_max + CLEAR_CYCLES)
          fail($sformatf("CLEARING still set %0d cycles after the pass started", read_start - start_max));
      end else begin
        if (read_start >= start_max && read_end < start_min + CLEAR_CYCLES)
          fail($sformatf("CLEARING dropped within %0d cycles of the pass start", read_end - start_min));
        break;
      end
      reads++;
      if (reads > 200) begin
        fail("clearing pass never ended");
        break;
      end
    end
  endtask

  // RESETS
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  longint aresetn_rise_acycle = 0;

  // Pins change 0.5 ns after an edge, unless now is set.
  task automatic pulse_rst_n(input int cycles = 4, input bit now = 1'b0);
    if (!now) begin
      @(posedge clk);
      #0.5;
    end
    rst_n = 1'b0;
    rst_fall_cycle = cycle;
    mon_lenient = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        #0.1;
        mon_run = 1'b0;
        mon_lenient = 1'b0;
        grid_set = 1'b0;
      end
    join_none
    #(cycles * period_ns);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
  endtask

  task automatic pulse_aresetn(input int cycles = 2, input bit now = 1'b0);
    longint fall;
    if (!now) begin
      @(posedge aclk);
      #0.5;
    end
    aresetn = 1'b0;
    fall = acycle;
    axi_low_from = fall + 2;
    axi_low_to = fall + cycles + 1;
    axi_quiet_until = fall + cycles + 3;
    #(2.0 * cycles * period_ns);
    aresetn = 1'b1;
    aresetn_rise_acycle = acycle;
  endtask

  // Both pins together for 4 clk cycles, which are 2 aclk cycles.
  task automatic pulse_both();
    longint fall;
    @(posedge aclk);
    #0.5;
    rst_n = 1'b0;
    aresetn = 1'b0;
    rst_fall_cycle = cycle;
    fall = acycle;
    axi_low_from = fall + 2;
    axi_low_to = fall + 3;
    axi_quiet_until = fall + 5;
    mon_lenient = 1'b1;
    fork
      begin
        repeat (2) @(posedge clk);
        #0.1;
        mon_run = 1'b0;
        mon_lenient = 1'b0;
        grid_set = 1'b0;
        checks_on = 1'b1;
      end
    join_none
    #(4.0 * period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    rst_rise_cycle = cycle;
    aresetn_rise_acycle = acycle;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    aresetn = 1'b0;
    clk_wait(8);
    @(posedge aclk);
    #0.5;
    rst_n = 1'b1;
    aresetn = 1'b1;
    rst_rise_cycle = cycle;
    checks_on = 1'b1;
  endtask

  // PROGRAMMING
  task automatic program_settings();
    write_reg(MU, case_mu);
    write_reg(DELTA, case_delta);
    expect_reg(MU, case_mu);
    expect_reg(DELTA, case_delta);
  endtask

  // Some words are written in parts over a wrong value, to show that byte strobes reach the coefficients.
  task automatic load_coefficients(input int first, input int last, input bit in_parts = 1'b0);
    logic [11:0] address;
    for (int a = first; a <= last; a++) begin
      address = COEF + 12'(4 * a);
      if (in_parts && a % 16 == 3) begin
        write_reg(address, ~coef_words[a]);
        write_reg(address, coef_words[a], OKAY, 4'b0011);
        write_reg(address, coef_words[a], OKAY, 4'b1100);
      end else if (in_parts && a % 16 == 9) begin
        write_reg(address, ~coef_words[a]);
        for (int b = 0; b < 4; b++) write_reg(address, coef_words[a], OKAY, 4'(1 << b));
      end else begin
        write_reg(address, coef_words[a]);
      end
    end
  endtask

  task automatic enable_canceller();
    longint offered;
    stream = QUIET;
    offered = cycle;
    write_reg(CTRL, ENABLE);
    wait_clear_done(offered, cycle, 1'b1);
  endtask

  // The grid starts with the first slot driven after this.
  task automatic start_vectors(input int compare);
    compare_limit = compare;
    slot = 0;
    phase = 0;
    stream = VECTORS;
    wait (grid_set);
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    power_on_reset();
    clk_wait(8);
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    program_settings();
    load_coefficients(0, COEF_WORDS - 1);
    enable_canceller();
  endtask

  task automatic disable_canceller();
    mon_lenient = 1'b1;
    write_reg(CTRL, 0);
    mon_run = 1'b0;
    mon_lenient = 1'b0;
    grid_set = 1'b0;
    expect_reg(STATUS, 0);
  endtask

  // FIGURES
  task automatic report_interval();
    real interval;
    if (outputs_seen < 2) begin
      fail("too few outputs for the interval");
      return;
    end
    interval = real'(last_output_cycle - first_output_cycle) / real'(outputs_seen - 1);
    $display("FIGURE output_interval_cycles %0.3f", interval);
    if (last_output_cycle - first_output_cycle != longint'(SLOT_CYCLES) * (outputs_seen - 1))
      fail($sformatf("mean output interval %0.3f cycles, expected 13", interval));
    if (first_output_cycle - grid_cycle != FIRST_OUTPUT)
      fail($sformatf("first tx_valid %0d cycles after the first rx_valid, expected %0d",
                     first_output_cycle - grid_cycle, FIRST_OUTPUT));
  endtask

  function automatic longint power_of(input logic [31:0] word);
    longint real_part;
    longint imag_part;
    real_part = longint'($signed(word[31:16]));
    imag_part = longint'($signed(word[15:0]));
    return real_part * real_part + imag_part * imag_part;
  endfunction

  task automatic report_latency();
    int peak;
    longint peak_power;
    longint latency;
    peak = 0;
    peak_power = -1;
    for (int p = 0; p < case_outputs; p++) begin
      if (seen_cycles[p] >= 0 && power_of(seen_words[p]) > peak_power) begin
        peak = p;
        peak_power = power_of(seen_words[p]);
      end
    end
    if (peak != case_impulse + DIRECT_DELAY)
      fail($sformatf("impulse of slot %0d peaks at output %0d, expected %0d", case_impulse, peak, case_impulse + DIRECT_DELAY));
    latency = seen_cycles[peak] - impulse_cycle;
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != LATENCY) fail($sformatf("latency %0d cycles, the schedule gives %0d", latency, LATENCY));
    if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over the limit of %0d", latency, LATENCY_LIMIT));
  endtask

  task automatic report_cancellation();
    real rx_power;
    real out_power;
    real figure;
    int q;
    rx_power = 0.0;
    out_power = 0.0;
    for (int p = case_outputs - FIGURE_OUTPUTS; p < case_outputs; p++) begin
      q = p - DIRECT_DELAY;
      if (q >= 0 && q < case_slots) rx_power += real'(power_of(in_words[2 * q]));
      out_power += real'(power_of(seen_words[p]));
    end
    if (out_power <= 0.0) begin
      fail("no output power for the cancellation figure");
      return;
    end
    figure = 10.0 * $log10(rx_power / out_power);
    $display("FIGURE cancellation_db %0.2f", figure);
    if (figure - real'(case_figure) / 100.0 > 0.1 || real'(case_figure) / 100.0 - figure > 0.1)
      fail($sformatf("cancellation %0.2f dB, the model gives %0.2f dB", figure, real'(case_figure) / 100.0));
  endtask

  // RUNS
  task automatic run_case(input string name);
    bring_up(name);
    slips = (name == "slips");
    start_vectors(case_outputs);
    wait_output(case_outputs + 2);
    check_compared(case_outputs, name);
    if (slips) expect_counts(1, 1, 1, 1);
    else expect_counts(0, 0, 0, 0);
    expect_reg(STATUS, ENABLED | RUNNING);
    if (name == "impulse") report_latency();
    if (name == "converge") report_cancellation();
    report_interval();
  endtask

  task automatic run_workload();
    load_case("workload");
    power_on_reset();
    clk_wait(8);
    expect_reg(ID, ID_VALUE);
    stream = JUNK;
    program_settings();
    load_coefficients(0, COEF_WORDS - 9, 1'b1);

    // unmapped writes must not alias into the window
    write_reg(12'h800, 32'h1234_5678, SLVERR);
    write_reg(12'hC00, 32'h1234_5678, SLVERR);
    write_reg(12'h3FC, 32'h1234_5678, SLVERR);
    write_reg(12'h028, 32'h1234_5678, SLVERR);

    // coefficient writes are taken during a clearing pass
    begin
      longint offered;
      longint answered_at;
      offered = cycle;
      write_reg(CTRL, CLEAR);
      answered_at = cycle;
      load_coefficients(COEF_WORDS - 8, COEF_WORDS - 1);
      wait_clear_done(offered, answered_at, 1'b0);
    end

    stream = QUIET;
    enable_canceller();
    start_vectors(case_outputs);
    wait_output(100);
    expect_reg(STATUS, ENABLED | RUNNING);
    write_reg(CTRL, ENABLE);
    write_reg(MU, case_mu);
    expect_reg(STATUS, ENABLED | RUNNING);
    expect_reg(CTRL, ENABLE);
    wait_output(case_outputs + 2);
    check_compared(case_outputs, "workload");
    expect_counts(0, 0, 0, 0);
    report_interval();

    // latency from the impulse case, after a disable and a new enable
    disable_canceller();
    stream = QUIET;
    load_case("impulse");
    program_settings();
    enable_canceller();
    start_vectors(case_outputs);
    wait_output(case_outputs + 2);
    check_compared(case_outputs, "impulse after workload");
    report_latency();
  endtask

  logic [11:0] same_cycle_addresses [3] = '{SCRATCH, MU, DELTA};

  task automatic run_regs();
    logic [31:0] data;
    longint offered;
    longint answered_at;

    load_case("workload");
    power_on_reset();
    #0.5;
    axi_now = 1'b1;
    strict_ready = 1'b0;
    expect_reg(ID, ID_VALUE);
    check_held_off("the first read after reset");
    strict_ready = 1'b1;
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);

    // reset values
    expect_reset_values();
    expect_reg(STATUS, 0);
    expect_reg(ID, ID_VALUE);
    expect_reg(SCRATCH, 0);

    // byte strobes
    write_reg(SCRATCH, 32'h0123_4567);
    expect_reg(SCRATCH, 32'h0123_4567);
    write_reg(SCRATCH, 32'hFFFF_FFFF, OKAY, 4'b0100);
    expect_reg(SCRATCH, 32'h01FF_4567);
    write_reg(SCRATCH, 32'h0000_0000, OKAY, 4'b0001);
    expect_reg(SCRATCH, 32'h01FF_4500);
    write_reg(SCRATCH, 32'hAAAA_AAAA, OKAY, 4'b0000);
    expect_reg(SCRATCH, 32'h01FF_4500);
    write_reg(SCRATCH, 32'h89AB_CDEF, OKAY, 4'b1010);
    expect_reg(SCRATCH, 32'h89FF_CD00);
    write_reg(MU, 32'hFFFF_FFFF);
    expect_reg(MU, 32'h0000_FFFF);
    write_reg(MU, 32'h0000_1234, OKAY, 4'b0010);
    expect_reg(MU, 32'h0000_12FF);
    write_reg(MU, 32'h0000_5634, OKAY, 4'b0001);
    expect_reg(MU, 32'h0000_1234);
    write_reg(DELTA, 32'h1122_3344);
    expect_reg(DELTA, 32'h1122_3344);
    data = 32'h1122_3344;
    for (int b = 0; b < 4; b++) begin
      write_reg(DELTA, 32'hFFFF_FFFF, OKAY, 4'(1 << b));
      data |= 32'hFF << (8 * b);
      expect_reg(DELTA, data);
    end
    write_reg(CTRL, ENABLE, OKAY, 4'b0000);
    expect_reg(STATUS, 0);
    expect_reg(CTRL, 0);
    write_reg(CTRL, 32'hFFFF_FFFC);
    expect_reg(STATUS, 0);
    expect_reg(CTRL, 0);

    // address bits 1:0 are ignored
    write_reg(SCRATCH + 12'd3, 32'hCAFE_F00D);
    expect_reg(SCRATCH, 32'hCAFE_F00D);
    expect_reg(SCRATCH + 12'd1, 32'hCAFE_F00D);
    write_reg(MU + 12'd2, 32'h0000_0BEE);
    expect_reg(MU + 12'd3, 32'h0000_0BEE);

    // read-only registers
    write_reg(STATUS, 32'hFFFF_FFFF, SLVERR);
    write_reg(RX_MISSING, 32'hFFFF_FFFF, SLVERR);
    write_reg(RX_EXTRA, 32'hFFFF_FFFF, SLVERR);
    write_reg(REF_MISSING, 32'hFFFF_FFFF, SLVERR);
    write_reg(REF_EXTRA, 32'hFFFF_FFFF, SLVERR);
    write_reg(ID, 32'hFFFF_FFFF, SLVERR);
    expect_reg(STATUS, 0);
    expect_counts(0, 0, 0, 0);
    expect_reg(ID, ID_VALUE);

    // unmapped addresses
    write_reg(12'h028, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'h100, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'h3FC, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'h800, 32'hFFFF_FFFF, SLVERR);
    write_reg(12'hFFC, 32'hFFFF_FFFF, SLVERR);
    read_reg(12'h028, data, SLVERR);
    read_reg(12'h02C, data, SLVERR);
    read_reg(12'h100, data, SLVERR);
    read_reg(12'h3FC, data, SLVERR);
    read_reg(12'h800, data, SLVERR);
    read_reg(12'hBFC, data, SLVERR);
    read_reg(12'hFFC, data, SLVERR);
    expect_reg(SCRATCH, 32'hCAFE_F00D);
    expect_reg(MU, 32'h0000_0BEE);
    expect_reg(CTRL, 0);

    // coefficient window
    read_reg(COEF, data, SLVERR);
    read_reg(12'h7FC, data, SLVERR);
    write_reg(COEF, 32'h0000_0001);
    write_reg(12'h7FC, 32'h0000_0001, OKAY, 4'b0001);

    // a write and a read offered in the same cycle: the read sees the new value
    foreach (same_cycle_addresses[i]) begin
      logic [31:0] value;
      value = 32'h5A00_0000 | (i << 8) | 32'h3C;
      if (same_cycle_addresses[i] == MU) value &= HALF_MASK;
      fork
        write_reg(same_cycle_addresses[i], value);
        begin
          read_reg(same_cycle_addresses[i], data);
          if (data !== value)
            fail($sformatf("read beside a write of %03h returned %08h, expected the new %08h",
                           same_cycle_addresses[i], data, value));
        end
      join
    end

    // the data before the address, and the address before the data
    begin
      logic [1:0] response;
      bit answered;
      axi_write(SCRATCH, 32'h1357_9BDF, 4'hF, response, answered, 3, 0);
      if (!answered || response !== OKAY) fail("write with the data first not answered OKAY");
      expect_reg(SCRATCH, 32'h1357_9BDF);
      axi_write(MU, 32'h0000_2468, 4'hF, response, answered, 0, 4);
      if (!answered || response !== OKAY) fail("write with the address first not answered OKAY");
      expect_reg(MU, 32'h0000_2468);
      axi_write(DELTA, 32'h0000_9999, 4'hF, response, answered, 5, 2);
      if (!answered || response !== OKAY) fail("write with the data two cycles first not answered OKAY");
      expect_reg(DELTA, 32'h0000_9999);
    end

    // responses held while bready and rready stay low
    b_hold = 5;
    r_hold = 6;
    write_reg(SCRATCH, 32'h0F0F_0F0F);
    expect_reg(SCRATCH, 32'h0F0F_0F0F);
    write_reg(MU, 32'h0000_4321);
    expect_reg(MU, 32'h0000_4321);
    write_reg(12'h030, 0, SLVERR);
    read_reg(12'h030, data, SLVERR);
    b_hold = 0;
    r_hold = 0;

    // CLEAR together with ENABLE
    write_reg(CTRL, ENABLE | CLEAR, SLVERR);
    expect_reg(STATUS, 0);
    expect_reg(CTRL, 0);

    // a second clear restarts the pass
    offered = cycle;
    write_reg(CTRL, CLEAR);
    expect_reg(CTRL, 0);
    expect_reg(STATUS, CLEARING);
    clk_wait_until(offered + 250);
    offered = cycle;
    write_reg(CTRL, CLEAR);
    answered_at = cycle;
    wait_clear_done(offered, answered_at, 1'b0);

    // a disable during the enable's pass lets that pass run to its end
    offered = cycle;
    write_reg(CTRL, ENABLE);
    answered_at = cycle;
    clk_wait(200);
    write_reg(CTRL, 0);
    expect_reg(STATUS, CLEARING);
    wait_clear_done(offered, answered_at, 1'b0);

    // enable, and enable again
    enable_canceller();
    expect_reg(CTRL, ENABLE);
    expect_reg(STATUS, ENABLED);
    write_reg(CTRL, ENABLE);
    expect_reg(STATUS, ENABLED);

    // refused while enabled
    write_reg(CTRL, ENABLE | CLEAR, SLVERR);
    write_reg(CTRL, CLEAR, SLVERR);
    expect_reg(STATUS, ENABLED);
    expect_reg(CTRL, ENABLE);
    write_reg(COEF + 12'h010, 32'h7FFF_7FFF, SLVERR);
    write_reg(12'h7FC, 32'h7FFF_7FFF, SLVERR, 4'b0011);

    // disable
    write_reg(CTRL, 0);
    expect_reg(STATUS, 0);
    expect_reg(CTRL, 0);
    write_reg(COEF, 32'h0000_0001);

    // scan mode bypasses the rst_n synchronizer, so the clk domain follows the pin
    write_reg(MU, 32'h0000_1357);
    scan_mode = 1'b1;
    fork
      pulse_rst_n(8);
      begin
        clk_wait(2);
        read_reg(MU, data, SLVERR);
      end
    join
    clk_wait(4);
    expect_reg(MU, 0);
    expect_reg(DELTA, DELTA_RESET);
    scan_mode = 1'b0;
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
  endtask

  task automatic run_clear();
    bring_up("workload");
    missing_rx_slot = 200;
    start_vectors(150);
    clk_wait_until(grid_cycle + SLOT_CYCLES * 230);
    expect_counts(1, 0, 0, 0);
    wait_output(160);
    check_compared(150, "before the disable");

    // disable in mid-stream; the stream goes on and is ignored
    disable_canceller();
    clk_wait(300);
    expect_counts(1, 0, 0, 0);
    missing_rx_slot = -1;

    // clear, with junk valids during the pass
    begin
      longint offered;
      longint answered_at;
      offered = cycle;
      write_reg(CTRL, CLEAR);
      answered_at = cycle;
      stream = JUNK;
      fork
        begin
          clk_wait_until(offered + 300);
          stream = QUIET;
        end
        wait_clear_done(offered, answered_at, 1'b0);
      join
      expect_counts(0, 0, 0, 0);
      expect_reg(STATUS, 0);

      // enable, again with junk valids during the pass
      offered = cycle;
      write_reg(CTRL, ENABLE);
      answered_at = cycle;
      stream = JUNK;
      fork
        begin
          clk_wait_until(offered + 300);
          stream = QUIET;
        end
        wait_clear_done(offered, answered_at, 1'b1);
      join
      expect_counts(0, 0, 0, 0);
    end

    start_vectors(600);
    wait_output(602);
    check_compared(600, "after the clear");
    expect_counts(0, 0, 0, 0);

    // disable, reload the prototype and enable with no clear command: the
    // enable's own clearing pass must leave no partial sum or history behind
    disable_canceller();
    stream = QUIET;
    clk_wait(300);
    load_coefficients(0, COEF_WORDS - 1);
    begin
      longint offered;
      longint answered_at;
      offered = cycle;
      write_reg(CTRL, ENABLE);
      answered_at = cycle;
      wait_clear_done(offered, answered_at, 1'b1);
    end
    start_vectors(300);
    wait_output(302);
    check_compared(300, "after a restart without a clear command");
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    int refused;

    bring_up("workload");
    start_vectors(case_outputs);
    wait_output(150);

    // minimum rst_n in mid-traffic, right after an aclk edge
    while (phase != 4 || cycle % 2 != 0) clk_drive();
    fork
      pulse_rst_n(4);
      begin
        wait (rst_n === 1'b0);
        stream = JUNK;
      end
    join
    if (compared < 150) fail("fewer than 150 outputs before the reset");
    $display("before the first reset: %0d outputs bit-exact", compared);

    // an access in the first cycle after the release
    #0.5;
    axi_now = 1'b1;
    read_after_rst_n(STATUS, CLEARING);
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    expect_reset_values();
    expect_reg(STATUS, 0);

    // a long rst_n: clk registers refuse, aclk registers answer
    fork
      pulse_rst_n(160);
      begin
        clk_wait(8);
        read_reg(MU, data, SLVERR);
        write_reg(MU, 32'h0000_1111, SLVERR);
        read_reg(STATUS, data, SLVERR);
        write_reg(COEF, 32'h0000_0001, SLVERR);
        write_reg(CTRL, ENABLE, SLVERR);
        expect_reg(ID, ID_VALUE);
        write_reg(SCRATCH, 32'h600D_CAFE);
        expect_reg(SCRATCH, 32'h600D_CAFE);
        if (rst_n !== 1'b0) fail("the accesses outlasted the long rst_n");
      end
    join
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    expect_reset_values();

    // reads offered 0, 1 and 2 aclk cycles after rst_n ends, from both clk phases
    for (int k = 0; k < 6; k++) begin
      clk_wait(24);
      while (cycle % 2 != k % 2) clk_drive();
      pulse_rst_n(4);
      #0.5;
      repeat (k / 2) aclk_drive();
      axi_now = 1'b1;
      read_after_rst_n(STATUS, CLEARING);
    end
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    expect_reset_values();

    // rst_n in each clk cycle of a MU read: SLVERR with zero data, or OKAY with the value from before
    refused = 0;
    for (int k = 0; k < 12; k++) begin
      logic [1:0] response;
      bit answered;
      write_reg(MU, 32'h0000_0555);
      aclk_drive();
      axi_now = 1'b1;
      strict_ready = 1'b0;
      fork
        begin
          axi_read(MU, data, response, answered);
          if (!answered) fail($sformatf("MU read with rst_n %0d cycles in got no response", k));
          else if (response === SLVERR) begin
            refused++;
            if (data !== 32'd0)
              fail($sformatf("MU read with rst_n %0d cycles in answered SLVERR with data %08h", k, data));
          end else if (response !== OKAY)
            fail($sformatf("MU read with rst_n %0d cycles in answered %s", k, response_name(response)));
          else if (data !== 32'h0000_0555)
            fail($sformatf("MU read with rst_n %0d cycles in answered OKAY with %08h", k, data));
        end
        begin
          #(k * period_ns + 0.5);
          pulse_rst_n(4, 1'b1);
        end
      join
      strict_ready = 1'b1;
      clk_wait(12);
    end
    $display("rst_n during a MU read: %0d of 12 reads refused with SLVERR", refused);
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    expect_reset_values();

    // programme again and lock to a new grid
    stream = QUIET;
    program_settings();
    load_coefficients(0, COEF_WORDS - 1);
    enable_canceller();
    start_vectors(700);
    wait_output(702);
    check_compared(700, "after the first rst_n");

    // minimum rst_n again, after the other clk edge and at another slot phase
    while (phase != 10 || cycle % 2 != 1) clk_drive();
    fork
      pulse_rst_n(4);
      begin
        wait (rst_n === 1'b0);
        stream = JUNK;
      end
    join
    clk_wait(1);
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    expect_reset_values();
    stream = QUIET;
    program_settings();

    // no reload: the prototype must come through an rst_n that fell while
    // the analysis engine was reading it
    enable_canceller();
    start_vectors(300);
    wait_output(302);
    check_compared(300, "after the second rst_n");
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int kept_old;
    int took_new;

    bring_up("workload");
    write_reg(SCRATCH, 32'h5A5A_C3C3);
    start_vectors(case_outputs);
    wait_output(200);

    // minimum aresetn with a read in flight
    fork
      begin
        axi_read(STATUS, data, response, answered);
        if (answered) $display("STATUS read in flight at aresetn answered %s", response_name(response));
      end
      begin
        aclk_drive();
        pulse_aresetn(2, 1'b0);
      end
    join

    // an access in the first aclk cycle after the release
    #0.5;
    axi_now = 1'b1;
    strict_ready = 1'b0;
    expect_reg(MU, case_mu);
    check_held_off("the first read after aresetn");
    strict_ready = 1'b1;
    expect_reg(SCRATCH, 0);
    expect_reg(DELTA, case_delta);
    expect_reg(ID, ID_VALUE);
    expect_reg(STATUS, ENABLED | RUNNING);

    // the register port still sees the canceller enabled, so a coefficient
    // write is refused and the running filter bank keeps its prototype
    write_reg(COEF, 32'h1234_5678, SLVERR);
    wait_output(case_outputs + 2);
    check_compared(case_outputs, "through aresetn");
    expect_counts(0, 0, 0, 0);

    // aresetn in each aclk cycle of a write to MU
    kept_old = 0;
    took_new = 0;
    for (int k = 0; k < 12; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      read_reg(MU, old_value);
      new_value = 32'h0000_1000 + k;
      aclk_drive();
      axi_now = 1'b1;
      fork
        begin
          strict_ready = 1'b0;
          axi_write(MU, new_value, 4'hF, response, answered);
        end
        begin
          #(2.0 * k * period_ns + 0.5);
          pulse_aresetn(2, 1'b1);
        end
      join
      clk_wait(8);
      read_reg(MU, data);
      strict_ready = 1'b1;
      if (data === old_value) kept_old++;
      else if (data === new_value) took_new++;
      else fail($sformatf("aresetn %0d cycles into a MU write left %08h, neither %08h nor %08h",
                          k, data, old_value, new_value));
    end
    $display("aresetn during a MU write: %0d kept the old value, %0d took the new one", kept_old, took_new);
    expect_reg(SCRATCH, 0);
    expect_reg(STATUS, ENABLED | RUNNING);
  endtask

  task automatic run_reset_both();
    int seed;
    longint random_end;
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int refused;
    bit random_traffic;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_case("workload");

    // random traffic from the start state, with no reset yet
    rst_n = 1'b1;
    aresetn = 1'b1;
    axi_tolerant = 1'b1;
    random_traffic = 1'b1;
    stream = JUNK;
    random_end = cycle + $urandom_range(3000, 300);
    $display("random traffic for %0d cycles (seed %0d)", random_end - cycle, seed);
    fork
      begin
        while (random_traffic) begin
          logic [11:0] address;
          case ($urandom_range(7))
            0: address = CTRL;
            1: address = MU;
            2: address = DELTA;
            3: address = SCRATCH;
            4: address = STATUS;
            5: address = 12'(32'h400 + 4 * $urandom_range(255));
            default: address = 12'($urandom) & 12'hFFC;
          endcase
          if ($urandom_range(1)) axi_write(address, $urandom(), 4'($urandom()), response, answered);
          else axi_read(address, data, response, answered);
          repeat ($urandom_range(5)) if (random_traffic) aclk_drive();
        end
      end
      begin
        clk_wait_until(random_end);
        random_traffic = 1'b0;
        pulse_both();
      end
    join
    axi_tolerant = 1'b0;

    // an access in the first cycle after both resets
    #0.5;
    axi_now = 1'b1;
    strict_ready = 1'b0;
    expect_reg(SCRATCH, 0);
    check_held_off("the first read after both resets");
    strict_ready = 1'b1;
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);
    expect_reset_values();
    expect_reg(STATUS, 0);
    expect_reg(ID, ID_VALUE);

    // rst_n in each clk cycle of a write to MU: the write never lands after the reset
    refused = 0;
    for (int k = 0; k < 20; k++) begin
      write_reg(MU, 32'h0000_0777);
      aclk_drive();
      axi_now = 1'b1;
      strict_ready = 1'b0;
      fork
        begin
          axi_write(MU, 32'h0000_2000 + k, 4'hF, response, answered);
          if (!answered) fail($sformatf("MU write with rst_n %0d cycles in got no response", k));
          else if (response === SLVERR) refused++;
          else if (response !== OKAY) fail($sformatf("MU write with rst_n %0d cycles in answered %s", k, response_name(response)));
        end
        begin
          #(k * period_ns + 0.5);
          pulse_rst_n(4, 1'b1);
        end
      join
      clk_wait(12);
      read_reg(MU, data);
      strict_ready = 1'b1;
      if (data !== 32'd0)
        fail($sformatf("MU reads %08h after rst_n %0d cycles into its write, expected the reset value", data, k));
    end
    $display("rst_n during a MU write: %0d of 20 writes refused with SLVERR", refused);
    wait_clear_done(rst_rise_cycle, rst_rise_cycle + 4, 1'b0);

    // full programming and a short bit-exact check
    stream = QUIET;
    program_settings();
    load_coefficients(0, COEF_WORDS - 1);
    enable_canceller();
    start_vectors(300);
    wait_output(302);
    check_compared(300, "after both resets");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $readmemh("tests/cases/coef.hex", coef_words);
    @(posedge clk);
    case (test_name)
      "workload": begin
        watchdog_cycles = 80000;
        run_workload();
      end
      "converge", "impulse", "slips", "saturate": begin
        watchdog_cycles = 120000;
        run_case(test_name);
      end
      "reset_clk": begin
        watchdog_cycles = 80000;
        run_reset_clk();
      end
      "reset_axi": begin
        watchdog_cycles = 60000;
        run_reset_axi();
      end
      "reset_both": begin
        watchdog_cycles = 60000;
        run_reset_both();
      end
      "regs": begin
        watchdog_cycles = 30000;
        run_regs();
      end
      "clear": begin
        watchdog_cycles = 60000;
        run_clear();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
