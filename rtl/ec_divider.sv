// Restoring divider that forms min(floor(2^31 / divisor), 65535) in 16 cycles.
module ec_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,     // 32768 to 65535
  output logic [15:0] quotient,
  output logic        done
);

  // The remainder starts at 2^15 for quotient bits 15 to 0. Bit 16 of the
  // quotient is set only for divisor 2^15, where every later bit is set as
  // well, so the limit to 65535 comes out without a compare.
  logic [15:0] divisor_hold;
  logic [15:0] remainder;
  logic [16:0] doubled;
  logic [17:0] trial;
  logic        fits;

  assign doubled = {remainder, 1'b0};
  assign trial = {1'b0, doubled} - {2'b0, divisor_hold};
  assign fits = !trial[17];

  // CONTROL
  logic       busy;
  logic [3:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 4'd15;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (busy) begin
        busy <= count != 4'd15;
        count <= count + 4'd1;
      end
    end
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_hold <= divisor;
      remainder <= 16'h8000;
    end else if (busy) begin
      remainder <= fits ? trial[15:0] : doubled[15:0];
      quotient <= {quotient[14:0], fits};
    end
  end

endmodule
