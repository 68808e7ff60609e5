// Random operand sets through both butterflies, checked against exact arithmetic.
`timescale 1ns / 1ps

module butterfly_tb;

  localparam int SETS = 4000;
  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [3:0]  in_mb = '0;
  logic        out_valid [2];
  logic [31:0] out_data [2];
  logic [1:0]  out_q [2];

  always #5 clk = !clk;

  // Inputs change 1 ns after the edge, clear of the gated clock's edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  ec_r4_butterfly #(.INVERSE(0)) u_forward (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_data(in_data), .in_mb(in_mb),
    .out_valid(out_valid[0]), .out_data(out_data[0]), .out_q(out_q[0])
  );

  ec_r4_butterfly #(.INVERSE(1)) u_inverse (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_data(in_data), .in_mb(in_mb),
    .out_valid(out_valid[1]), .out_data(out_data[1]), .out_q(out_q[1])
  );

  // REFERENCE ARITHMETIC
  function automatic longint round_away(real value);
    if (value < 0.0) begin
      return -longint'($floor(-value + 0.5));
    end
    return longint'($floor(value + 0.5));
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint rnd16(longint value);
    return (value + 32768) >>> 16;
  endfunction

  function automatic longint part(logic [31:0] word, bit imag);
    return imag ? longint'(signed'(word[15:0])) : longint'(signed'(word[31:16]));
  endfunction

  function automatic logic [31:0] expected(logic [31:0] a [4], int mb, int q, bit inverse);
    longint s0r = part(a[0], 0) + part(a[2], 0);
    longint s0i = part(a[0], 1) + part(a[2], 1);
    longint s1r = part(a[1], 0) + part(a[3], 0);
    longint s1i = part(a[1], 1) + part(a[3], 1);
    longint d0r = part(a[0], 0) - part(a[2], 0);
    longint d0i = part(a[0], 1) - part(a[2], 1);
    longint d1r = part(a[1], 0) - part(a[3], 0);
    longint d1i = part(a[1], 1) - part(a[3], 1);
    longint sign = inverse ? -1 : 1;
    longint br;
    longint bi;
    longint wr;
    longint wi;
    longint pr;
    longint pi;
    real angle = 2.0 * 3.14159265358979323846 * (q * mb) / 64.0;
    case (q)
      0: begin
        br = s0r + s1r;
        bi = s0i + s1i;
      end
      1: begin
        br = d0r + sign * d1i;
        bi = d0i - sign * d1r;
      end
      2: begin
        br = s0r - s1r;
        bi = s0i - s1i;
      end
      default: begin
        br = d0r - sign * d1i;
        bi = d0i + sign * d1r;
      end
    endcase
    wr = round_away(32767.0 * $cos(angle));
    wi = sign * round_away(-32767.0 * $sin(angle));
    pr = br * wr - bi * wi;
    pi = br * wi + bi * wr;
    return {16'(sat16(rnd16(pr))), 16'(sat16(rnd16(pi)))};
  endfunction

  // STIMULUS
  logic [31:0] operands [4];
  logic [31:0] expect_queue [$];
  int          last_cycle_queue [$];
  int          cycle = 0;
  int          errors = 0;
  int          checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] random_word(int style);
    logic [31:0] word = $urandom;
    case (style)
      0: word = {16'h7fff, 16'h8000};
      1: word = {16'h8000, 16'h7fff};
      2: word = {16'h8000, 16'h8000};
      default: ;
    endcase
    return word;
  endfunction

  initial begin
    // A falling edge, so that the asynchronous reset also acts on a stopped clock
    #1 rst_n <= 1'b0;
    int style;
    int mb;
    repeat (3) step();
    rst_n <= 1'b1;
    repeat (2) step();
    for (int set = 0; set < SETS; set++) begin
      style = $urandom_range(0, 7);
      mb = $urandom_range(0, 15);
      for (int q = 0; q < 4; q++) begin
        operands[q] = random_word(style == 3 ? int'(q == 1) * 2 : style);
      end
      for (int q = 0; q < 4; q++) begin
        in_valid <= 1'b1;
        in_data <= operands[q];
        in_mb <= q == 0 ? 4'(mb) : 4'($urandom);
        step();
        if (q < 3 && $urandom_range(0, 3) == 0) begin
          in_valid <= 1'b0;
          in_data <= $urandom;
          repeat ($urandom_range(1, 3)) step();
        end
      end
      for (int q = 0; q < 4; q++) begin
        expect_queue.push_back(expected(operands, mb, q, 0));
        expect_queue.push_back(expected(operands, mb, q, 1));
      end
      last_cycle_queue.push_back(cycle - 1);
      in_valid <= 1'b0;
      in_data <= $urandom;
      if ($urandom_range(0, 1) == 1) begin
        repeat ($urandom_range(1, 6)) step();
      end
    end
    repeat (20) step();
    if (checked != 8 * SETS || expect_queue.size() != 0) begin
      $error("checked %0d results, %0d left over", checked, expect_queue.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS butterfly_tb: %0d results", checked);
    end else begin
      $display("FAIL butterfly_tb: %0d errors", errors);
    end
    $finish;
  end

  // CHECK
  int          q_seen = 0;
  int          first_cycle;
  logic [31:0] want;

  always @(negedge clk) begin
    if (out_valid[0] != out_valid[1]) begin
      $error("forward and inverse valids differ");
      errors++;
    end
    if (out_valid[0]) begin
      if (q_seen == 0) begin
        first_cycle = last_cycle_queue.pop_front();
        if (cycle != first_cycle + LATENCY) begin
          $error("result at cycle %0d, a3 at %0d", cycle, first_cycle);
          errors++;
        end
      end
      for (int direction = 0; direction < 2; direction++) begin
        want = expect_queue.pop_front();
        if (out_data[direction] !== want || out_q[direction] != 2'(q_seen)) begin
          $error("direction %0d q %0d: got %h want %h", direction, q_seen, out_data[direction], want);
          errors++;
        end
        checked++;
      end
      q_seen = (q_seen + 1) % 4;
    end
  end

endmodule
