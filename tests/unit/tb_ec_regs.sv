`timescale 1ns/1ps

module tb_ec_regs;

  localparam realtime Period = 9.389ns;
  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] Slverr = 2'b10;

  localparam logic [11:0] Ctrl       = 12'h000;
  localparam logic [11:0] Mu         = 12'h004;
  localparam logic [11:0] Delta      = 12'h008;
  localparam logic [11:0] Status     = 12'h00C;
  localparam logic [11:0] RxMissing  = 12'h010;
  localparam logic [11:0] RxExtra    = 12'h014;
  localparam logic [11:0] RefMissing = 12'h018;
  localparam logic [11:0] RefExtra   = 12'h01C;
  localparam logic [11:0] Id         = 12'h020;
  localparam logic [11:0] Scratch    = 12'h024;
  localparam logic [11:0] Coef       = 12'h400;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        arst_n = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        enable;
  logic        clear_cmd;
  logic [15:0] mu;
  logic [31:0] delta;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_wmask;

  logic        clearing = 1'b0;
  logic        run = 1'b0;
  logic [15:0] rx_missing = 16'h0101;
  logic [15:0] rx_extra = 16'h0202;
  logic [15:0] ref_missing = 16'h0303;
  logic [15:0] ref_extra = 16'h0404;

  ec_regs dut (.*);

  // CLOCKS
  // aclk rises 0.3 ns after every second clk edge.
  always #(Period / 2) clk = ~clk;

  always @(posedge clk)
    aclk <= #0.3ns ~aclk;

  longint aclk_edges = 0;
  int     errors = 0;

  always @(posedge aclk)
    aclk_edges++;

  task automatic fail(string what);
    errors++;
    if (errors < 30)
      $display("ERROR at %0t: %s", $time, what);
  endtask

  // CLK MONITOR
  int          coef_pulses = 0;
  int          clear_pulses = 0;
  logic [7:0]  last_coef_addr;
  logic [31:0] last_coef_data;
  logic [3:0]  last_coef_mask;
  logic        coef_we_prev = 1'b0;
  logic        clear_prev = 1'b0;

  always @(negedge clk) begin
    if (coef_we) begin
      coef_pulses++;
      last_coef_addr = coef_addr;
      last_coef_data = coef_wdata;
      last_coef_mask = coef_wmask;
    end
    if (clear_cmd)
      clear_pulses++;
    if (coef_we && coef_we_prev)
      fail("coef_we longer than one cycle");
    if (clear_cmd && clear_prev)
      fail("clear_cmd longer than one cycle");
    coef_we_prev = coef_we;
    clear_prev = clear_cmd;
  end

  // STALE REQUEST MONITOR
  // The clk side may take only a request raised after its last reset.
  realtime request_rise = 0;
  realtime clk_reset_seen = -1;
  logic    request_prev = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      clk_reset_seen = $realtime;
    if (dut.req && !request_prev)
      request_rise = $realtime;
    if (rst_n && dut.u_settings.take && request_rise <= clk_reset_seen)
      fail("clk side took a request raised before its reset");
    request_prev = dut.req;
  end

  // AXI MASTER
  // A handshake is judged in the low half of aclk, before the edge that
  // completes it, and inputs change 1 ns after that edge.
  task automatic low_half();
    if (aclk)
      @(negedge aclk);
  endtask

  task automatic aw_send(logic [11:0] address, output longint taken);
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    forever begin
      low_half();
      if (s_axi_awready)
        break;
      @(posedge aclk);
    end
    taken = aclk_edges + 1;
    @(posedge aclk);
    #1;
    s_axi_awvalid = 0;
    s_axi_awaddr = 'x;
  endtask

  task automatic w_send(logic [31:0] data, logic [3:0] strobes, output longint taken);
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1;
    forever begin
      low_half();
      if (s_axi_wready)
        break;
      @(posedge aclk);
    end
    taken = aclk_edges + 1;
    @(posedge aclk);
    #1;
    s_axi_wvalid = 0;
    s_axi_wdata = 'x;
  endtask

  task automatic ar_send(logic [11:0] address, output longint taken);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    forever begin
      low_half();
      if (s_axi_arready)
        break;
      @(posedge aclk);
    end
    taken = aclk_edges + 1;
    @(posedge aclk);
    #1;
    s_axi_arvalid = 0;
    s_axi_araddr = 'x;
  endtask

  // Returns the edge after which valid was first seen high.
  task automatic b_receive(int ready_delay, output logic [1:0] response, output longint raised);
    raised = -1;
    forever begin
      @(negedge aclk);
      if (s_axi_bvalid && raised < 0)
        raised = aclk_edges;
      if (s_axi_bvalid && aclk_edges >= raised + ready_delay)
        break;
    end
    s_axi_bready = 1;
    response = s_axi_bresp;
    @(posedge aclk);
    #1;
    s_axi_bready = 0;
    if (s_axi_bvalid)
      fail("bvalid stayed high after its handshake");
  endtask

  task automatic r_receive(int ready_delay, output logic [1:0] response,
                           output logic [31:0] data, output longint raised);
    raised = -1;
    forever begin
      @(negedge aclk);
      if (s_axi_rvalid && raised < 0) begin
        raised = aclk_edges;
        data = s_axi_rdata;
      end
      if (s_axi_rvalid && s_axi_rdata !== data)
        fail("rdata changed while rvalid was high");
      if (s_axi_rvalid && aclk_edges >= raised + ready_delay)
        break;
    end
    s_axi_rready = 1;
    response = s_axi_rresp;
    @(posedge aclk);
    #1;
    s_axi_rready = 0;
  endtask

  function automatic bit is_aclk_register(logic [11:0] address);
    return address[11:2] == Id[11:2] || address[11:2] == Scratch[11:2];
  endfunction

  task automatic check_latency(logic [11:0] address, longint taken, longint raised);
    longint cycles;
    cycles = raised + 1 - taken;                 // edge at which the response can complete
    if (is_aclk_register(address) && cycles > 2)
      fail($sformatf("access to %h answered after %0d aclk cycles", address, cycles));
    if (cycles > 8)
      fail($sformatf("access to %h answered after %0d aclk cycles", address, cycles));
  endtask

  // data_lead > 0 sends W that many cycles ahead of AW, < 0 behind it.
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                       output logic [1:0] response, input int data_lead = 0, input int ready_delay = 0);
    longint aw_taken;
    longint w_taken;
    longint raised;
    fork
      begin
        if (data_lead > 0)
          repeat (data_lead) @(posedge aclk);
        #1;
        aw_send(address, aw_taken);
      end
      begin
        if (data_lead < 0)
          repeat (-data_lead) @(posedge aclk);
        #1;
        w_send(data, strobes, w_taken);
      end
      b_receive(ready_delay, response, raised);
    join
    check_latency(address, aw_taken > w_taken ? aw_taken : w_taken, raised);
  endtask

  task automatic read(logic [11:0] address, output logic [1:0] response, output logic [31:0] data,
                      input int ready_delay = 0);
    longint taken;
    longint raised;
    fork
      begin
        #1;
        ar_send(address, taken);
      end
      r_receive(ready_delay, response, data, raised);
    join
    check_latency(address, taken, raised);
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                              logic [1:0] want, input int data_lead = 0);
    logic [1:0] response;
    write(address, data, strobes, response, data_lead);
    if (response !== want)
      fail($sformatf("write %h: response %b, expected %b", address, response, want));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] want_data, logic [1:0] want);
    logic [1:0]  response;
    logic [31:0] data;
    read(address, response, data);
    if (response !== want)
      fail($sformatf("read %h: response %b, expected %b", address, response, want));
    if (data !== want_data)
      fail($sformatf("read %h: data %h, expected %h", address, data, want_data));
  endtask

  // Write and read offered in the same cycle; the read must see the write.
  task automatic write_and_read(logic [11:0] address, logic [31:0] data, logic [3:0] strobes,
                                logic [31:0] want_data);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    fork
      write(address, data, strobes, write_response);
      read(address, read_response, read_data);
    join
    if (write_response !== Okay || read_response !== Okay)
      fail($sformatf("write and read of %h: responses %b %b", address, write_response, read_response));
    if (read_data !== want_data)
      fail($sformatf("write and read of %h: read %h, expected %h", address, read_data, want_data));
  endtask

  task automatic aclk_cycles(int count);
    repeat (count) @(posedge aclk);
    #1;
  endtask

  // Resets are asserted and released 0.5 ns after an edge of their own
  // clock, as the synchronizers drive them.
  task automatic clk_reset(int cycles);
    @(posedge clk);
    #0.5ns;
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #0.5ns;
    rst_n = 1;
  endtask

  // RESET OF THE CLK DOMAIN ACROSS A WRITE
  // A write answered with SLVERR must leave no trace, so MU keeps its reset
  // value. A request taken after the reset would break that. A write
  // answered OKAY was taken either before the reset or after it.
  task automatic clk_reset_during_write(int offset, int length);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    fork
      write(Mu, 32'h0000_1357, 4'hF, write_response);
      begin
        repeat (offset) @(posedge clk);
        clk_reset(length);
      end
    join
    aclk_cycles(3);
    read(Mu, read_response, data);
    if (write_response === Slverr && data !== 32'h0)
      fail($sformatf("write answered SLVERR across a clk reset took effect (offset %0d)", offset));
    if (write_response === Okay && data !== 32'h0 && data !== 32'h1357)
      fail($sformatf("MU after a clk reset: %h", data));
    if (write_response !== Okay && write_response !== Slverr)
      fail("no valid response across a clk reset");
    if (read_response !== Okay)
      fail("read after a clk reset refused");
    expect_write(Mu, 32'h0, 4'hF, Okay);
  endtask

  task automatic clk_reset_during_read(int offset, int length);
    logic [1:0]  response;
    logic [31:0] data;
    fork
      read(Delta, response, data);
      begin
        repeat (offset) @(posedge clk);
        clk_reset(length);
      end
    join
    if (!((response === Okay && data === 32'h0000_8000) || (response === Slverr && data === 32'h0)))
      fail($sformatf("read across a clk reset: %b %h", response, data));
    aclk_cycles(3);
  endtask

  // RESET OF THE ACLK DOMAIN ACROSS A WRITE
  // The transfer is dropped without a response. The clk side finishes a
  // request that it took, so MU holds either value, and SCRATCH clears.
  task automatic aclk_reset_during_write(int offset, logic [15:0] old_value, logic [15:0] new_value);
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken;
    longint      raised;
    bit          responded;
    bit          stop;
    bit          aw_done;
    bit          w_done;
    responded = 0;
    stop = 0;
    fork
      begin
        #1;
        s_axi_awaddr = Mu;
        s_axi_awvalid = 1;
        s_axi_wdata = {16'h0, new_value};
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1;
        s_axi_bready = 1;
        while (!stop) begin
          @(negedge aclk);
          aw_done = s_axi_awvalid & s_axi_awready;
          w_done = s_axi_wvalid & s_axi_wready;
          if (s_axi_bvalid)
            responded = 1;
          @(posedge aclk);
          #1;
          if (aw_done)
            s_axi_awvalid = 0;
          if (w_done)
            s_axi_wvalid = 0;
        end
      end
      begin
        repeat (offset) @(posedge clk);
        @(posedge aclk);
        #0.5ns;
        arst_n = 0;
        stop = 1;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
      end
    join
    repeat (2) begin
      @(negedge aclk);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("ready or valid high during aclk reset");
    end
    @(posedge aclk);
    #0.5ns;
    arst_n = 1;

    // an access offered in the first cycle is held off, then taken
    fork
      ar_send(Mu, taken);
      r_receive(0, response, data, raised);
      begin
        @(negedge aclk);
        if (s_axi_arready)
          fail("arready high in the first cycle after aclk reset");
      end
    join
    if (!(response === Okay && (data === {16'h0, old_value} || data === {16'h0, new_value})))
      fail($sformatf("MU after aclk reset: %b %h", response, data));
    if (responded && data !== {16'h0, new_value})
      fail("answered write lost across aclk reset");
    if (mu !== data[15:0])
      fail("MU register and read data disagree");
    if (s_axi_bvalid)
      fail("dropped write answered after aclk reset");
    expect_read(Scratch, 32'h0, Okay);
  endtask

  // TEST SEQUENCE
  logic [1:0]  response;
  logic [31:0] data;
  logic [11:0] unmapped [5] = '{12'h028, 12'h100, 12'h3FC, 12'h800, 12'hFFC};

  initial begin
    $display("register port unit test");
    repeat (4) @(posedge clk);
    #0.5ns;
    rst_n = 1;
    @(posedge aclk);
    #0.5ns;
    arst_n = 1;
    aclk_cycles(4);

    // RESET VALUES AND MAP
    expect_read(Ctrl, 32'h0, Okay);
    expect_read(Mu, 32'h0, Okay);
    expect_read(Delta, 32'h0000_8000, Okay);
    expect_read(Status, 32'h0, Okay);
    expect_read(RxMissing, 32'h0101, Okay);
    expect_read(RxExtra, 32'h0202, Okay);
    expect_read(RefMissing, 32'h0303, Okay);
    expect_read(RefExtra, 32'h0404, Okay);
    expect_read(Id, 32'h4C59_0100, Okay);
    expect_read(Scratch, 32'h0, Okay);
    expect_read(Id | 12'h003, 32'h4C59_0100, Okay);         // bits 1:0 ignored
    if (enable !== 0 || mu !== 0 || delta !== 32'h8000)
      fail("settings not at reset values");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, Slverr);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, Slverr);
    end

    // READ-ONLY REGISTERS AND THE COEFFICIENT WINDOW
    expect_write(Status, 32'h7, 4'hF, Slverr);
    expect_write(RxMissing, 32'h0, 4'hF, Slverr);
    expect_write(RefExtra, 32'h0, 4'hF, Slverr);
    expect_write(Id, 32'h0, 4'hF, Slverr);
    expect_read(Id, 32'h4C59_0100, Okay);
    expect_read(Coef, 32'h0, Slverr);
    expect_read(12'h7FC, 32'h0, Slverr);

    // BYTE STROBES
    expect_write(Scratch, 32'h1122_3344, 4'hF, Okay);
    expect_write(Scratch, 32'hAABB_CCDD, 4'b1010, Okay);
    expect_read(Scratch, 32'hAA22_CC44, Okay);
    expect_write(Mu, 32'hFFFF_1234, 4'hF, Okay);
    expect_read(Mu, 32'h0000_1234, Okay);
    expect_write(Mu, 32'h0000_56FF, 4'b0010, Okay);
    expect_read(Mu, 32'h0000_5634, Okay);
    expect_write(Delta, 32'h0102_0304, 4'b0101, Okay);
    expect_read(Delta, 32'h0002_8004, Okay);
    expect_write(Delta, 32'hA0B0_C0D0, 4'b1000, Okay, 2);
    expect_write(Delta, 32'h0000_8000, 4'b0011, Okay, -3);
    expect_read(Delta, 32'hA002_8000, Okay);
    if (mu !== 16'h5634 || delta !== 32'hA002_8000)
      fail("settings outputs differ from the registers");
    expect_write(Ctrl, 32'h0000_0001, 4'b1110, Okay);         // ENABLE not in the strobes
    expect_read(Ctrl, 32'h0, Okay);

    // COEFFICIENTS WHILE DISABLED, WITH A CLEARING PASS RUNNING
    clearing = 1;
    expect_write(Coef, 32'hCAFE_F00D, 4'hF, Okay);
    expect_write(12'h7FC, 32'h1234_5678, 4'b0110, Okay);
    clearing = 0;
    if (coef_pulses != 2 || last_coef_addr !== 8'hFF || last_coef_data !== 32'h1234_5678 ||
        last_coef_mask !== 4'b0110)
      fail("coefficient write not passed on");

    // CLEAR
    expect_write(Ctrl, 32'h0000_0002, 4'h1, Okay);
    if (clear_pulses != 1)
      fail("clear_cmd not pulsed");
    expect_write(Ctrl, 32'h0000_0003, 4'h1, Slverr);          // clear with enable
    expect_read(Ctrl, 32'h0, Okay);
    if (clear_pulses != 1 || enable !== 0)
      fail("rejected clear had an effect");

    // ENABLED
    expect_write(Ctrl, 32'h0000_0001, 4'h1, Okay);
    if (enable !== 1)
      fail("enable not set");
    run = 1;
    clearing = 1;
    expect_read(Status, 32'h7, Okay);
    clearing = 0;
    expect_read(Status, 32'h5, Okay);
    expect_read(Ctrl, 32'h1, Okay);
    expect_write(Ctrl, 32'h0000_0002, 4'h1, Slverr);          // clear while enabled
    expect_write(Ctrl, 32'h0000_0003, 4'h1, Slverr);
    expect_write(Coef | 12'h010, 32'h0, 4'hF, Slverr);
    if (clear_pulses != 1 || coef_pulses != 2 || enable !== 1)
      fail("rejected write had an effect");
    expect_write(Ctrl, 32'h0000_0001, 4'h1, Okay);            // enable again changes nothing
    expect_write(Ctrl, 32'h0000_0000, 4'h1, Okay);
    run = 0;
    expect_read(Status, 32'h0, Okay);
    expect_write(Coef | 12'h010, 32'h0, 4'hF, Okay);
    if (coef_pulses != 3)
      fail("coefficient write after disable lost");

    // WRITE BEFORE READ
    write_and_read(Scratch, 32'h5555_AAAA, 4'hF, 32'h5555_AAAA);
    write_and_read(Mu, 32'h0000_0F0F, 4'hF, 32'h0000_0F0F);
    write_and_read(Ctrl, 32'h0000_0001, 4'h1, 32'h1);
    write_and_read(Ctrl, 32'h0000_0000, 4'h1, 32'h0);
    fork
      expect_write(Delta, 32'h0000_4000, 4'hF, Okay);
      expect_read(Id, 32'h4C59_0100, Okay);
    join
    fork
      expect_write(Scratch, 32'h0, 4'hF, Okay);
      expect_read(Delta, 32'h0000_4000, Okay);
    join

    // BACK-PRESSURE
    write(Mu, 32'h0000_0042, 4'hF, response, 0, 5);
    read(Mu, response, data, 6);
    if (data !== 32'h42)
      fail("read under back-pressure");

    // CLK DOMAIN IN RESET
    fork
      clk_reset(120);
      begin
        aclk_cycles(2);
        expect_read(Ctrl, 32'h0, Slverr);
        expect_read(Status, 32'h0, Slverr);
        expect_read(RxMissing, 32'h0, Slverr);
        expect_write(Mu, 32'h1, 4'hF, Slverr);
        expect_write(Coef, 32'h1, 4'hF, Slverr);
        expect_write(Ctrl, 32'h2, 4'h1, Slverr);
        expect_read(Id, 32'h4C59_0100, Okay);
        expect_write(Scratch, 32'h0000_0077, 4'hF, Okay);
        expect_read(Scratch, 32'h0000_0077, Okay);
      end
    join
    // an access in the first cycle after release is answered, then all is normal
    read(Mu, response, data);
    if (!((response === Slverr && data === 0) || (response === Okay && data === 0)))
      fail("first access after clk reset");
    expect_read(Mu, 32'h0, Okay);
    expect_read(Delta, 32'h0000_8000, Okay);
    if (coef_pulses != 3 || clear_pulses != 1)
      fail("action during clk reset");

    // CLK RESET IN EVERY CYCLE OF A TRANSFER
    for (int offset = 0; offset < 16; offset++)
      clk_reset_during_write(offset, 4);
    for (int offset = 0; offset < 16; offset++)
      clk_reset_during_read(offset, 4);
    for (int offset = 0; offset < 8; offset++)
      clk_reset_during_write(offset, 1);

    // ACLK RESET IN EVERY CYCLE OF A TRANSFER
    expect_write(Mu, 32'h0000_0100, 4'hF, Okay);
    for (int offset = 0; offset < 12; offset++) begin
      expect_write(Scratch, 32'hFFFF_FFFF, 4'hF, Okay);
      aclk_reset_during_write(offset, mu, 16'h0200 + 16'(offset));
    end

    // BOTH RESETS TOGETHER
    expect_write(Mu, 32'h0000_0033, 4'hF, Okay);
    fork
      clk_reset(4);
      begin
        @(posedge aclk);
        #0.5ns;
        arst_n = 0;
        aclk_cycles(2);
        #0.5ns;
        arst_n = 1;
      end
    join
    aclk_cycles(4);
    expect_read(Mu, 32'h0, Okay);
    expect_read(Scratch, 32'h0, Okay);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
