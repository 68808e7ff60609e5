// Synthesis engine: inverse FFT, windowing, overlap-add and output pacing.
module ec_synthesis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        run,

  input  logic [31:0] e,
  input  logic [5:0]  e_pos,
  input  logic        e_valid,

  output logic        syn_coef_en,
  output logic [7:0]  syn_coef_addr,
  input  logic [31:0] syn_coef_rdata,

  input  logic        out_slot,
  output logic [31:0] tx_data,
  output logic        tx_valid
);

  // CLOCK GATE
  logic gclk;

  ec_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (run || clearing),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // CLEARING ADDRESS
  // Counts with u_frame's clear_addr, which starts at 0 with clearing. A pass
  // that restarts still reaches every word, because the count wraps.
  logic [8:0] clear_address;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      clear_address <= '0;
    else if (clearing)
      clear_address <= clear_address + 9'd1;
    else
      clear_address <= '0;
  end

  // FFT_S
  logic        fft_p0_en;
  logic [7:0]  fft_p0_addr;
  logic [31:0] fft_p0_wdata;
  logic        fft_p1_en;
  logic [7:0]  fft_p1_addr;
  logic [31:0] fft_p1_rdata;

  ec_sram_256x32 #(.P0_READ(1'b0)) u_fft_s (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (fft_p0_en),
    .p0_we    (fft_p0_en),
    .p0_mask  (4'hf),
    .p0_addr  (fft_p0_addr),
    .p0_wdata (fft_p0_wdata),
    .p0_rdata (),
    .p1_en    (fft_p1_en),
    .p1_addr  (fft_p1_addr),
    .p1_rdata (fft_p1_rdata)
  );

  // OVL
  logic        ovl_p0_en;
  logic [8:0]  ovl_p0_addr;
  logic [31:0] ovl_p0_wdata;
  logic        ovl_p1_en;
  logic [8:0]  ovl_p1_addr;
  logic [31:0] ovl_p1_rdata;

  ec_sram_512x32 #(.P0_READ(1'b0)) u_ovl (
    .clk      (gclk),
    .scan_en  (scan_en),
    .p0_en    (ovl_p0_en),
    .p0_we    (ovl_p0_en),
    .p0_mask  (4'hf),
    .p0_addr  (ovl_p0_addr),
    .p0_wdata (ovl_p0_wdata),
    .p0_rdata (),
    .p1_en    (ovl_p1_en),
    .p1_addr  (ovl_p1_addr),
    .p1_rdata (ovl_p1_rdata)
  );

  // INVERSE TRANSFORM
  logic       window_read;
  logic [7:0] window_address;
  logic [1:0] transformed_count;

  ec_synthesis_ifft u_ifft (
    .clk               (gclk),
    .rst_n             (rst_n),
    .clearing          (clearing),
    .e                 (e),
    .e_pos             (e_pos),
    .e_valid           (e_valid),
    .window_read       (window_read),
    .window_address    (window_address),
    .fft_p0_en         (fft_p0_en),
    .fft_p0_addr       (fft_p0_addr),
    .fft_p0_wdata      (fft_p0_wdata),
    .fft_p1_en         (fft_p1_en),
    .fft_p1_addr       (fft_p1_addr),
    .fft_p1_rdata      (fft_p1_rdata),
    .transformed_count (transformed_count)
  );

  // WINDOWING AND OVERLAP-ADD
  logic [31:0] out_word;

  ec_synthesis_overlap u_overlap (
    .clk               (gclk),
    .rst_n             (rst_n),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .transformed_count (transformed_count),
    .window_read       (window_read),
    .window_address    (window_address),
    .fft_rdata         (fft_p1_rdata),
    .syn_coef_en       (syn_coef_en),
    .syn_coef_addr     (syn_coef_addr),
    .syn_coef_rdata    (syn_coef_rdata),
    .ovl_p0_en         (ovl_p0_en),
    .ovl_p0_addr       (ovl_p0_addr),
    .ovl_p0_wdata      (ovl_p0_wdata),
    .ovl_p1_en         (ovl_p1_en),
    .ovl_p1_addr       (ovl_p1_addr),
    .ovl_p1_rdata      (ovl_p1_rdata),
    .out_slot          (out_slot),
    .out_word          (out_word)
  );

  // OUTPUT
  // These flops run on the free clock so that tx_valid falls even when a
  // disable stops the gated clock in the cycle after an out_slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_valid <= run && out_slot;
      tx_data <= (run && out_slot) ? out_word : '0;
    end
  end

endmodule
