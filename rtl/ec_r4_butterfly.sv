// Radix-4 decimation-in-frequency butterfly with its twiddle multiply and scaling.
module ec_r4_butterfly #(
  parameter int INVERSE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_mb,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [1:0]  out_q
);

  // Result q leaves in cycle T + BF_LATENCY + q, where T is the cycle in
  // which a3 arrives. The a3 cycles of two operand sets must be at least
  // four cycles apart.
  localparam int BF_LATENCY = 5;

  // OPERAND CAPTURE
  logic [1:0]  in_count;
  logic [31:0] a0;
  logic [31:0] a1;
  logic [31:0] a2;
  logic [3:0]  mb_hold;
  logic        last_operand;

  assign last_operand = in_valid && in_count == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= 2'd0;
    end else if (in_valid) begin
      in_count <= in_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_count == 2'd0) begin
      a0 <= in_data;
      mb_hold <= in_mb;
    end
    if (in_valid && in_count == 2'd1) begin
      a1 <= in_data;
    end
    if (in_valid && in_count == 2'd2) begin
      a2 <= in_data;
    end
  end

  // SUMS AND DIFFERENCES
  logic signed [16:0] s0_re;
  logic signed [16:0] s0_im;
  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;
  logic signed [16:0] d0_re;
  logic signed [16:0] d0_im;
  logic signed [16:0] d1_re;
  logic signed [16:0] d1_im;
  logic [3:0]         mb_sum;

  always_ff @(posedge clk) begin
    if (last_operand) begin
      s0_re <= 17'(signed'(a0[31:16])) + 17'(signed'(a2[31:16]));
      s0_im <= 17'(signed'(a0[15:0])) + 17'(signed'(a2[15:0]));
      s1_re <= 17'(signed'(a1[31:16])) + 17'(signed'(in_data[31:16]));
      s1_im <= 17'(signed'(a1[15:0])) + 17'(signed'(in_data[15:0]));
      d0_re <= 17'(signed'(a0[31:16])) - 17'(signed'(a2[31:16]));
      d0_im <= 17'(signed'(a0[15:0])) - 17'(signed'(a2[15:0]));
      d1_re <= 17'(signed'(a1[31:16])) - 17'(signed'(in_data[31:16]));
      d1_im <= 17'(signed'(a1[15:0])) - 17'(signed'(in_data[15:0]));
      mb_sum <= mb_hold;
    end
  end

  // OUTPUT SEQUENCE
  logic       sequence_active;
  logic [1:0] sequence_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_q <= 2'd0;
    end else if (last_operand) begin
      sequence_active <= 1'b1;
      sequence_q <= 2'd0;
    end else if (sequence_active) begin
      sequence_active <= sequence_q != 2'd3;
      sequence_q <= sequence_q + 2'd1;
    end
  end

  // BUTTERFLY OUTPUT q
  // Odd outputs are d0 -+ j*d1; the inverse swaps b1 and b3.
  logic               swap_odd;
  logic signed [16:0] first_re;
  logic signed [16:0] first_im;
  logic signed [16:0] second_re;
  logic signed [16:0] second_im;
  logic               subtract_re;
  logic               subtract_im;

  assign swap_odd = sequence_q[1] ^ (INVERSE != 0);

  always_comb begin
    if (sequence_q[0]) begin
      first_re = d0_re;
      first_im = d0_im;
      second_re = d1_im;
      second_im = d1_re;
      subtract_re = swap_odd;
      subtract_im = !swap_odd;
    end else begin
      first_re = s0_re;
      first_im = s0_im;
      second_re = s1_re;
      second_im = s1_im;
      subtract_re = sequence_q[1];
      subtract_im = sequence_q[1];
    end
  end

  // TWIDDLE TABLE
  logic [5:0]  twiddle_index;
  logic [31:0] twiddle;

  assign twiddle_index = 6'(sequence_q * mb_sum);

  always_comb begin
    case (twiddle_index)
      6'd0: twiddle = {16'sd32767, 16'sd0};
      6'd1: twiddle = {16'sd32609, -16'sd3212};
      6'd2: twiddle = {16'sd32137, -16'sd6393};
      6'd3: twiddle = {16'sd31356, -16'sd9512};
      6'd4: twiddle = {16'sd30273, -16'sd12539};
      6'd5: twiddle = {16'sd28898, -16'sd15446};
      6'd6: twiddle = {16'sd27245, -16'sd18204};
      6'd7: twiddle = {16'sd25329, -16'sd20787};
      6'd8: twiddle = {16'sd23170, -16'sd23170};
      6'd9: twiddle = {16'sd20787, -16'sd25329};
      6'd10: twiddle = {16'sd18204, -16'sd27245};
      6'd11: twiddle = {16'sd15446, -16'sd28898};
      6'd12: twiddle = {16'sd12539, -16'sd30273};
      6'd13: twiddle = {16'sd9512, -16'sd31356};
      6'd14: twiddle = {16'sd6393, -16'sd32137};
      6'd15: twiddle = {16'sd3212, -16'sd32609};
      6'd16: twiddle = {16'sd0, -16'sd32767};
      6'd17: twiddle = {-16'sd3212, -16'sd32609};
      6'd18: twiddle = {-16'sd6393, -16'sd32137};
      6'd19: twiddle = {-16'sd9512, -16'sd31356};
      6'd20: twiddle = {-16'sd12539, -16'sd30273};
      6'd21: twiddle = {-16'sd15446, -16'sd28898};
      6'd22: twiddle = {-16'sd18204, -16'sd27245};
      6'd23: twiddle = {-16'sd20787, -16'sd25329};
      6'd24: twiddle = {-16'sd23170, -16'sd23170};
      6'd25: twiddle = {-16'sd25329, -16'sd20787};
      6'd26: twiddle = {-16'sd27245, -16'sd18204};
      6'd27: twiddle = {-16'sd28898, -16'sd15446};
      6'd28: twiddle = {-16'sd30273, -16'sd12539};
      6'd29: twiddle = {-16'sd31356, -16'sd9512};
      6'd30: twiddle = {-16'sd32137, -16'sd6393};
      6'd31: twiddle = {-16'sd32609, -16'sd3212};
      6'd32: twiddle = {-16'sd32767, 16'sd0};
      6'd33: twiddle = {-16'sd32609, 16'sd3212};
      6'd34: twiddle = {-16'sd32137, 16'sd6393};
      6'd35: twiddle = {-16'sd31356, 16'sd9512};
      6'd36: twiddle = {-16'sd30273, 16'sd12539};
      6'd37: twiddle = {-16'sd28898, 16'sd15446};
      6'd38: twiddle = {-16'sd27245, 16'sd18204};
      6'd39: twiddle = {-16'sd25329, 16'sd20787};
      6'd40: twiddle = {-16'sd23170, 16'sd23170};
      6'd41: twiddle = {-16'sd20787, 16'sd25329};
      6'd42: twiddle = {-16'sd18204, 16'sd27245};
      6'd43: twiddle = {-16'sd15446, 16'sd28898};
      6'd44: twiddle = {-16'sd12539, 16'sd30273};
      6'd45: twiddle = {-16'sd9512, 16'sd31356};
      default: twiddle = 32'd0;
    endcase
  end

  // BUTTERFLY STAGE
  logic               valid_b;
  logic [1:0]         q_b;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [15:0] w_cos;
  logic signed [15:0] w_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= sequence_active;
    end
  end

  always_ff @(posedge clk) begin
    q_b <= sequence_q;
    b_re <= subtract_re ? 18'(first_re) - 18'(second_re) : 18'(first_re) + 18'(second_re);
    b_im <= subtract_im ? 18'(first_im) - 18'(second_im) : 18'(first_im) + 18'(second_im);
    w_cos <= twiddle[31:16];
    w_sin <= twiddle[15:0];
  end

  // PARTIAL PRODUCTS
  // Every 18x16 product is split at bit 8 of the twiddle, so that the
  // multiply spans two register stages.
  logic               valid_p;
  logic [1:0]         q_p;
  logic signed [25:0] re_cos_high;
  logic signed [26:0] re_cos_low;
  logic signed [25:0] im_sin_high;
  logic signed [26:0] im_sin_low;
  logic signed [25:0] re_sin_high;
  logic signed [26:0] re_sin_low;
  logic signed [25:0] im_cos_high;
  logic signed [26:0] im_cos_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    q_p <= q_b;
    re_cos_high <= b_re * signed'(w_cos[15:8]);
    re_cos_low <= b_re * signed'({1'b0, w_cos[7:0]});
    im_sin_high <= b_im * signed'(w_sin[15:8]);
    im_sin_low <= b_im * signed'({1'b0, w_sin[7:0]});
    re_sin_high <= b_re * signed'(w_sin[15:8]);
    re_sin_low <= b_re * signed'({1'b0, w_sin[7:0]});
    im_cos_high <= b_im * signed'(w_cos[15:8]);
    im_cos_low <= b_im * signed'({1'b0, w_cos[7:0]});
  end

  // PRODUCT SUMS AND ROUNDING
  localparam logic signed [34:0] ROUND_HALF = 35'sd32768;

  logic signed [34:0] re_cos;
  logic signed [34:0] im_sin;
  logic signed [34:0] re_sin;
  logic signed [34:0] im_cos;
  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;
  logic               valid_r;
  logic [1:0]         q_r;
  logic signed [18:0] real_round;
  logic signed [18:0] imag_round;

  assign re_cos = (35'(re_cos_high) <<< 8) + 35'(re_cos_low);
  assign im_sin = (35'(im_sin_high) <<< 8) + 35'(im_sin_low);
  assign re_sin = (35'(re_sin_high) <<< 8) + 35'(re_sin_low);
  assign im_cos = (35'(im_cos_high) <<< 8) + 35'(im_cos_low);
  assign real_sum = (INVERSE != 0) ? re_cos + im_sin + ROUND_HALF : re_cos - im_sin + ROUND_HALF;
  assign imag_sum = (INVERSE != 0) ? im_cos - re_sin + ROUND_HALF : im_cos + re_sin + ROUND_HALF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= valid_p;
    end
  end

  always_ff @(posedge clk) begin
    q_r <= q_p;
    real_round <= real_sum[34:16];
    imag_round <= imag_sum[34:16];
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_q <= 2'd0;
    end else begin
      out_valid <= valid_r;
      if (valid_r) begin
        out_q <= q_r;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_r) begin
      out_data <= {saturate(real_round), saturate(imag_round)};
    end
  end

endmodule
