// Tap lane: NLMS update, filter and power of eight taps for every position.
module ec_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [8:0]  clear_addr,
  input  logic        run,
  input  logic        lane_start,
  input  logic [2:0]  frame_cnt,
  input  logic [31:0] hand_in,
  input  logic        hand_in_valid,
  output logic [31:0] hand_out,
  output logic        hand_out_valid,
  input  logic [31:0] g_in,
  input  logic [4:0]  g_sh_in,
  input  logic        g_in_valid,
  output logic [31:0] g_out,
  output logic [4:0]  g_sh_out,
  output logic        g_out_valid,
  input  logic [79:0] acc_y_in,
  input  logic [36:0] acc_p_in,
  output logic [79:0] acc_y_out,
  output logic [36:0] acc_p_out,
  output logic        acc_out_valid
);

  // CLOCK GATE
  logic gclk;

  ec_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (run | clearing),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // PASS SEQUENCE
  // In the cycle of lane_start busy is still low, and phase and position
  // are already zero.
  logic       busy;
  logic [3:0] phase;      // 0 to 8
  logic [6:0] position;   // 64 only for the last history write
  logic [2:0] rotation;   // processed frame mod 8
  logic       active;
  logic       pass_end;
  logic       busy_next;
  logic [3:0] phase_next;
  logic [6:0] position_next;
  logic [2:0] rotation_next;

  assign active = busy | lane_start;
  assign pass_end = position == 7'd64 && phase == 4'd8;

  always_comb begin
    busy_next = busy;
    phase_next = phase;
    position_next = position;
    if (clearing || (active && pass_end)) begin
      busy_next = 1'b0;
      phase_next = 4'd0;
      position_next = 7'd0;
    end else if (active) begin
      busy_next = 1'b1;
      if (phase == 4'd8) begin
        phase_next = 4'd0;
        position_next = position + 7'd1;
      end else begin
        phase_next = phase + 4'd1;
      end
    end
  end

  assign rotation_next = busy && busy_next ? rotation : frame_cnt - 3'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 4'd0;
      position <= 7'd0;
    end else begin
      busy <= busy_next;
      phase <= phase_next;
      position <= position_next;
    end
  end

  always_ff @(posedge gclk) begin
    rotation <= rotation_next;
  end

  // HISTORY PORT
  // The first read of a pass is issued in the first cycle after the last
  // pass or clearing pass, because lane_start comes in the cycle in which
  // the macro must already take it. The capture flop holds the word until
  // the pass uses it.
  logic        clear_tail;
  logic        read_next;
  logic        write_next;
  logic        prefetch_next;
  logic        hist_en;
  logic        hist_we;
  logic [8:0]  hist_addr;
  logic [31:0] hist_wdata;
  logic [31:0] hist_rdata;

  assign read_next = busy_next && phase_next <= 4'd7 && !position_next[6];
  assign write_next = busy_next && phase_next == 4'd8 && position_next != 7'd0;
  assign prefetch_next = (active && pass_end) || (clear_tail && !clearing);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_tail <= 1'b0;
      hist_en <= 1'b0;
      hist_we <= 1'b0;
    end else begin
      clear_tail <= clearing;
      hist_en <= clearing || read_next || write_next || prefetch_next;
      hist_we <= clearing || write_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (clearing) begin
      hist_addr <= clear_addr;
    end else if (write_next) begin
      hist_addr <= {position_next[5:0] - 6'd1, rotation_next};
    end else begin
      hist_addr <= {position_next[5:0], rotation_next - 3'd1 - phase_next[2:0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (clearing) begin
      hist_wdata <= 32'd0;
    end else if (hand_in_valid) begin
      hist_wdata <= hand_in;
    end
  end

  ec_sram_512x32 #(.P1_READ(1'b0)) u_hist (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (hist_en),
    .p0_we    (hist_we),
    .p0_mask  (4'hf),
    .p0_addr  (hist_addr),
    .p0_wdata (hist_wdata),
    .p0_rdata (hist_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // READ SEQUENCE
  // Tap words are read two cycles after their history words, when the
  // update needs them.
  logic       issue_valid;
  logic       issued_valid;
  logic [8:0] issued_tag;
  logic       taps_ren;
  logic [8:0] taps_raddr;
  logic [31:0] taps_rdata;
  logic       read_valid;
  logic [2:0] read_tap;
  logic [5:0] read_position;

  assign issue_valid = active && phase <= 4'd7 && !position[6];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      taps_ren <= 1'b0;
    end else begin
      issued_valid <= issue_valid && !clearing;
      taps_ren <= issued_valid && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    issued_tag <= {position[5:0], phase[2:0]};
    taps_raddr <= issued_tag;
  end

  assign read_valid = taps_ren;
  assign read_tap = taps_raddr[2:0];
  assign read_position = taps_raddr[8:3];

  // HAND-OFF EAST
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hand_out_valid <= 1'b0;
    end else begin
      hand_out_valid <= read_valid && read_tap == 3'd7 && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid && read_tap == 3'd7) begin
      hand_out <= hist_rdata;
    end
  end

  // STEP
  // g_out is also the holding register.
  logic [31:0] g_work;
  logic [4:0]  g_sh_work;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      g_out_valid <= 1'b0;
    end else begin
      g_out_valid <= g_in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (g_in_valid) begin
      g_out <= g_in;
      g_sh_out <= g_sh_in;
    end
    if (active && phase == 4'd0 && !position[6]) begin
      g_work <= g_out;
      g_sh_work <= g_sh_out;
    end
  end

  // UPDATE MULTIPLIER
  // The ninth cycle of each position forms the first tap's filter product,
  // because the sample from the west comes too late for the filter
  // multiplier.
  logic        first_tap_op;
  logic [31:0] first_tap_w;
  logic signed [39:0] update_sum_re;
  logic signed [39:0] update_sum_im;

  assign first_tap_op = hand_in_valid;

  ec_cmul u_update_mul (
    .clk     (gclk),
    .a       (first_tap_op ? hand_in : hist_rdata),
    .b       (first_tap_op ? first_tap_w : g_work),
    .conj_b  (first_tap_op),
    .add0_re (40'sd0),
    .add0_im (40'sd0),
    .add1_re (40'sd0),
    .add1_im (40'sd0),
    .sum_re  (update_sum_re),
    .sum_im  (update_sum_im)
  );

  logic       update_a_valid;
  logic       update_a_first;
  logic [2:0] update_a_tap;
  logic [5:0] update_a_position;
  logic [4:0] update_a_sh;
  logic       update_b_valid;
  logic       update_b_first;
  logic [2:0] update_b_tap;
  logic [5:0] update_b_position;
  logic [4:0] update_b_sh;
  logic signed [32:0] update_re;
  logic signed [32:0] update_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      update_a_valid <= 1'b0;
      update_a_first <= 1'b0;
      update_b_valid <= 1'b0;
      update_b_first <= 1'b0;
    end else begin
      update_a_valid <= read_valid && !clearing;
      update_a_first <= first_tap_op && !clearing;
      update_b_valid <= update_a_valid && !clearing;
      update_b_first <= update_a_first && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    update_a_tap <= read_tap;
    update_a_position <= read_position;
    update_a_sh <= g_sh_work;
    update_b_tap <= update_a_tap;
    update_b_position <= update_a_position;
    update_b_sh <= update_a_sh;
    update_re <= update_sum_re[32:0];
    update_im <= update_sum_im[32:0];
  end

  // NEW TAP
  // w + rnd(p, sh + 2) is formed as (2w + 1 + (p >>> (sh + 1))) >>> 1, so
  // that only one adder follows the shift.
  function automatic logic [15:0] new_tap(input logic [15:0] tap,
                                          input logic signed [32:0] product,
                                          input logic [4:0] sh);
    logic signed [32:0] scaled;
    logic signed [33:0] total;
    logic signed [32:0] half;
    scaled = product >>> (sh + 5'd1);
    total = 34'(signed'({tap, 1'b1})) + 34'(scaled);
    half = 33'(total >>> 1);
    if (half > 33'sd32767) begin
      new_tap = 16'h7fff;
    end else if (half < -33'sd32768) begin
      new_tap = 16'h8000;
    end else begin
      new_tap = half[15:0];
    end
  endfunction

  logic        taps_wen;
  logic [8:0]  taps_waddr;
  logic [31:0] taps_wdata;
  logic        new_valid;
  logic [2:0]  new_tap_index;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      taps_wen <= 1'b0;
      new_valid <= 1'b0;
    end else begin
      taps_wen <= clearing || update_b_valid;
      new_valid <= update_b_valid && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    if (clearing) begin
      taps_waddr <= clear_addr;
      taps_wdata <= 32'd0;
    end else if (update_b_valid) begin
      taps_waddr <= {update_b_position, update_b_tap};
      taps_wdata <= {new_tap(taps_rdata[31:16], update_re, update_b_sh),
                     new_tap(taps_rdata[15:0], update_im, update_b_sh)};
    end
    new_tap_index <= update_b_tap;
    if (new_valid && new_tap_index == 3'd0) begin
      first_tap_w <= taps_wdata;
    end
  end

  ec_sram_512x32 #(.P0_READ(1'b0)) u_taps (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (taps_wen),
    .p0_we    (taps_wen),
    .p0_mask  (4'hf),
    .p0_addr  (taps_waddr),
    .p0_wdata (taps_wdata),
    .p0_rdata (),
    .p1_en    (taps_ren),
    .p1_addr  (taps_raddr),
    .p1_rdata (taps_rdata)
  );

  // FILTER MULTIPLIER
  logic [31:0] sample_delay [4];   // last one is x[n-8j-u] beside new tap u

  always_ff @(posedge gclk) begin
    sample_delay[0] <= hist_rdata;
    sample_delay[1] <= sample_delay[0];
    sample_delay[2] <= sample_delay[1];
    sample_delay[3] <= sample_delay[2];
  end

  logic               filter_a_valid;
  logic               filter_a_first;
  logic               filter_a_last;
  logic signed [39:0] filter_sum_re;
  logic signed [39:0] filter_sum_im;
  logic signed [39:0] filter_re;
  logic signed [39:0] filter_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      filter_a_valid <= 1'b0;
    end else begin
      filter_a_valid <= new_valid && new_tap_index != 3'd0 && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    filter_a_first <= new_tap_index == 3'd1;
    filter_a_last <= new_tap_index == 3'd7;
  end

  ec_cmul u_filter_mul (
    .clk     (gclk),
    .a       (sample_delay[3]),
    .b       (taps_wdata),
    .conj_b  (1'b1),
    .add0_re (filter_a_first ? 40'sd0 : filter_re),
    .add0_im (filter_a_first ? 40'sd0 : filter_im),
    .add1_re (update_b_first ? 40'(update_re) : 40'sd0),
    .add1_im (update_b_first ? 40'(update_im) : 40'sd0),
    .sum_re  (filter_sum_re),
    .sum_im  (filter_sum_im)
  );

  always_ff @(posedge gclk) begin
    if (filter_a_valid) begin
      filter_re <= filter_sum_re;
      filter_im <= filter_sum_im;
    end
  end

  // POWER
  logic        power_op;
  logic [31:0] power_x;
  logic        power_a_valid;
  logic        power_a_first;
  logic        power_a_last;
  logic signed [39:0] power_sum;
  logic [36:0] power_partial;
  logic [36:0] power_total;

  assign power_op = (read_valid && read_tap != 3'd7) || hand_in_valid;
  assign power_x = hand_in_valid ? hand_in : hist_rdata;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      power_a_valid <= 1'b0;
    end else begin
      power_a_valid <= power_op && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    power_a_first <= !hand_in_valid && read_tap == 3'd0;
    power_a_last <= hand_in_valid;
  end

  ec_cmul u_power_mul (
    .clk     (gclk),
    .a       (power_x),
    .b       (power_x),
    .conj_b  (1'b1),
    .add0_re (power_a_first ? 40'sd0 : 40'(power_partial)),
    .add0_im (40'sd0),
    .add1_re (40'sd0),
    .add1_im (40'sd0),
    .sum_re  (power_sum),
    .sum_im  ()
  );

  always_ff @(posedge gclk) begin
    if (power_a_valid && !power_a_last) begin
      power_partial <= power_sum[36:0];
    end
    if (power_a_valid && power_a_last) begin
      power_total <= power_sum[36:0];
    end
  end

  // CHAIN
  // The filter sum is reloaded three cycles after its last step, so the
  // chain holds at most four lanes.
  logic last_step;

  assign last_step = filter_a_valid && filter_a_last;

  if (INDEX == 0) begin : gen_head

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        acc_out_valid <= 1'b0;
      end else begin
        acc_out_valid <= last_step && !clearing;
      end
    end

    always_ff @(posedge gclk) begin
      if (last_step) begin
        acc_y_out <= {filter_sum_re, filter_sum_im};
        acc_p_out <= power_total;
      end
    end

  end else begin : gen_chain

    logic [INDEX-1:0] take;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        take <= '0;
        acc_out_valid <= 1'b0;
      end else begin
        take <= INDEX'({take, last_step && !clearing});
        acc_out_valid <= take[INDEX-1] && !clearing;
      end
    end

    always_ff @(posedge gclk) begin
      if (take[INDEX-1]) begin
        acc_y_out <= {acc_y_in[79:40] + filter_re, acc_y_in[39:0] + filter_im};
        acc_p_out <= acc_p_in + power_total;
      end
    end

  end

endmodule
