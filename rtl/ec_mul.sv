// Signed product in two stages, split at the middle bit of the second factor.
module ec_mul #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int Low = B_WIDTH / 2;
  localparam int HighWidth = A_WIDTH + B_WIDTH - Low;
  localparam int LowWidth = A_WIDTH + Low + 1;
  localparam int Width = A_WIDTH + B_WIDTH;

  // FIRST STAGE
  logic signed [HighWidth-1:0] high;
  logic signed [LowWidth-1:0]  low;

  always_ff @(posedge clk) begin
    high <= HighWidth'(a) * HighWidth'(signed'(b[B_WIDTH-1:Low]));
    low <= LowWidth'(a) * LowWidth'(signed'({1'b0, b[Low-1:0]}));
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    product <= (Width'(high) <<< Low) + Width'(low);
  end

endmodule
