// Inverse FFT of the synthesis bank, in place in one half of fft_s.
module ec_synthesis_ifft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,

  input  logic [31:0] e,
  input  logic [5:0]  e_pos,
  input  logic        e_valid,

  input  logic        window_read,       // windowing takes port 1 this cycle
  input  logic [7:0]  window_address,

  output logic        fft_p0_en,
  output logic [7:0]  fft_p0_addr,
  output logic [31:0] fft_p0_wdata,
  output logic        fft_p1_en,
  output logic [7:0]  fft_p1_addr,
  input  logic [31:0] fft_p1_rdata,

  output logic [1:0]  transformed_count  // frames whose transform is written, mod 4
);

  // ADDRESSING
  // Steps 0 to 31 run in four groups of eight: four stage-0 butterflies
  // (span 16), then the four stage-1 butterflies (span 4) that use exactly
  // their results. Steps 32 to 47 are stage 2 (span 1).
  function automatic logic [5:0] operand_address(input logic [5:0] step, input logic [1:0] operand);
    if (step[5])
      return {step[3:0], operand};
    else if (step[2])
      return {step[1:0], operand, step[4:3]};
    else
      return {operand, step[1:0], step[4:3]};
  endfunction

  function automatic logic [3:0] twiddle_base(input logic [5:0] step);
    if (step[5])
      return 4'd0;
    else if (step[2])
      return {step[4:3], 2'b00};
    else
      return {step[1:0], step[4:3]};
  endfunction

  function automatic logic [5:0] reverse_digits(input logic [5:0] position);
    return {position[1:0], position[3:2], position[5:4]};
  endfunction

  // PORT 0 WRITES
  logic [6:0] e_count;   // bit 6 is the half of the frame being received
  logic       write_half;
  logic [5:0] write_step;
  logic [1:0] write_operand;
  logic [1:0] queue_count;
  logic       queue_read;
  logic [31:0] queue_data [2];
  logic       pop;

  assign pop = (queue_count != 2'd0) && !e_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_count <= '0;
      fft_p0_en <= 1'b0;
    end else if (clearing) begin
      e_count <= '0;
      fft_p0_en <= 1'b0;
    end else begin
      e_count <= e_count + 7'(e_valid);
      fft_p0_en <= e_valid || pop;
    end
  end

  // e of the next frame has the port first, and butterfly results wait in the queue.
  always_ff @(posedge clk) begin
    if (e_valid) begin
      fft_p0_addr <= {e_count[6], 1'b0, reverse_digits(e_pos)};
      fft_p0_wdata <= e;
    end else begin
      fft_p0_addr <= {write_half, 1'b0, operand_address(write_step, write_operand)};
      fft_p0_wdata <= queue_data[queue_read];
    end
  end

  // READ SEQUENCE
  logic       read_half;
  logic [5:0] read_step;
  logic [1:0] read_operand;
  logic       read_rest;
  logic [6:0] available;
  logic       drained;
  logic       stage_zero;
  logic       stage_first;
  logic       ready;
  logic       read_go;

  assign available = e_count - {read_half, 6'd0};
  assign drained = (write_half == read_half) && (write_step == read_step) && (write_operand == 2'd0);
  assign stage_zero = !read_step[5] && !read_step[2];
  assign stage_first = (read_step == 6'd32) || (!read_step[5] && read_step[2] && (read_step[1:0] == 2'd0));

  // A stage-0 butterfly waits for its four positions. The first butterfly of
  // stage 1 or 2 waits until every earlier result is written, because the
  // transform works in place.
  always_comb begin
    if (stage_zero)
      ready = available[6:2] > {1'b0, read_step[4:3], read_step[1:0]};
    else if (stage_first)
      ready = drained;
    else
      ready = 1'b1;
  end

  // One idle cycle after each operand set keeps a gap between result bursts
  // for the e writes, so the result queue never holds more than two words.
  assign read_go = !clearing && !window_read && ((read_operand != 2'd0) || (ready && !read_rest));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_step <= '0;
      read_operand <= '0;
      read_rest <= 1'b0;
      fft_p1_en <= 1'b0;
    end else if (clearing) begin
      read_half <= 1'b0;
      read_step <= '0;
      read_operand <= '0;
      read_rest <= 1'b0;
      fft_p1_en <= 1'b0;
    end else begin
      fft_p1_en <= window_read || read_go;
      read_rest <= read_go && (read_operand == 2'd3);
      if (read_go) begin
        read_operand <= read_operand + 2'd1;
        if (read_operand == 2'd3) begin
          read_step <= (read_step == 6'd47) ? 6'd0 : read_step + 6'd1;
          read_half <= read_half ^ (read_step == 6'd47);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_read)
      fft_p1_addr <= window_address;
    else
      fft_p1_addr <= {read_half, 1'b0, operand_address(read_step, read_operand)};
  end

  // BUTTERFLY FEED
  // Read data stands in the wrapper's capture flop two cycles after the
  // address, so the operand valid and twiddle base follow the read by three
  // flops. After a disable the butterfly may hold part of an operand set,
  // so the clearing pass sends dummy operands until the set is complete.
  logic [3:1] operand_valid;
  logic [3:0] operand_base [3:1];
  logic [1:0] operand_phase;
  logic       flush;
  logic       result_valid;
  logic [31:0] result_data;
  logic [1:0] result_q;

  assign flush = clearing && (operand_valid == 3'd0) && (operand_phase != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= '0;
      operand_phase <= '0;
    end else begin
      operand_valid <= {operand_valid[2:1], read_go || flush};
      operand_phase <= operand_phase + 2'(operand_valid[3]);
    end
  end

  always_ff @(posedge clk) begin
    operand_base[1] <= twiddle_base(read_step);
    operand_base[2] <= operand_base[1];
    operand_base[3] <= operand_base[2];
  end

  ec_r4_butterfly #(.INVERSE(1)) u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (operand_valid[3]),
    .in_data   (fft_p1_rdata),
    .in_mb     (operand_base[3]),
    .out_valid (result_valid),
    .out_data  (result_data),
    .out_q     (result_q)
  );

  // RESULT QUEUE
  logic push;
  logic queue_write;
  logic [1:0] push_operand;   // checks only

  assign push = result_valid && !clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      push_operand <= '0;
      write_half <= 1'b0;
      write_step <= '0;
      write_operand <= '0;
      transformed_count <= '0;
    end else if (clearing) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      push_operand <= '0;
      write_half <= 1'b0;
      write_step <= '0;
      write_operand <= '0;
      transformed_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      queue_write <= queue_write ^ push;
      queue_read <= queue_read ^ pop;
      push_operand <= push_operand + 2'(push);
      if (pop) begin
        write_operand <= write_operand + 2'd1;
        if (write_operand == 2'd3) begin
          write_step <= (write_step == 6'd47) ? 6'd0 : write_step + 6'd1;
          write_half <= write_half ^ (write_step == 6'd47);
          transformed_count <= transformed_count + 2'((write_step == 6'd47));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      queue_data[queue_write] <= result_data;
  end

  // CHECKS
  // The checks wait for the first reset, because a random start state can
  // trip them before it. The flag is set in an assertion's action, which
  // synthesis drops with the assertion, so it costs no register.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_taken: assert (!rst_n) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && e_valid |-> (e_pos == e_count[5:0]))
    else $error("e_pos %0d arrived as position %0d of the frame", e_pos, e_count[5:0]);
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && push |-> (queue_count != 2'd2) || pop)
    else $error("butterfly result queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && push |-> (result_q == push_operand))
    else $error("butterfly result q=%0d out of order", result_q);

endmodule
