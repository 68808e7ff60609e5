// Result queue between the butterfly and the fft_a write port.
module ec_analysis_queue #(
  parameter int ADDRESS_BITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] pop_data,
  output logic        empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [31:0]           storage [DEPTH];
  logic [ADDRESS_BITS:0] head;
  logic [ADDRESS_BITS:0] tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[tail[ADDRESS_BITS-1:0]] <= push_data;
    end
  end

  assign pop_data = storage[head[ADDRESS_BITS-1:0]];
  assign empty = head == tail;

endmodule
