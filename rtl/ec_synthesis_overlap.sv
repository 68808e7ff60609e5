// Windowing, overlap-add into ovl and output word fetch of the synthesis bank.
module ec_synthesis_overlap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic [8:0]  clear_address,

  input  logic [1:0]  transformed_count,
  output logic        window_read,
  output logic [7:0]  window_address,
  input  logic [31:0] fft_rdata,

  output logic        syn_coef_en,
  output logic [7:0]  syn_coef_addr,
  input  logic [31:0] syn_coef_rdata,    // 7 cycles after syn_coef_addr

  output logic        ovl_p0_en,
  output logic [8:0]  ovl_p0_addr,
  output logic [31:0] ovl_p0_wdata,
  output logic        ovl_p1_en,
  output logic [8:0]  ovl_p1_addr,
  input  logic [31:0] ovl_p1_rdata,

  input  logic        out_slot,
  output logic [31:0] out_word
);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    else if (value < -18'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  // ISSUE
  // Product {position, segment} forms o[i] for i = 64 segment + position,
  // so u of a position is read once and used for eight products in a row.
  logic [8:0] product;
  logic [5:0] position;
  logic [2:0] segment;
  logic [1:0] window_count;
  logic       window_half;
  logic [8:0] frame_base;
  logic       primed;
  logic       first_fetch;
  logic [8:0] out_pointer;
  logic       fetch;
  logic       issue;

  assign position = product[8:3];
  assign segment = product[2:0];

  // An output fetch reaches ovl port 1 in the cycle where this product's
  // overlap read would, so the product waits one cycle.
  assign fetch = (out_slot && primed) || first_fetch;
  assign issue = (transformed_count != window_count) && !fetch;
  assign window_read = issue && (segment == 3'd0);
  assign window_address = {window_half, 1'b0, position[1:0], position[3:2], position[5:4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      window_count <= '0;
      window_half <= 1'b0;
      frame_base <= '0;
      syn_coef_en <= 1'b0;
    end else if (clearing) begin
      product <= '0;
      window_count <= '0;
      window_half <= 1'b0;
      frame_base <= '0;
      syn_coef_en <= 1'b0;
    end else begin
      syn_coef_en <= issue;
      if (issue) begin
        product <= product + 9'd1;
        if (product == 9'd511) begin
          window_count <= window_count + 2'd1;
          window_half <= !window_half;
          frame_base <= frame_base + 9'd48;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    syn_coef_addr <= {segment, position[5:1]};
  end

  // PIPELINE CONTROL
  // Stage s holds the product issued s cycles earlier: u arrives in stage 3,
  // the coefficient in stage 8, ovl is read from stage 9 and written from
  // stage 12.
  logic [12:1] stage_valid;
  logic [12:1] stage_fetch;
  logic [12:1] stage_read;     // i < 464: add to the running sum
  logic [12:1] stage_first;    // i = 0
  logic [12:1] stage_done;     // checks only
  logic [8:1]  stage_head;     // first product of a position
  logic [8:1]  stage_odd;
  logic [8:0]  stage_address [12:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_fetch <= '0;
    end else if (clearing) begin
      stage_valid <= '0;
      stage_fetch <= '0;
    end else begin
      stage_valid <= {stage_valid[11:1], issue};
      stage_fetch <= {stage_fetch[11:1], fetch};
    end
  end

  always_ff @(posedge clk) begin
    stage_read <= {stage_read[11:1], !((segment == 3'd7) && (position[5:4] != 2'd0))};
    stage_first <= {stage_first[11:1], product == 9'd0};
    stage_done <= {stage_done[11:1], (segment == 3'd0) && (position < 6'd48)};
    stage_head <= {stage_head[7:1], segment == 3'd0};
    stage_odd <= {stage_odd[7:1], position[0]};
    stage_address[1] <= frame_base + {segment, position};
    for (int stage = 2; stage <= 12; stage++)
      stage_address[stage] <= stage_address[stage - 1];
  end

  // WINDOW PRODUCTS
  logic [31:0] u_next;
  logic [31:0] u_hold;
  logic signed [15:0] coefficient;
  logic signed [23:0] partial_high_re;
  logic signed [23:0] partial_high_im;
  logic signed [24:0] partial_low_re;
  logic signed [24:0] partial_low_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [16:0] window_re;
  logic signed [16:0] window_im;

  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_head[3])
      u_next <= fft_rdata;
    if (stage_valid[8] && stage_head[8])
      u_hold <= u_next;
    coefficient <= stage_odd[8] ? syn_coef_rdata[31:16] : syn_coef_rdata[15:0];
  end

  // The 16x16 products are split on the coefficient byte over two stages.
  always_ff @(posedge clk) begin
    partial_high_re <= $signed(u_hold[31:16]) * $signed(coefficient[15:8]);
    partial_high_im <= $signed(u_hold[15:0]) * $signed(coefficient[15:8]);
    partial_low_re <= $signed(u_hold[31:16]) * $signed({1'b0, coefficient[7:0]});
    partial_low_im <= $signed(u_hold[15:0]) * $signed({1'b0, coefficient[7:0]});
    product_re <= (32'(partial_high_re) <<< 8) + 32'(partial_low_re);
    product_im <= (32'(partial_high_im) <<< 8) + 32'(partial_low_im);
    window_re <= 17'((product_re + 32'sd16384) >>> 15);
    window_im <= 17'((product_im + 32'sd16384) >>> 15);
  end

  // OVERLAP-ADD
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  always_comb begin
    if (stage_read[12]) begin
      sum_re = 18'($signed(ovl_p1_rdata[31:16])) + 18'(window_re);
      sum_im = 18'($signed(ovl_p1_rdata[15:0])) + 18'(window_im);
    end else begin
      sum_re = 18'(window_re);
      sum_im = 18'(window_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovl_p0_en <= 1'b0;
      ovl_p1_en <= 1'b0;
    end else begin
      ovl_p0_en <= clearing || stage_valid[12];
      ovl_p1_en <= !clearing && (stage_fetch[9] || (stage_valid[9] && stage_read[9]));
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      ovl_p0_addr <= clear_address;
      ovl_p0_wdata <= '0;
    end else begin
      ovl_p0_addr <= stage_address[12];
      ovl_p0_wdata <= {sat16(sum_re), sat16(sum_im)};
    end
    if (stage_fetch[9])
      ovl_p1_addr <= out_pointer;
    else
      ovl_p1_addr <= stage_address[9];
    if (stage_fetch[12])
      out_word <= ovl_p1_rdata;
  end

  // OUTPUT FETCH
  // Each out_slot fetches the word of the next slot. The first fetch after
  // clearing follows the first overlap write of word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      first_fetch <= 1'b0;
      out_pointer <= '0;
    end else if (clearing) begin
      primed <= 1'b0;
      first_fetch <= 1'b0;
      out_pointer <= '0;
    end else begin
      primed <= primed || (stage_valid[12] && stage_first[12]);
      first_fetch <= stage_valid[12] && stage_first[12] && !primed;
      out_pointer <= out_pointer + 9'(stage_fetch[9]);
    end
  end

  // CHECKS
  // The counts wrap, and their difference stays far below 2^15.
  logic [15:0] completed_count;
  logic [15:0] fetch_count;
  logic        word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_count <= '0;
      fetch_count <= '0;
      word_ready <= 1'b0;
    end else if (clearing) begin
      completed_count <= '0;
      fetch_count <= '0;
      word_ready <= 1'b0;
    end else begin
      completed_count <= completed_count + 16'(stage_valid[12] && stage_done[12]);
      fetch_count <= fetch_count + 16'(stage_fetch[9]);
      word_ready <= stage_fetch[12] || (word_ready && !out_slot);
    end
  end

  // The checks wait for the first reset, because a random start state can
  // trip them before it. The flag is set in an assertion's action, which
  // synthesis drops with the assertion, so it costs no register.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_taken: assert (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && stage_fetch[9] |-> ($signed(completed_count - fetch_count) > 0))
    else $error("output word %0d read before the overlap-add completed it", fetch_count);
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && out_slot && !clearing |-> word_ready)
    else $error("out_slot without a fetched output word");
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && stage_fetch[9] |-> !stage_valid[9])
    else $error("output fetch and overlap read meet on ovl port 1");

endmodule
