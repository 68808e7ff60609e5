// Result queue between the butterfly and the fft_a write port.
module ec_analysis_queue #(
  parameter int ADDRESS_BITS = 3
) (
  input  logic        clk,
  input  logic        free_clk,       // clk ahead of the unit's gate
  input  logic        clock_enable,   // the unit gate's enable
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] pop_data,
  output logic        empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [DEPTH-1:0][31:0] storage;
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

  // A word is written in a few cycles of each frame, so each word has a
  // clock gate of its own in place of a load enable on every bit. The word
  // gates take the free clock with the unit's enable folded in, so that no
  // register sits behind two gates.
  for (genvar word = 0; word < DEPTH; word++) begin : gen_word
    logic        word_clk;
    logic [31:0] value;

    ec_clock_gate u_word_gate (
      .clk     (free_clk),
      .en      (clock_enable && push && tail[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= push_data;
    end

    assign storage[word] = value;
  end

  assign pop_data = storage[head[ADDRESS_BITS-1:0]];
  assign empty = head == tail;

endmodule
