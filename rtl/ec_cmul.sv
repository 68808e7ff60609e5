// Complex product a * b or a * conj(b) of 16-bit words in two stages, with two addends.
module ec_cmul (
  input  logic               clk,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic               conj_b,
  input  logic signed [39:0] add0_re,     // second stage
  input  logic signed [39:0] add0_im,
  input  logic signed [39:0] add1_re,
  input  logic signed [39:0] add1_im,
  output logic signed [39:0] sum_re,      // second stage, registered by the caller
  output logic signed [39:0] sum_im
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  // SIGN OF THE CROSS TERMS
  // The subtracted product of each part is formed as ~x * y + y, so that no
  // negation sits ahead of the multipliers. The added y goes in as a fix-up.
  logic signed [15:0] ii_factor;
  logic signed [15:0] ri_factor;

  assign ii_factor = conj_b ? a_im : ~a_im;
  assign ri_factor = conj_b ? ~a_re : a_re;

  // FIRST STAGE
  // Each 16x16 product is split at bit 8 of its second factor.
  logic signed [23:0] rr_high;
  logic signed [24:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [24:0] ir_low;
  logic signed [15:0] fix_re;
  logic signed [15:0] fix_im;

  always_ff @(posedge clk) begin
    rr_high <= 24'(a_re) * 24'(signed'(b_re[15:8]));
    rr_low <= 25'(a_re) * 25'(signed'({1'b0, b_re[7:0]}));
    ii_high <= 24'(ii_factor) * 24'(signed'(b_im[15:8]));
    ii_low <= 25'(ii_factor) * 25'(signed'({1'b0, b_im[7:0]}));
    ri_high <= 24'(ri_factor) * 24'(signed'(b_im[15:8]));
    ri_low <= 25'(ri_factor) * 25'(signed'({1'b0, b_im[7:0]}));
    ir_high <= 24'(a_im) * 24'(signed'(b_re[15:8]));
    ir_low <= 25'(a_im) * 25'(signed'({1'b0, b_re[7:0]}));
    fix_re <= conj_b ? 16'sd0 : b_im;
    fix_im <= conj_b ? b_im : 16'sd0;
  end

  // SECOND STAGE
  assign sum_re = (40'(rr_high) <<< 8) + 40'(rr_low) + (40'(ii_high) <<< 8) + 40'(ii_low)
                + 40'(fix_re) + add0_re + add1_re;
  assign sum_im = (40'(ri_high) <<< 8) + 40'(ri_low) + (40'(ir_high) <<< 8) + 40'(ir_low)
                + 40'(fix_im) + add0_im + add1_im;

endmodule
