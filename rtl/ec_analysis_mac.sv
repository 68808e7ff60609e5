// Windowing multiply-accumulate of one complex stream over the eight taps of a position.
module ec_analysis_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] sample,
  input  logic [15:0] coefficient,
  output logic [31:0] sum
);

  // PARTIAL PRODUCTS
  // Every 16x16 product is split at bit 8 of the coefficient, so that the
  // multiply spans two register stages.
  logic               product_valid;
  logic               product_first;
  logic signed [23:0] real_high;
  logic signed [24:0] real_low;
  logic signed [23:0] imag_high;
  logic signed [24:0] imag_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    real_high <= signed'(sample[31:16]) * signed'(coefficient[15:8]);
    real_low <= signed'(sample[31:16]) * signed'({1'b0, coefficient[7:0]});
    imag_high <= signed'(sample[15:0]) * signed'(coefficient[15:8]);
    imag_low <= signed'(sample[15:0]) * signed'({1'b0, coefficient[7:0]});
  end

  // ACCUMULATION
  // The sum starts from the rounding half of rnd(., 15).
  localparam logic signed [34:0] ROUND_HALF = 35'sd16384;

  logic signed [34:0] real_sum;
  logic signed [34:0] imag_sum;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      real_sum <= (product_first ? ROUND_HALF : real_sum) + (35'(real_high) <<< 8) + 35'(real_low);
      imag_sum <= (product_first ? ROUND_HALF : imag_sum) + (35'(imag_high) <<< 8) + 35'(imag_low);
    end
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign sum = {saturate(real_sum[34:15]), saturate(imag_sum[34:15])};

endmodule
