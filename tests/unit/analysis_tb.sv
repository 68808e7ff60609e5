// Two runs of the analysis engine on the frame schedule, checked against the reference model.
`timescale 1ns / 1ps

module analysis_tb;

  localparam int FRAME = 624;
  localparam int FRAMES_A = 14;             // frames of samples in analysis_ref.py
  localparam int FRAMES_B = 6;
  localparam int DISABLE_A = 12 * FRAME + 300;   // in the FFT of frame 11
  localparam int LAST_B = (FRAMES_B + 1) * FRAME + 560 + 600;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clearing = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic        run = 1'b0;
  logic        smp_we = 1'b0;
  logic [31:0] smp_rx = '0;
  logic [31:0] smp_ref = '0;
  logic [5:0]  smp_q = '0;
  logic        win_start = 1'b0;
  logic        lane_start = 1'b0;
  logic [2:0]  frame_cnt = '0;
  logic        coef_we = 1'b0;
  logic [7:0]  coef_addr = '0;
  logic [31:0] coef_wdata = '0;
  logic [3:0]  coef_wmask = '0;
  logic [31:0] xref;
  logic        xref_valid;
  logic [31:0] dsub;
  logic        dsub_valid;
  logic        syn_coef_en = 1'b0;
  logic [7:0]  syn_coef_addr = '0;
  logic [31:0] syn_coef_rdata;

  always #5 clk = !clk;

  // Inputs change 1 ns after the edge, clear of the gated clock's edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  ec_analysis u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .run            (run),
    .smp_we         (smp_we),
    .smp_rx         (smp_rx),
    .smp_ref        (smp_ref),
    .smp_q          (smp_q),
    .win_start      (win_start),
    .lane_start     (lane_start),
    .frame_cnt      (frame_cnt),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_wmask     (coef_wmask),
    .xref           (xref),
    .xref_valid     (xref_valid),
    .dsub           (dsub),
    .dsub_valid     (dsub_valid),
    .syn_coef_en    (syn_coef_en),
    .syn_coef_addr  (syn_coef_addr),
    .syn_coef_rdata (syn_coef_rdata)
  );

  // VECTORS
  logic [31:0] coef [256];
  logic [31:0] samples_a [2 * FRAMES_A * 48];
  logic [31:0] samples_b [2 * FRAMES_B * 48];
  logic [31:0] lanes_a [2 * FRAMES_A * 64];
  logic [31:0] lanes_b [2 * FRAMES_B * 64];
  logic [31:0] samples_now [2 * FRAMES_A * 48];
  logic [31:0] lanes_now [2 * FRAMES_A * 64];
  int          frames_now;
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/coef.hex"}, coef);
    $readmemh({vectors, "/samples_a.hex"}, samples_a);
    $readmemh({vectors, "/samples_b.hex"}, samples_b);
    $readmemh({vectors, "/lanes_a.hex"}, lanes_a);
    $readmemh({vectors, "/lanes_b.hex"}, lanes_b);
  end

  // SCHEDULE
  int grid_cycle = -1;     // -1 outside a run
  int errors = 0;
  int lane_checked = 0;
  int lane_expected = 0;
  int syn_checked = 0;

  task automatic write_coefficients(input logic [31:0] words [256]);
    for (int address = 0; address < 256; address++) begin
      coef_we <= 1'b1;
      coef_addr <= 8'(address);
      coef_wdata <= $urandom;
      coef_wmask <= 4'hf;
      step();
      coef_wdata <= words[address];
      coef_wmask <= 4'b0101;
      step();
      coef_wmask <= 4'b1010;
      step();
      coef_we <= 1'b0;
      repeat ($urandom_range(0, 2)) step();
    end
    coef_we <= 1'b0;
  endtask

  task automatic clearing_pass();
    for (int address = 0; address < 512; address++) begin
      clearing <= 1'b1;
      clear_addr <= 9'(address);
      step();
    end
    clearing <= 1'b0;
    clear_addr <= '0;
    repeat ($urandom_range(3, 40)) step();
  endtask

  task automatic run_frames(input int frames, input int last_cycle);
    int frame;
    int offset;
    int slot;
    int index;
    syn_due.delete();
    syn_address.delete();
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      frame = cycle / FRAME;
      offset = cycle % FRAME;
      slot = offset / 13 - 1;
      index = 48 * frame + slot;
      run <= 1'b1;
      grid_cycle <= cycle;
      frame_cnt <= 3'(frame);
      smp_we <= offset % 13 == 0 && offset != 0 || offset == 0 && frame > 0;
      if (offset == 0 && frame > 0) begin
        slot = 47;
        index = 48 * frame - 1;
      end
      smp_q <= 6'(slot);
      smp_rx <= index < 48 * frames ? samples_now[2 * index] : 32'd0;
      smp_ref <= index < 48 * frames ? samples_now[2 * index + 1] : 32'd0;
      win_start <= offset == 64;
      lane_start <= cycle >= FRAME + 560 && offset == 560;
      if (!syn_coef_en && $urandom_range(0, 6) == 0) begin
        syn_coef_en <= 1'b1;
        syn_coef_addr <= 8'($urandom);
      end else begin
        syn_coef_en <= 1'b0;
      end
      step();
    end
    run <= 1'b0;
    grid_cycle <= -1;
    smp_we <= 1'b0;
    win_start <= 1'b0;
    lane_start <= 1'b0;
    syn_coef_en <= 1'b0;
  endtask

  // CHECKS
  int lane_frame = -1;
  int lane_cycle_start;
  int lane_position;
  int syn_due [$];
  int syn_address [$];
  int fft_done_worst = 0;
  int fft_done_best = FRAME;
  int done_offset;

  always @(negedge clk) begin
    if (grid_cycle >= 0) begin
      if (lane_start) begin
        lane_frame++;
        lane_cycle_start = grid_cycle;
        lane_position = 0;
      end
      if (xref_valid !== dsub_valid) begin
        $error("xref_valid and dsub_valid differ at cycle %0d", grid_cycle);
        errors++;
      end
      if (xref_valid) begin
        if (lane_frame < 0 || grid_cycle != lane_cycle_start + 9 * lane_position + 10) begin
          $error("lane value at cycle %0d, position %0d of the pass from %0d", grid_cycle, lane_position,
                 lane_cycle_start);
          errors++;
        end else if (lane_frame < frames_now) begin
          if (xref !== lanes_now[2 * (64 * lane_frame + lane_position)]
              || dsub !== lanes_now[2 * (64 * lane_frame + lane_position) + 1]) begin
            $error("frame %0d position %0d: xref %h dsub %h, expected %h %h", lane_frame, lane_position, xref, dsub,
                   lanes_now[2 * (64 * lane_frame + lane_position)],
                   lanes_now[2 * (64 * lane_frame + lane_position) + 1]);
            errors++;
          end
          lane_checked++;
        end
        lane_position++;
      end
      if (syn_coef_en) begin
        syn_due.push_back(grid_cycle + 3);
        syn_address.push_back(int'(syn_coef_addr));
      end
      if (syn_due.size() > 0 && syn_due[0] == grid_cycle) begin
        void'(syn_due.pop_front());
        if (syn_coef_rdata !== coef[syn_address.pop_front()]) begin
          $error("synthesis coefficient read at cycle %0d: %h", grid_cycle, syn_coef_rdata);
          errors++;
        end
        syn_checked++;
      end
    end
  end

  // FFT completion, as an offset from the start of the frame after the windowed one
  logic fft_active_before = 1'b0;

  always @(negedge clk) begin
    if (grid_cycle >= 0 && fft_active_before && !u_dut.fft_active) begin
      done_offset = grid_cycle % FRAME;
      fft_done_worst = done_offset > fft_done_worst ? done_offset : fft_done_worst;
      fft_done_best = done_offset < fft_done_best ? done_offset : fft_done_best;
    end
    fft_active_before <= u_dut.fft_active;
  end

  // SEQUENCE
  initial begin
    // A falling edge, so that the asynchronous reset also acts on a stopped clock
    #1 rst_n <= 1'b0;
    repeat (4) step();
    rst_n <= 1'b1;
    repeat (3) step();
    clearing_pass();

    samples_now = samples_a;
    lanes_now = lanes_a;
    frames_now = FRAMES_A;
    write_coefficients(coef);
    repeat (5) step();
    clearing_pass();
    run_frames(FRAMES_A, DISABLE_A);
    lane_expected += 64 * 10 + (DISABLE_A - 11 * FRAME - 560 - 10 + 8) / 9;
    if (lane_checked != lane_expected) begin
      $error("run a: %0d lane values checked, %0d expected", lane_checked, lane_expected);
      errors++;
    end
    // The disable must freeze the butterfly inside an operand set, which
    // the clearing pass then has to complete.
    if (u_dut.u_butterfly.in_count == 2'd0) begin
      $error("the disable left the butterfly between operand sets");
      errors++;
    end
    repeat (20) step();

    for (int index = 0; index < 2 * FRAMES_B * 48; index++) begin
      samples_now[index] = samples_b[index];
    end
    for (int index = 0; index < 2 * FRAMES_B * 64; index++) begin
      lanes_now[index] = lanes_b[index];
    end
    frames_now = FRAMES_B;
    lane_frame = -1;
    clearing_pass();
    run_frames(FRAMES_B, LAST_B);
    lane_expected += 64 * FRAMES_B;
    if (lane_checked != lane_expected) begin
      $error("run b: %0d lane values checked, %0d expected", lane_checked, lane_expected);
      errors++;
    end

    $display("FFT done between cycle %0d and %0d of the frame after windowing", fft_done_best, fft_done_worst);
    $display("%0d lane positions and %0d synthesis coefficient reads checked", lane_checked, syn_checked);
    if (errors == 0) begin
      $display("PASS analysis_tb");
    end else begin
      $display("FAIL analysis_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
