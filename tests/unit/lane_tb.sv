// Unit testbench of the lane chain and the normalization over frames of random data.
module lane_tb;

  parameter int LANES = 4;
  parameter int FRAMES = 6;      // checked frames per segment
  parameter int SEGMENTS = 2;    // runs, each after its own clearing pass

  localparam int Positions = 64;
  localparam int FrameCycles = 624;
  localparam int FirstPass = 1184;             // LS of frame 0
  localparam int StopCycle = FirstPass + FRAMES * FrameCycles + 300;
  localparam int StimulusWords = SEGMENTS * (FRAMES + 1) * Positions;
  localparam int CheckWords = SEGMENTS * FRAMES * Positions;
  localparam int TapWords = CheckWords * LANES * 8;

  // CLOCK AND STIMULUS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        clearing = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic        run = 1'b0;
  logic        lane_pre = 1'b0;
  logic        lane_start = 1'b0;
  logic [2:0]  frame_cnt = '0;
  logic [15:0] mu = 16'hc000;
  logic [31:0] delta = 32'h10000;
  logic [31:0] xref = '0;
  logic        xref_valid = 1'b0;
  logic [31:0] dsub = '0;
  logic        dsub_valid = 1'b0;

  always #5 clk = !clk;

  // LANES AND NORMALIZATION
  logic [LANES:0][31:0] hand;
  logic [LANES:0]       hand_valid;
  logic [LANES:0][31:0] g;
  logic [LANES:0][4:0]  g_sh;
  logic [LANES:0]       g_valid;
  logic [LANES:0][79:0] acc_y;
  logic [LANES:0][36:0] acc_p;
  logic [LANES:0]       acc_valid;
  logic [31:0]          e;
  logic [5:0]           e_pos;
  logic                 e_valid;

  assign hand[0] = xref;
  assign hand_valid[0] = xref_valid;
  assign acc_y[0] = '0;
  assign acc_p[0] = '0;
  assign acc_valid[0] = 1'b0;

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    ec_lane #(.INDEX(j)) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clearing       (clearing),
      .clear_addr     (clear_addr),
      .run            (run),
      .lane_start     (lane_start),
      .frame_cnt      (frame_cnt),
      .hand_in        (hand[j]),
      .hand_in_valid  (hand_valid[j]),
      .hand_out       (hand[j+1]),
      .hand_out_valid (hand_valid[j+1]),
      .g_in           (g[j+1]),
      .g_sh_in        (g_sh[j+1]),
      .g_in_valid     (g_valid[j+1]),
      .g_out          (g[j]),
      .g_sh_out       (g_sh[j]),
      .g_out_valid    (g_valid[j]),
      .acc_y_in       (acc_y[j]),
      .acc_p_in       (acc_p[j]),
      .acc_y_out      (acc_y[j+1]),
      .acc_p_out      (acc_p[j+1]),
      .acc_out_valid  (acc_valid[j+1])
    );
  end

  ec_norm u_norm (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clearing    (clearing),
    .run         (run),
    .lane_pre    (lane_pre),
    .mu          (mu),
    .delta       (delta),
    .dsub        (dsub),
    .dsub_valid  (dsub_valid),
    .acc_y       (acc_y[LANES]),
    .acc_p       (acc_p[LANES]),
    .acc_valid   (acc_valid[LANES]),
    .g_out       (g[LANES]),
    .g_sh_out    (g_sh[LANES]),
    .g_out_valid (g_valid[LANES]),
    .e           (e),
    .e_pos       (e_pos),
    .e_valid     (e_valid)
  );

  // VECTORS
  logic [31:0] x_words [StimulusWords];
  logic [31:0] d_words [StimulusWords];
  logic [31:0] e_words [CheckWords];
  logic [36:0] g_words [CheckWords];
  logic [31:0] tap_words [TapWords];
  string       data_dir;

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = ".";
    end
    void'($value$plusargs("mu=%h", mu));
    void'($value$plusargs("delta=%h", delta));
    $readmemh({data_dir, "/x.hex"}, x_words);
    $readmemh({data_dir, "/d.hex"}, d_words);
    $readmemh({data_dir, "/e.hex"}, e_words);
    $readmemh({data_dir, "/g.hex"}, g_words);
    $readmemh({data_dir, "/taps.hex"}, tap_words);
  end

  // SCHEDULE
  // A word of position k leaves the frame schedule at LS + 9k + offset.
  // Returns the frame, or -1 where no word of that offset is due.
  function automatic int due(input int cycle, input int offset, output int position);
    int start;
    start = cycle - FirstPass - offset;
    position = 0;
    if (start < 0 || start % FrameCycles % 9 != 0 || start % FrameCycles / 9 >= Positions) begin
      return -1;
    end
    position = start % FrameCycles / 9;
    return start / FrameCycles;
  endfunction

  int segment = 0;
  int grid_cycle = 0;
  logic in_grid = 1'b0;

  // Inputs change one time unit after the clock edge, so that no flop of
  // the clock or of a gated clock can see them at that edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic drive(input int cycle);
    int position;
    int frame;
    grid_cycle = cycle;
    in_grid = 1'b1;
    run = 1'b1;
    frame_cnt = 3'(cycle / FrameCycles);
    lane_pre = cycle >= FirstPass - 8 && (cycle - FirstPass + 8) % FrameCycles == 0;
    lane_start = cycle >= FirstPass && (cycle - FirstPass) % FrameCycles == 0;
    frame = due(cycle, 10, position);
    xref_valid = frame >= 0;
    if (frame >= 0) begin
      xref = x_words[(segment * (FRAMES + 1) + frame) * Positions + position];
    end
    frame = due(cycle, 12, position);
    dsub_valid = frame >= 0;
    if (frame >= 0) begin
      dsub = d_words[(segment * (FRAMES + 1) + frame) * Positions + position];
    end
  endtask

  initial begin
    repeat (4) next_cycle();
    rst_n = 1'b1;
    for (int s = 0; s < SEGMENTS; s++) begin
      repeat (5) next_cycle();
      segment = s;
      for (int a = 0; a < 512; a++) begin
        clearing = 1'b1;
        clear_addr = 9'(a);
        next_cycle();
      end
      clearing = 1'b0;
      repeat (20) next_cycle();
      for (int c = 0; c < StopCycle; c++) begin
        drive(c);
        next_cycle();
      end
      // The last pass is cut off by the disable.
      run = 1'b0;
      in_grid = 1'b0;
      lane_pre = 1'b0;
      lane_start = 1'b0;
      xref_valid = 1'b0;
      dsub_valid = 1'b0;
    end
    repeat (20) next_cycle();
    finish_test();
  end

  // CHECKS
  int checks = 0;
  int errors = 0;
  int e_count = 0;
  int g_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR segment %0d cycle %0d: %s", segment, grid_cycle, message);
    end
  endtask

  task automatic finish_test();
    if (e_count != CheckWords) begin
      fail($sformatf("%0d of %0d errors were checked", e_count, CheckWords));
    end
    if (g_count != SEGMENTS * (FRAMES - 1) * Positions) begin
      fail($sformatf("%0d of %0d steps were checked", g_count, SEGMENTS * (FRAMES - 1) * Positions));
    end
    $display("lane_tb: %0d lanes, %0d checks, %0d errors", LANES, checks, errors);
    if (errors != 0) begin
      $fatal(1, "lane_tb failed");
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  endtask

  // Valid pulses come exactly on the schedule.
  task automatic check_cycle(input string name, input int offset, output int frame, output int position);
    frame = due(grid_cycle, offset, position);
    checks++;
    if (frame < 0) begin
      fail($sformatf("%s outside its cycles", name));
    end
  endtask

  always @(posedge clk) begin
    int frame;
    int position;
    int index;
    if (in_grid) begin
      for (int j = 0; j < LANES; j++) begin
        if (hand_valid[j+1]) begin
          check_cycle($sformatf("hand_out_valid of lane %0d", j), 10, frame, position);
        end
        if (acc_valid[j+1]) begin
          check_cycle($sformatf("acc_out_valid of lane %0d", j), 14 + j, frame, position);
        end
        if (g_valid[j]) begin
          check_cycle($sformatf("g_out_valid of lane %0d", j), LANES - j - 5, frame, position);
        end
      end

      if (e_valid) begin
        check_cycle("e_valid", 14 + LANES + 4, frame, position);
        if (frame >= 0 && frame < FRAMES) begin
          index = (segment * FRAMES + frame) * Positions + position;
          checks += 2;
          e_count++;
          if (e_pos != 6'(position)) begin
            fail($sformatf("e_pos %0d, expected %0d", e_pos, position));
          end
          if (e != e_words[index]) begin
            fail($sformatf("frame %0d position %0d: e %08h, expected %08h", frame, position, e, e_words[index]));
          end
        end
      end

      if (g_valid[LANES]) begin
        check_cycle("g_out_valid of u_norm", -5, frame, position);
        if (frame >= 1 && frame <= FRAMES) begin
          index = (segment * FRAMES + frame - 1) * Positions + position;
          checks++;
          if (frame < FRAMES) begin
            g_count++;
          end
          if ({g[LANES], g_sh[LANES]} != g_words[index]) begin
            fail($sformatf("frame %0d position %0d: g %08h sh %0d, expected %08h sh %0d", frame - 1,
                           position, g[LANES], g_sh[LANES], g_words[index][36:5], g_words[index][4:0]));
          end
        end else if (frame == 0 && {g[LANES], g_sh[LANES]} != '0) begin
          fail("g of the first pass is not zero");
        end
      end
    end
  end

  // Memories are all zero once the clearing pass has ended. Its last writes
  // wait for the gated clock, which runs again with the grid.
  for (genvar j = 0; j < LANES; j++) begin : gen_clear_check
    always @(posedge clk) begin
      if (in_grid && grid_cycle == 2) begin
        for (int word = 0; word < 512; word++) begin
          checks += 2;
          if (gen_lane[j].u_lane.u_hist.u_macro.mem[word] != '0) begin
            fail($sformatf("lane %0d history word %0d not cleared", j, word));
          end
          if (gen_lane[j].u_lane.u_taps.u_macro.mem[word] != '0) begin
            fail($sformatf("lane %0d tap word %0d not cleared", j, word));
          end
        end
      end
    end
  end

  // Every tap word after each checked pass.
  for (genvar j = 0; j < LANES; j++) begin : gen_tap_check
    always @(posedge clk) begin
      int frame;
      int base;
      if (in_grid && grid_cycle >= FirstPass + 600 && (grid_cycle - FirstPass - 600) % FrameCycles == 0) begin
        frame = (grid_cycle - FirstPass - 600) / FrameCycles;
        if (frame < FRAMES) begin
          base = ((segment * FRAMES + frame) * LANES + j) * 512;
          for (int word = 0; word < 512; word++) begin
            checks++;
            if (gen_lane[j].u_lane.u_taps.u_macro.mem[word] != tap_words[base + word]) begin
              fail($sformatf("frame %0d lane %0d word %0d: tap %08h, expected %08h", frame, j, word,
                             gen_lane[j].u_lane.u_taps.u_macro.mem[word], tap_words[base + word]));
            end
          end
        end
      end
    end
  end

  initial begin
    #100ms;
    $fatal(1, "lane_tb timed out");
  end

endmodule
