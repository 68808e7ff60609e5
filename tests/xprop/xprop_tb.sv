// Four-state check that no control output of longyan_ec is unknown after reset.
`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD_NS = 9.389;
  localparam int SLOT_CYCLES = 13;
  localparam int COEF_WORDS = 256;
  localparam int OUTPUTS = 40;            // outputs to see before the end
  localparam int FIRST_OUTPUT = 2080;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] MU = 12'h004;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] ID = 12'h020;
  localparam logic [11:0] SCRATCH = 12'h024;
  localparam logic [11:0] COEF = 12'h400;

  // PORTS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic [31:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic [31:0] ref_data = '0;
  logic ref_valid = 1'b0;
  logic [31:0] tx_data;
  logic tx_valid;
  logic [11:0] s_axi_awaddr = '0;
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
  // aclk rises with every second clk edge, as in the main testbench.
  longint cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // CHECKS
  // Outputs are judged 1 ns before each clk edge, from the third aclk edge
  // after both pins have fallen, when both synchronized resets are asserted.
  bit checks_on = 1'b0;
  int unknowns = 0;
  int outputs_seen = 0;

  task automatic report(input string name, input logic [31:0] value);
    unknowns++;
    if (unknowns <= 20) $error("cycle %0d: %s is %h", cycle, name, value);
  endtask

  always @(posedge clk) begin
    #(PERIOD_NS - 1.0);
    if (checks_on) begin
      if ($isunknown(tx_valid)) report("tx_valid", 32'(tx_valid));
      if ($isunknown(tx_data)) report("tx_data", tx_data);
      if ($isunknown(s_axi_awready)) report("s_axi_awready", 32'(s_axi_awready));
      if ($isunknown(s_axi_wready)) report("s_axi_wready", 32'(s_axi_wready));
      if ($isunknown(s_axi_bvalid)) report("s_axi_bvalid", 32'(s_axi_bvalid));
      if ($isunknown(s_axi_arready)) report("s_axi_arready", 32'(s_axi_arready));
      if ($isunknown(s_axi_rvalid)) report("s_axi_rvalid", 32'(s_axi_rvalid));
      if ($isunknown(scan_out)) report("scan_out", 32'(scan_out));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report("s_axi_bresp", 32'(s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) report("s_axi_rdata", s_axi_rdata);
      if (tx_valid === 1'b1) outputs_seen++;
    end
  end

  // A hung handshake ends the run.
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $error("still running after %0d cycles", WATCHDOG_CYCLES);
      $display("XPROP FAIL: %0d unknown values, stopped by the watchdog", unknowns);
      $finish;
    end
  end

  // AXI MASTER
  task automatic aclk_drive();
    @(posedge aclk);
    #1;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      aclk_drive();
      if (s_axi_awready === 1'b1) s_axi_awvalid = 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid = 1'b0;
    end while (s_axi_bvalid !== 1'b1);
    aclk_drive();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      aclk_drive();
      if (s_axi_arready === 1'b1) s_axi_arvalid = 1'b0;
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    aclk_drive();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // STREAMS
  // One random sample of each stream per slot once streaming starts.
  bit streaming = 1'b0;
  int phase = 0;

  always @(posedge clk) begin
    #1;
    rx_valid = 1'b0;
    ref_valid = 1'b0;
    if (streaming) begin
      if (phase == 0) begin
        rx_valid = 1'b1;
        ref_valid = 1'b1;
        rx_data = $urandom() & 32'h3FFF_3FFF;
        ref_data = $urandom() & 32'h3FFF_3FFF;
      end
      phase = (phase + 1) % SLOT_CYCLES;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;

    // both pins at their minimum length, right after an aclk edge
    repeat (3) @(posedge aclk);
    #0.5;
    rst_n = 1'b0;
    aresetn = 1'b0;
    fork
      begin
        repeat (3) @(posedge aclk);
        checks_on = 1'b1;
      end
    join_none
    #(4.0 * PERIOD_NS);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // register accesses, then the coefficients
    repeat (4) aclk_drive();
    read_reg(ID, data);
    write_reg(SCRATCH, 32'h1234_5678);
    read_reg(SCRATCH, data);
    write_reg(MU, 32'h0000_4000);
    read_reg(STATUS, data);
    for (int a = 0; a < COEF_WORDS; a++)
      write_reg(COEF + 12'(4 * a), 32'h0400_0400);

    // a short enable
    write_reg(CTRL, 32'h1);
    do read_reg(STATUS, data); while (data[1] !== 1'b0);
    streaming = 1'b1;
    repeat (FIRST_OUTPUT + SLOT_CYCLES * OUTPUTS) @(posedge clk);
    read_reg(STATUS, data);
    write_reg(CTRL, 32'h0);
    repeat (20) @(posedge clk);

    if (outputs_seen < OUTPUTS) $error("only %0d outputs seen", outputs_seen);
    if (unknowns == 0 && outputs_seen >= OUTPUTS)
      $display("XPROP PASS: no unknown output in %0d cycles, %0d outputs", cycle, outputs_seen);
    else
      $display("XPROP FAIL: %0d unknown values", unknowns);
    $finish;
  end

endmodule
