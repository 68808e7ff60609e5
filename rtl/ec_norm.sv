// Normalization: error and NLMS step of every position, the g store and its broadcast.
module ec_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        run,
  input  logic        lane_pre,
  input  logic [15:0] mu,
  input  logic [31:0] delta,
  input  logic [31:0] dsub,
  input  logic        dsub_valid,
  input  logic [79:0] acc_y,
  input  logic [36:0] acc_p,
  input  logic        acc_valid,
  output logic [31:0] g_out,
  output logic [4:0]  g_sh_out,
  output logic        g_out_valid,
  output logic [31:0] e,
  output logic [5:0]  e_pos,
  output logic        e_valid
);

  // CLOCK GATE
  logic gclk;

  ec_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (run | clearing),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] sym16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      sym16 = 16'h7fff;
    end else if (value < -26'sd32767) begin
      sym16 = 16'h8001;
    end else begin
      sym16 = value[15:0];
    end
  endfunction

  // The leading one of a value of 2^16 or more, else 15.
  function automatic logic [5:0] leading_one(input logic [37:0] value);
    leading_one = 6'd15;
    for (int i = 16; i < 38; i++) begin
      if (value[i]) begin
        leading_one = 6'(i);
      end
    end
  endfunction

  // SETTINGS OF THE PASS
  logic [15:0] mu_pass;
  logic [31:0] delta_pass;

  always_ff @(posedge gclk) begin
    if (lane_pre) begin
      mu_pass <= mu;
      delta_pass <= delta;
    end
  end

  // G STORE
  logic [63:0][36:0] g_store;   // {g_re, g_im, sh} by position
  logic        store_write;
  logic [5:0]  store_position;
  logic [36:0] store_word;

  logic [36:0] store_data;

  assign store_data = clearing ? 37'd0 : store_word;

  // A word is written once a frame and by the clearing pass, so each word
  // has a clock gate of its own in place of a load enable on every bit.
  // The word gates take the free clock with the unit's enable folded in,
  // so that no register sits behind two gates and the tree need not be
  // balanced to a second gate delay.
  for (genvar word = 0; word < 64; word++) begin : gen_store_word
    logic        word_clk;
    logic [36:0] value;

    ec_clock_gate u_word_gate (
      .clk     (clk),
      .en      (clearing || (run && store_write && store_position == 6'(word))),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= store_data;
    end

    assign g_store[word] = value;
  end

  // BROADCAST
  // Position k leaves in cycle LS + 9k - 5, phase 1 of the count that
  // starts at LS - 7.
  logic       send_busy;
  logic [3:0] send_phase;
  logic [5:0] send_position;
  logic       send_now;

  assign send_now = send_busy && send_phase == 4'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      send_busy <= 1'b0;
      send_phase <= 4'd0;
      send_position <= 6'd0;
      g_out_valid <= 1'b0;
    end else begin
      g_out_valid <= send_now && !clearing;
      if (clearing) begin
        send_busy <= 1'b0;
      end else if (lane_pre) begin
        send_busy <= 1'b1;
        send_phase <= 4'd0;
        send_position <= 6'd0;
      end else if (send_busy) begin
        if (send_now && send_position == 6'd63) begin
          send_busy <= 1'b0;
        end
        if (send_phase == 4'd8) begin
          send_phase <= 4'd0;
          send_position <= send_position + 6'd1;
        end else begin
          send_phase <= send_phase + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (send_now) begin
      {g_out, g_sh_out} <= g_store[send_position];
    end
  end

  // ERROR AND DENOMINATOR
  logic [31:0]        d_hold;
  logic [5:0]         acc_count;
  logic signed [40:0] error_re;
  logic signed [40:0] error_im;
  logic [37:0]        level;

  always_ff @(posedge gclk) begin
    if (dsub_valid) begin
      d_hold <= dsub;
    end
    if (acc_valid) begin
      error_re <= 41'(signed'({d_hold[31:16], 15'h4000})) - 41'(signed'(acc_y[79:40]));
      error_im <= 41'(signed'({d_hold[15:0], 15'h4000})) - 41'(signed'(acc_y[39:0]));
      level <= 38'(acc_p) + 38'(delta_pass);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_count <= 6'd0;
    end else if (lane_pre) begin
      acc_count <= 6'd0;
    end else if (acc_valid) begin
      acc_count <= acc_count + 6'd1;
    end
  end

  // STAGES AFTER THE CHAIN
  logic [4:1] stage_valid;
  logic [5:0] stage_position [1:4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clearing) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], acc_valid};
    end
  end

  always_ff @(posedge gclk) begin
    stage_position[1] <= acc_count;
    stage_position[2] <= stage_position[1];
    stage_position[3] <= stage_position[2];
    stage_position[4] <= stage_position[3];
  end

  // NORMALIZED DENOMINATOR
  logic [37:0] level_floor;
  logic [5:0]  lead;
  logic [15:0] mantissa;
  logic [4:0]  sh;

  always_ff @(posedge gclk) begin
    level_floor <= level[37:15] == '0 ? 38'h8000 : level;
    lead <= leading_one(level);
  end

  assign mantissa = 16'(level_floor >> (lead - 6'd15));
  assign sh = 5'(lead - 6'd15);

  // ERROR OUT
  logic [15:0] e_re;
  logic [15:0] e_im;

  assign e_re = sym16(26'(error_re >>> 15));
  assign e_im = sym16(26'(error_im >>> 15));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= stage_valid[4] && !clearing;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[4]) begin
      e <= {e_re, e_im};
      e_pos <= stage_position[4];
    end
  end

  // DIVIDERS
  // Even positions go to divider 0 and odd ones to divider 1, so each has
  // 18 cycles for its 16 steps. Each keeps the error, shift and position of
  // its own division.
  logic [15:0] ratio [2];
  logic [1:0]  ratio_done;
  logic [31:0] held_e [2];
  logic [4:0]  held_sh [2];
  logic [5:0]  held_position [2];

  for (genvar j = 0; j < 2; j++) begin : gen_divider

    ec_divider u_divider (
      .clk      (gclk),
      .rst_n    (rst_n),
      .start    (stage_valid[2] && stage_position[2][0] == j[0] && !clearing),
      .divisor  (mantissa),
      .quotient (ratio[j]),
      .done     (ratio_done[j])
    );

    always_ff @(posedge gclk) begin
      if (stage_valid[2] && stage_position[2][0] == j[0]) begin
        held_sh[j] <= sh;
        held_position[j] <= stage_position[2];
      end
      if (stage_valid[4] && stage_position[4][0] == j[0]) begin
        held_e[j] <= {e_re, e_im};
      end
    end

  end

  // STEP
  // g = rnd(MU * r * e, 30) is formed as MU * r, then as its upper and lower
  // halves times e. Below bit 16 the lower product can't carry into bit 30.
  logic               post_select;
  logic [5:1]         post_valid;
  logic [5:0]         post_position;
  logic [4:0]         post_sh;
  logic signed [15:0] post_e_re;
  logic signed [15:0] post_e_im;   // negated
  logic signed [33:0] mu_ratio;
  logic signed [32:0] high_re;
  logic signed [32:0] low_re;
  logic signed [32:0] high_im;
  logic signed [32:0] low_im;
  logic signed [33:0] step_re;
  logic signed [33:0] step_im;

  assign post_select = ratio_done[1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= '0;
    end else if (clearing) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[4:1], |ratio_done};
    end
  end

  always_ff @(posedge gclk) begin
    if (|ratio_done) begin
      post_position <= held_position[post_select];
      post_sh <= held_sh[post_select];
      post_e_re <= held_e[post_select][31:16];
      post_e_im <= -signed'(held_e[post_select][15:0]);
    end
  end

  ec_mul #(.A_WIDTH(17), .B_WIDTH(17)) u_mu_ratio_mul (
    .clk     (gclk),
    .a       ({1'b0, mu_pass}),
    .b       ({1'b0, ratio[post_select]}),
    .product (mu_ratio)
  );

  ec_mul #(.A_WIDTH(17), .B_WIDTH(16)) u_high_re_mul (
    .clk     (gclk),
    .a       ({1'b0, mu_ratio[31:16]}),
    .b       (post_e_re),
    .product (high_re)
  );

  ec_mul #(.A_WIDTH(17), .B_WIDTH(16)) u_low_re_mul (
    .clk     (gclk),
    .a       ({1'b0, mu_ratio[15:0]}),
    .b       (post_e_re),
    .product (low_re)
  );

  ec_mul #(.A_WIDTH(17), .B_WIDTH(16)) u_high_im_mul (
    .clk     (gclk),
    .a       ({1'b0, mu_ratio[31:16]}),
    .b       (post_e_im),
    .product (high_im)
  );

  ec_mul #(.A_WIDTH(17), .B_WIDTH(16)) u_low_im_mul (
    .clk     (gclk),
    .a       ({1'b0, mu_ratio[15:0]}),
    .b       (post_e_im),
    .product (low_im)
  );

  always_ff @(posedge gclk) begin
    step_re <= 34'(high_re) + 34'(low_re >>> 16) + 34'sd8192;
    step_im <= 34'(high_im) + 34'(low_im >>> 16) + 34'sd8192;
  end

  assign store_write = post_valid[5];
  assign store_position = post_position;
  assign store_word = {sat16(20'(step_re >>> 14)), sat16(20'(step_im >>> 14)), post_sh};

endmodule
