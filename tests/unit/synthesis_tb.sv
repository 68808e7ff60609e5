// Unit testbench of ec_synthesis, checked against the reference model.
module synthesis_tb;

  localparam int FRAME = 624;
  localparam int FIRST_SLOT = 2080;
  localparam int FIRST_E = FRAME + 560 + 22;   // LS of frame 0 plus the e offset
  localparam int FETCH_OFFSET = 10;            // out_slot to the ovl read of the next word

  logic        clk = 1'b0;
  logic        rst_n;
  logic        clearing;
  logic        run;
  logic [31:0] e;
  logic [5:0]  e_pos;
  logic        e_valid;
  logic        syn_coef_en;
  logic [7:0]  syn_coef_addr;
  logic [31:0] syn_coef_rdata;
  logic        out_slot;
  logic [31:0] tx_data;
  logic        tx_valid;

  always #5 clk = !clk;

  ec_synthesis dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clearing       (clearing),
    .run            (run),
    .e              (e),
    .e_pos          (e_pos),
    .e_valid        (e_valid),
    .syn_coef_en    (syn_coef_en),
    .syn_coef_addr  (syn_coef_addr),
    .syn_coef_rdata (syn_coef_rdata),
    .out_slot       (out_slot),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid)
  );

  // COEFFICIENT MEMORY
  // Stimulus changes on the falling edge. A read address seen in cycle c is
  // answered in cycle c + 7, as the top's pipeline and u_analysis do.
  logic [31:0] coef_memory [256];
  logic [8:1]  coef_pipe_en;
  logic [7:0]  coef_pipe_addr [8:1];

  always @(negedge clk) begin
    for (int stage = 8; stage > 1; stage--) begin
      coef_pipe_en[stage] = coef_pipe_en[stage - 1];
      coef_pipe_addr[stage] = coef_pipe_addr[stage - 1];
    end
    coef_pipe_en[1] = syn_coef_en;
    coef_pipe_addr[1] = syn_coef_addr;
    if (coef_pipe_en[8] === 1'b1)
      syn_coef_rdata = coef_memory[coef_pipe_addr[8]];
  end

  // OUTPUT IDLE CHECK
  int errors = 0;
  logic in_phase = 1'b0;

  always @(negedge clk) begin
    if (tx_valid !== 1'b1 && tx_data !== 32'd0) begin
      $display("ERROR %0t: tx_data %h while tx_valid is low", $time, tx_data);
      errors++;
    end
    if (!in_phase && tx_valid !== 1'b0) begin
      $display("ERROR %0t: tx_valid %b while the canceller is stopped", $time, tx_valid);
      errors++;
    end
  end

  // PHASES
  string       folder;
  logic [31:0] plan [64];
  logic [31:0] e_memory [64 * 64];
  logic [31:0] out_memory [48 * 64];
  int          checked = 0;
  int          worst_margin = 1 << 30;
  int          latest_first = -(1 << 30);

  task automatic clear_pass();
    clearing = 1'b1;
    repeat (512) @(negedge clk);
    clearing = 1'b0;
  endtask

  task automatic run_phase(int number, int frames, int kind, int end_cycle);
    int write_count = 0;
    int slots = 48 * frames - 1;   // the last slot's read-ahead needs frame `frames`
    int complete [48 * 64];
    $readmemh($sformatf("%s/e_%0d.hex", folder, number), e_memory);
    $readmemh($sformatf("%s/out_%0d.hex", folder, number), out_memory);
    in_phase = 1'b1;
    for (int t = 0; t < end_cycle; t++) begin
      int offset;
      int frame;
      int slot;

      // cycle t of the grid
      run = 1'b1;
      e_valid = 1'b0;
      out_slot = 1'b0;
      offset = t - FIRST_E;
      if (offset >= 0) begin
        frame = offset / FRAME;
        if (frame <= frames && (offset % FRAME) % 9 == 0 && (offset % FRAME) / 9 < 64) begin
          e_pos = 6'((offset % FRAME) / 9);
          e = e_memory[64 * frame + int'(e_pos)];
          e_valid = 1'b1;
        end
      end
      if (t >= FIRST_SLOT && (t - FIRST_SLOT) % 13 == 0 && (t - FIRST_SLOT) / 13 < slots)
        out_slot = 1'b1;

      // outputs registered on the edge after out_slot
      slot = (t - FIRST_SLOT - 1) / 13;
      if (t > FIRST_SLOT && (t - FIRST_SLOT - 1) % 13 == 0 && slot < slots) begin
        if (tx_valid !== 1'b1 || tx_data !== out_memory[slot]) begin
          $display("ERROR phase %0d out[%0d]: tx_valid %b tx_data %h, expected %h", number, slot, tx_valid, tx_data, out_memory[slot]);
          errors++;
        end
        checked++;
      end else if (tx_valid !== 1'b0) begin
        $display("ERROR phase %0d cycle %0d: tx_valid outside a slot", number, t);
        errors++;
      end

      // completion of out[48n + k] by the overlap-add of frame n
      if (t >= 1 && dut.u_ovl.p0_en === 1'b1) begin
        int product = write_count % 512;
        if (product % 8 == 0 && product / 8 < 48)
          complete[48 * (write_count / 512) + product / 8] = t;
        write_count++;
      end

      @(negedge clk);
    end

    // margins, only where the phase ran long enough to fetch the word
    for (int p = 1; p < slots; p++) begin
      int fetch_cycle = FIRST_SLOT + 13 * (p - 1) + FETCH_OFFSET;
      if (fetch_cycle < end_cycle) begin
        if (fetch_cycle - complete[p] < worst_margin)
          worst_margin = fetch_cycle - complete[p];
        if (p % 48 == 0 && complete[p] + 1 - (FIRST_SLOT + 13 * p) > latest_first)
          latest_first = complete[p] + 1 - (FIRST_SLOT + 13 * p);
      end
    end

    // end of the phase
    // u_frame drops run together with an out_slot that it registered in the
    // last running cycle, and no tx_valid may follow.
    run = 1'b0;
    e_valid = 1'b0;
    out_slot = end_cycle >= FIRST_SLOT && (end_cycle - FIRST_SLOT) % 13 == 0;
    if (kind == 2)
      rst_n = 1'b0;
    @(negedge clk);
    in_phase = 1'b0;
    out_slot = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (5 + $urandom_range(20)) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $display("ERROR: +data=FOLDER is required");
      $fatal(1);
    end
    $readmemh({folder, "/coef.hex"}, coef_memory);
    $readmemh({folder, "/plan.hex"}, plan);

    // A falling edge on rst_n, so that the asynchronous resets act on flops
    // whose gated clock is stopped.
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    clearing = 1'b0;
    run = 1'b0;
    e = '0;
    e_pos = '0;
    e_valid = 1'b0;
    out_slot = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int number = 0; number < int'(plan[0]); number++) begin
      clear_pass();
      repeat (int'(plan[4 * number + 4])) @(negedge clk);
      run_phase(number, int'(plan[4 * number + 1]), int'(plan[4 * number + 2]), int'(plan[4 * number + 3]));
      $display("phase %0d: %0d frames, ended by %s at grid cycle %0d", number, plan[4 * number + 1],
               plan[4 * number + 2] == 2 ? "reset" : plan[4 * number + 2] == 1 ? "disable" : "the bench", plan[4 * number + 3]);
    end

    $display("checked %0d output words", checked);
    $display("worst margin between a word's overlap write and its fetch read: %0d cycles", worst_margin);
    $display("latest completion of out[48n] relative to its out_slot 2080 + 624n: %0d cycles", latest_first);
    if (errors != 0 || checked == 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
