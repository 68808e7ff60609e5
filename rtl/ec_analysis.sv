// Analysis engine: windowing and forward FFT of both streams, and their reads for the lanes.
module ec_analysis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [8:0]  clear_addr,
  input  logic        run,
  input  logic        smp_we,
  input  logic [31:0] smp_rx,
  input  logic [31:0] smp_ref,
  input  logic [5:0]  smp_q,
  input  logic        win_start,
  input  logic        lane_start,
  input  logic [2:0]  frame_cnt,
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  input  logic [3:0]  coef_wmask,
  output logic [31:0] xref,
  output logic        xref_valid,
  output logic [31:0] dsub,
  output logic        dsub_valid,
  input  logic        syn_coef_en,
  input  logic [7:0]  syn_coef_addr,
  output logic [31:0] syn_coef_rdata
);

  // Sixteen results cover the eleven cycles from a butterfly read to the
  // write of its result, with the window writes' stalls on top.
  localparam int QUEUE_ADDRESS_BITS = 4;
  localparam int QUEUE_DEPTH = 1 << QUEUE_ADDRESS_BITS;
  localparam logic [8:0] FFT_ACCESSES = 9'd384;

  // CLOCK GATE
  // The gate also opens for coefficient writes, which come while the engine
  // is stopped, and for one cycle after a clearing pass, because every write
  // reaches the macro one edge after its request.
  logic gclk;
  logic clock_enable;
  logic coef_write;
  logic dl_write;

  assign clock_enable = run | clearing | coef_we | coef_write | dl_write;

  ec_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // MEMORIES
  logic        dl_enable;
  logic [8:0]  dl_addr;
  logic [31:0] dl_rx_wdata;
  logic [31:0] dl_ref_wdata;
  logic [31:0] dl_rx_rdata;
  logic [31:0] dl_ref_rdata;
  logic        coef_enable;
  logic [7:0]  coef_port_addr;
  logic [31:0] coef_port_wdata;
  logic [3:0]  coef_port_mask;
  logic [31:0] coef_rdata;
  logic        syn_read;
  logic [7:0]  syn_read_addr;
  logic        fft_write;
  logic [7:0]  fft_write_addr;
  logic [31:0] fft_wdata;
  logic        fft_read;
  logic [7:0]  fft_read_addr;
  logic [31:0] fft_rdata;

  ec_sram_512x32 #(.P1_READ(1'b0)) u_dl_rx (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (dl_enable),
    .p0_we    (dl_write),
    .p0_mask  (4'hf),
    .p0_addr  (dl_addr),
    .p0_wdata (dl_rx_wdata),
    .p0_rdata (dl_rx_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  ec_sram_512x32 #(.P1_READ(1'b0)) u_dl_ref (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (dl_enable),
    .p0_we    (dl_write),
    .p0_mask  (4'hf),
    .p0_addr  (dl_addr),
    .p0_wdata (dl_ref_wdata),
    .p0_rdata (dl_ref_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  ec_sram_256x32 u_coef (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (coef_enable),
    .p0_we    (coef_write),
    .p0_mask  (coef_port_mask),
    .p0_addr  (coef_port_addr),
    .p0_wdata (coef_port_wdata),
    .p0_rdata (coef_rdata),
    .p1_en    (syn_read),
    .p1_addr  (syn_read_addr),
    .p1_rdata (syn_coef_rdata)
  );

  ec_sram_256x32 #(.P0_READ(1'b0)) u_fft_a (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (fft_write),
    .p0_we    (fft_write),
    .p0_mask  (4'hf),
    .p0_addr  (fft_write_addr),
    .p0_wdata (fft_wdata),
    .p0_rdata (),
    .p1_en    (fft_read),
    .p1_addr  (fft_read_addr),
    .p1_rdata (fft_rdata)
  );

  // SAMPLE WRITES
  logic [8:0] write_pointer;     // dl word of the next sample
  logic [8:0] frame_first;       // dl word of sample 0 of the current frame
  logic [5:0] samples_written;   // samples of the current frame in dl

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      samples_written <= 6'd0;
    end else if (clearing) begin
      write_pointer <= 9'd0;
      samples_written <= 6'd0;
    end else if (smp_we) begin
      write_pointer <= write_pointer + 9'd1;
      samples_written <= smp_q + 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (smp_we && smp_q == 6'd0) begin
      frame_first <= write_pointer;
    end
  end

  // WINDOW READ SEQUENCE
  // Tap j = 7 of positions 16 and up is sample k - 16 of the current frame,
  // so that read waits until the sample is in dl.
  logic       window_active;
  logic [5:0] window_k;
  logic [2:0] window_j;
  logic       window_half;
  logic [8:0] window_base;
  logic       window_wait;
  logic       window_read;

  assign window_wait = window_j == 3'd7 && window_k[5:4] != 2'd0 && samples_written <= window_k - 6'd16;
  assign window_read = window_active && !window_wait && !smp_we && !clearing && !coef_we;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_k <= 6'd0;
      window_j <= 3'd0;
    end else if (clearing) begin
      window_active <= 1'b0;
      window_k <= 6'd0;
      window_j <= 3'd0;
    end else if (win_start) begin
      window_active <= 1'b1;
      window_k <= 6'd0;
      window_j <= 3'd0;
    end else if (window_read) begin
      window_j <= window_j + 3'd1;
      if (window_j == 3'd7) begin
        window_k <= window_k + 6'd1;
        window_active <= window_k != 6'd63;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (win_start) begin
      window_half <= frame_cnt[0];
      window_base <= frame_first + 9'd48;
    end
  end

  // DELAY LINE AND COEFFICIENT PORTS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dl_enable <= 1'b0;
      dl_write <= 1'b0;
      coef_enable <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      dl_enable <= clearing || smp_we || window_read;
      dl_write <= clearing || smp_we;
      coef_enable <= coef_we || window_read;
      coef_write <= coef_we;
    end
  end

  always_ff @(posedge gclk) begin
    if (clearing) begin
      dl_addr <= clear_addr;
    end else if (smp_we) begin
      dl_addr <= write_pointer;
    end else begin
      dl_addr <= window_base + {window_j, window_k};
    end
    if (clearing) begin
      dl_rx_wdata <= 32'd0;
      dl_ref_wdata <= 32'd0;
    end else if (smp_we) begin
      dl_rx_wdata <= smp_rx;
      dl_ref_wdata <= smp_ref;
    end
    if (coef_we) begin
      coef_port_addr <= coef_addr;
      coef_port_wdata <= coef_wdata;
      coef_port_mask <= coef_wmask;
    end else begin
      coef_port_addr <= {window_j, window_k[5:1]};
    end
  end

  // SYNTHESIS COEFFICIENT PORT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      syn_read <= 1'b0;
    end else begin
      syn_read <= syn_coef_en;
    end
  end

  always_ff @(posedge gclk) begin
    syn_read_addr <= syn_coef_addr;
  end

  // WINDOW MULTIPLY-ACCUMULATE
  logic        tap_read_valid;     // read in the macro
  logic        tap_read_first;
  logic        tap_read_last;
  logic        tap_read_odd;
  logic        tap_macro_valid;    // data on the macro outputs
  logic        tap_macro_first;
  logic        tap_macro_last;
  logic        tap_macro_odd;
  logic        tap_data_valid;     // data in the capture flops
  logic        tap_data_first;
  logic        tap_data_last;
  logic        tap_data_odd;
  logic        tap_product_last;
  logic        tap_sum_last;       // sum of a position complete
  logic [15:0] tap_coefficient;
  logic [31:0] window_rx;
  logic [31:0] window_ref;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_valid <= 1'b0;
      tap_macro_valid <= 1'b0;
      tap_data_valid <= 1'b0;
      tap_read_last <= 1'b0;
      tap_macro_last <= 1'b0;
      tap_data_last <= 1'b0;
      tap_product_last <= 1'b0;
      tap_sum_last <= 1'b0;
    end else if (clearing) begin
      tap_read_valid <= 1'b0;
      tap_macro_valid <= 1'b0;
      tap_data_valid <= 1'b0;
      tap_read_last <= 1'b0;
      tap_macro_last <= 1'b0;
      tap_data_last <= 1'b0;
      tap_product_last <= 1'b0;
      tap_sum_last <= 1'b0;
    end else begin
      tap_read_valid <= window_read;
      tap_macro_valid <= tap_read_valid;
      tap_data_valid <= tap_macro_valid;
      tap_read_last <= window_read && window_j == 3'd7;
      tap_macro_last <= tap_read_last;
      tap_data_last <= tap_macro_last;
      tap_product_last <= tap_data_last;
      tap_sum_last <= tap_product_last;
    end
  end

  always_ff @(posedge gclk) begin
    tap_read_first <= window_j == 3'd0;
    tap_read_odd <= window_k[0];
    tap_macro_first <= tap_read_first;
    tap_macro_odd <= tap_read_odd;
    tap_data_first <= tap_macro_first;
    tap_data_odd <= tap_macro_odd;
  end

  assign tap_coefficient = tap_data_odd ? coef_rdata[31:16] : coef_rdata[15:0];

  ec_analysis_mac u_mac_rx (
    .clk         (gclk),
    .rst_n       (rst_n),
    .in_valid    (tap_data_valid),
    .in_first    (tap_data_first),
    .sample      (dl_rx_rdata),
    .coefficient (tap_coefficient),
    .sum         (window_rx)
  );

  ec_analysis_mac u_mac_ref (
    .clk         (gclk),
    .rst_n       (rst_n),
    .in_valid    (tap_data_valid),
    .in_first    (tap_data_first),
    .sample      (dl_ref_rdata),
    .coefficient (tap_coefficient),
    .sum         (window_ref)
  );

  // LANE READ SEQUENCE
  // Position k is read at LS + 9k + 6 (reference) and LS + 9k + 7 (received).
  logic       lane_active;
  logic [3:0] lane_cycle;
  logic [5:0] lane_position;
  logic       lane_half;
  logic       lane_read_ref;
  logic       lane_read_rx;

  assign lane_read_ref = lane_active && lane_cycle == 4'd5;
  assign lane_read_rx = lane_active && lane_cycle == 4'd6;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_cycle <= 4'd0;
      lane_position <= 6'd0;
    end else if (clearing) begin
      lane_active <= 1'b0;
      lane_cycle <= 4'd0;
      lane_position <= 6'd0;
    end else if (lane_start) begin
      lane_active <= 1'b1;
      lane_cycle <= 4'd1;
      lane_position <= 6'd0;
    end else if (lane_active) begin
      if (lane_cycle == 4'd8) begin
        lane_cycle <= 4'd0;
        lane_position <= lane_position + 6'd1;
        lane_active <= lane_position != 6'd63;
      end else begin
        lane_cycle <= lane_cycle + 4'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (lane_start) begin
      lane_half <= !frame_cnt[0];
    end
  end

  // FFT SEQUENCE
  // Reads and writes run through the same order of 384 accesses: received
  // stage 0, reference stage 0, received stage 1 and so on. A read waits for
  // every write of the stage before in its stream, and for a free queue slot.
  logic       fft_start;
  logic       fft_active;
  logic       fft_half;
  logic [8:0] read_index;
  logic [8:0] write_index;
  logic [8:0] results_pending;
  logic       read_stage_ready;
  logic       butterfly_read;
  logic       queue_pop;

  assign results_pending = read_index - write_index;
  assign read_stage_ready = read_index[8:7] == 2'd0 || write_index[8:6] >= read_index[8:6] - 3'd1;
  assign butterfly_read = fft_active && read_index != FFT_ACCESSES && read_stage_ready
                        && results_pending < 9'(QUEUE_DEPTH) && !lane_read_ref && !lane_read_rx;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fft_active <= 1'b0;
      read_index <= 9'd0;
      write_index <= 9'd0;
    end else if (clearing) begin
      fft_active <= 1'b0;
      read_index <= 9'd0;
      write_index <= 9'd0;
    end else if (fft_start) begin
      fft_active <= 1'b1;
      read_index <= 9'd0;
      write_index <= 9'd0;
    end else begin
      if (butterfly_read) begin
        read_index <= read_index + 9'd1;
      end
      if (queue_pop) begin
        write_index <= write_index + 9'd1;
        fft_active <= write_index != FFT_ACCESSES - 9'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fft_start) begin
      fft_half <= window_half;
    end
  end

  function automatic logic [5:0] butterfly_position(input logic [8:0] index);
    case (index[8:7])
      2'd0: return {index[1:0], index[5:2]};
      2'd1: return {index[5:4], index[1:0], index[3:2]};
      default: return index[5:0];
    endcase
  endfunction

  function automatic logic [3:0] butterfly_twiddle_base(input logic [8:0] index);
    case (index[8:7])
      2'd0: return index[5:2];
      2'd1: return {index[3:2], 2'd0};
      default: return 4'd0;
    endcase
  endfunction

  // FFT_A READ PORT
  logic        ref_read_valid;
  logic        ref_macro_valid;
  logic        ref_data_valid;
  logic        rx_read_valid;
  logic        rx_macro_valid;
  logic        rx_data_valid;
  logic        operand_read_valid;
  logic        operand_macro_valid;
  logic        operand_data_valid;
  logic [3:0]  operand_read_base;
  logic [3:0]  operand_macro_base;
  logic [3:0]  operand_data_base;
  logic [31:0] lane_ref_hold;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fft_read <= 1'b0;
      ref_read_valid <= 1'b0;
      ref_macro_valid <= 1'b0;
      ref_data_valid <= 1'b0;
      rx_read_valid <= 1'b0;
      rx_macro_valid <= 1'b0;
      rx_data_valid <= 1'b0;
      operand_read_valid <= 1'b0;
      operand_macro_valid <= 1'b0;
      operand_data_valid <= 1'b0;
    end else if (clearing) begin
      fft_read <= 1'b0;
      ref_read_valid <= 1'b0;
      ref_macro_valid <= 1'b0;
      ref_data_valid <= 1'b0;
      rx_read_valid <= 1'b0;
      rx_macro_valid <= 1'b0;
      rx_data_valid <= 1'b0;
      operand_read_valid <= 1'b0;
      operand_macro_valid <= 1'b0;
      operand_data_valid <= 1'b0;
    end else begin
      fft_read <= lane_read_ref || lane_read_rx || butterfly_read;
      ref_read_valid <= lane_read_ref;
      ref_macro_valid <= ref_read_valid;
      ref_data_valid <= ref_macro_valid;
      rx_read_valid <= lane_read_rx;
      rx_macro_valid <= rx_read_valid;
      rx_data_valid <= rx_macro_valid;
      operand_read_valid <= butterfly_read;
      operand_macro_valid <= operand_read_valid;
      operand_data_valid <= operand_macro_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (lane_read_ref) begin
      fft_read_addr <= {lane_half, 1'b1, lane_position};
    end else if (lane_read_rx) begin
      fft_read_addr <= {lane_half, 1'b0, lane_position};
    end else begin
      fft_read_addr <= {fft_half, read_index[6], butterfly_position(read_index)};
    end
    operand_read_base <= butterfly_twiddle_base(read_index);
    operand_macro_base <= operand_read_base;
    operand_data_base <= operand_macro_base;
  end

  // LANE OUTPUTS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xref_valid <= 1'b0;
      dsub_valid <= 1'b0;
    end else if (clearing) begin
      xref_valid <= 1'b0;
      dsub_valid <= 1'b0;
    end else begin
      xref_valid <= rx_data_valid;
      dsub_valid <= rx_data_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (ref_data_valid) begin
      lane_ref_hold <= fft_rdata;
    end
    if (rx_data_valid) begin
      xref <= lane_ref_hold;
      dsub <= fft_rdata;
    end
  end

  // BUTTERFLY
  // A disable can freeze the butterfly part way through an operand set.
  // The clearing pass completes that set with dummy operands and drops its
  // results, so the next transform starts aligned.
  logic        butterfly_in_valid;
  logic [1:0]  operand_count;
  logic        butterfly_out_valid;
  logic [31:0] butterfly_out_data;

  assign butterfly_in_valid = operand_data_valid || (clearing && operand_count != 2'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_count <= 2'd0;
    end else if (butterfly_in_valid) begin
      operand_count <= operand_count + 2'd1;
    end
  end

  ec_r4_butterfly #(
    .INVERSE (0)
  ) u_butterfly (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (butterfly_in_valid),
    .in_data   (fft_rdata),
    .in_mb     (operand_data_base),
    .out_valid (butterfly_out_valid),
    .out_data  (butterfly_out_data),
    .out_q     ()
  );

  // RESULT QUEUE
  logic        queue_empty;
  logic [31:0] queue_data;

  ec_analysis_queue #(
    .ADDRESS_BITS (QUEUE_ADDRESS_BITS)
  ) u_queue (
    .clk          (gclk),
    .free_clk     (clk),
    .clock_enable (clock_enable),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clearing),
    .push         (butterfly_out_valid && !clearing),
    .push_data    (butterfly_out_data),
    .pop          (queue_pop),
    .pop_data     (queue_data),
    .empty        (queue_empty)
  );

  // FFT_A WRITE PORT
  // Window writes go first: the received value of position k in the cycle
  // its sum is complete, the reference value in the next.
  logic       window_write_rx;
  logic       window_write_ref;
  logic [5:0] window_write_k;

  assign window_write_rx = tap_sum_last;
  assign queue_pop = fft_active && !queue_empty && !window_write_rx && !window_write_ref;
  assign fft_start = window_write_ref && window_write_k == 6'd63;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fft_write <= 1'b0;
      window_write_ref <= 1'b0;
      window_write_k <= 6'd0;
    end else if (clearing) begin
      fft_write <= 1'b0;
      window_write_ref <= 1'b0;
      window_write_k <= 6'd0;
    end else begin
      fft_write <= window_write_rx || window_write_ref || queue_pop;
      window_write_ref <= window_write_rx;
      if (win_start) begin
        window_write_k <= 6'd0;
      end else if (window_write_ref) begin
        window_write_k <= window_write_k + 6'd1;
      end
    end
  end

  logic [31:0] window_ref_hold;

  always_ff @(posedge gclk) begin
    if (window_write_rx) begin
      fft_write_addr <= {window_half, 1'b0, window_write_k};
      fft_wdata <= window_rx;
      window_ref_hold <= window_ref;
    end else if (window_write_ref) begin
      fft_write_addr <= {window_half, 1'b1, window_write_k};
      fft_wdata <= window_ref_hold;
    end else begin
      fft_write_addr <= {fft_half, write_index[6], butterfly_position(write_index)};
      fft_wdata <= queue_data;
    end
  end

  // HALF OWNERSHIP CHECKS
  // A half holds a transformed frame from the end of its FFT until the lanes
  // have read it. Window writes into it must trail the lane reads.
  logic [1:0] half_unread;
  logic       lane_done;

  assign lane_done = lane_active && lane_cycle == 4'd8 && lane_position == 6'd63;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_unread <= 2'b00;
    end else if (clearing) begin
      half_unread <= 2'b00;
    end else begin
      if (queue_pop && write_index == FFT_ACCESSES - 9'd1) begin
        half_unread[fft_half] <= 1'b1;
      end
      if (lane_done) begin
        half_unread[lane_half] <= 1'b0;
      end
    end
  end

  // The checks wait for the first reset, because a random start state can
  // trip them before it. The flag is set in an assertion's action, which
  // synthesis drops with the assertion, so it costs no register.
  bit reset_seen = 1'b0;

  always_ff @(posedge gclk) begin
    if (!rst_n)
      reset_taken: assert (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge gclk) begin
    if (rst_n && reset_seen && !clearing) begin
      if (lane_start) begin
        fft_before_lanes: assert (half_unread[!frame_cnt[0]] && !fft_active)
          else $error("lane pass of half %0d starts before its FFT has finished", !frame_cnt[0]);
      end
      if (window_write_rx && half_unread[window_half]) begin
        lanes_before_window: assert (lane_active && lane_half == window_half
                                     && (lane_position > window_write_k
                                         || (lane_position == window_write_k && lane_cycle >= 4'd7)))
          else $error("window write of position %0d overtakes the lane reads of half %0d", window_write_k, window_half);
      end
      queue_credit: assert (results_pending <= 9'(QUEUE_DEPTH))
        else $error("butterfly results exceed the queue");
    end
  end

endmodule
