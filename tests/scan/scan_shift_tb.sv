// Shift test of every scan chain of the routed longyan_ec netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam real PERIOD_NS = 40.0;
  localparam int MIN_LENGTH = 1300;                      // four lanes; +min_length and +max_length for others
  localparam int MAX_LENGTH = 1320;
  localparam int MARGIN = 80;
  localparam int FLUSH_CYCLES = MAX_LENGTH + MARGIN;   // also the marker search window
  localparam int MAX_CYCLES = 4 * FLUSH_CYCLES + MARGIN + 2;

  // PORTS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic ref_valid = 1'b0;
  wire [31:0] tx_data;
  wire tx_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  longyan_ec dut (.*);

  // CLOCKS
  // Shift mode runs both clocks at 40 ns with coincident rising edges.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) aclk = ~aclk;

  // SHIFT
  // Each cycle samples scan_out and then drives scan_in on the falling edge,
  // so a chain of L flops returns at cycle k + L what went in at cycle k.
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycle = 0;

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    seen[cycle] = scan_out;
    driven[cycle] = bits;
    scan_in = bits;
    cycle++;
  endtask

  // CHECK
  int length [CHAINS];
  int layout_length [CHAINS];
  int failures = 0;

  function automatic void fail(input string message);
    $display("SCAN FAIL: %s", message);
    failures++;
  endfunction

  initial begin
    int seed;
    int min_length;
    int max_length;
    int marker;
    int pattern_length;
    int longest;
    bit found;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    min_length = MIN_LENGTH;
    max_length = MAX_LENGTH;
    void'($value$plusargs("min_length=%d", min_length));
    void'($value$plusargs("max_length=%d", max_length));
    if (max_length > MAX_LENGTH) $fatal(1, "SCAN FAIL: chains of up to %0d flops need a longer flush", max_length);
    process::self().srandom(seed);
    foreach (layout_length[chain]) begin
      layout_length[chain] = 0;
      void'($value$plusargs($sformatf("layout_length%0d=%%d", chain), layout_length[chain]));
    end

    // Flush the unknown start state out with zeros
    repeat (FLUSH_CYCLES) shift('0);

    // Marker through every chain
    marker = cycle;
    shift('1);
    foreach (length[chain]) length[chain] = -1;
    for (int step = 1; step <= FLUSH_CYCLES; step++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[cycle - 1][chain] === 1'b1) length[chain] = cycle - 1 - marker;
      end
      found = 1;
      foreach (length[chain]) if (length[chain] < 0) found = 0;
      if (found) break;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        int unknown = 0;
        for (int k = FLUSH_CYCLES; k < cycle; k++) if ($isunknown(seen[k][chain])) unknown++;
        fail($sformatf("chain %0d: no marker at scan_out within %0d cycles, unknown in %0d of %0d samples",
                       chain, FLUSH_CYCLES, unknown, cycle - FLUSH_CYCLES));
        continue;
      end
      if (length[chain] < min_length || length[chain] > max_length) begin
        fail($sformatf("chain %0d: %0d flops, outside %0d to %0d", chain, length[chain], min_length, max_length));
      end
      if (layout_length[chain] > 0 && layout_length[chain] != length[chain]) begin
        fail($sformatf("chain %0d: %0d flops, layout stitched %0d", chain, length[chain], layout_length[chain]));
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (longest == 0) longest = FLUSH_CYCLES;

    // Random pattern, then zeros until it has left the longest chain
    pattern_length = longest + MARGIN;
    repeat (pattern_length) shift(CHAINS'($urandom));
    repeat (longest + 1) shift('0);

    // Every output bit from the end of the flush on
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      if (length[chain] < 0) continue;
      mismatches = 0;
      first = -1;
      for (int k = FLUSH_CYCLES; k < cycle; k++) begin
        if (seen[k][chain] !== driven[k - length[chain]][chain]) begin
          if (first < 0) first = k;
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("chain %0d: %0d of %0d bits differ, the first at cycle %0d (scan_out %b, expected %b)",
                       chain, mismatches, cycle - FLUSH_CYCLES, first, seen[first][chain],
                       driven[first - length[chain]][chain]));
      end
      $display("SCAN chain %0d: %0d flops (layout %0d), %0d bits compared, %0d differ",
               chain, length[chain], layout_length[chain], cycle - FLUSH_CYCLES, mismatches);
    end

    if (layout_length[0] == 0) $display("SCAN note: no layout chain lengths given, range check only");
    if (failures > 0) $fatal(1, "SCAN FAIL: %0d faults in %0d chains", failures, CHAINS);
    $display("SCAN PASS: %0d chains, random pattern of %0d bits, seed %0d", CHAINS, pattern_length, seed);
    $finish;
  end

endmodule
