// 512x32 dual-port SRAM with read capture flops.
module ec_sram_512x32 #(
  parameter bit P0_READ = 1'b1,   // port 0 reads, else writes only
  parameter bit P1_READ = 1'b1    // port 1 used
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        p0_read;   // read captured by the macro at the last edge
  logic        p1_read;

  // PORT CLOCKS
  // The macro draws the same energy on every clock edge, selected or not,
  // so each port is clocked only in the cycles in which its select is
  // high. The select comes from a flop on clk, which the gate's latch
  // holds through the high phase. An unused port keeps a gate whose
  // select is tied low, because a macro clock pin without a clock leaves
  // its select and address checks untimed. It then passes edges in scan
  // shift only, with the port deselected.
  logic        p0_clk;
  logic        p1_clk;

  ec_clock_gate u_p0_gate (
    .clk     (clk),
    .en      (p0_en),
    .test_en (scan_en),
    .gclk    (p0_clk)
  );

  ec_clock_gate u_p1_gate (
    .clk     (clk),
    .en      (p1_en),
    .test_en (scan_en),
    .gclk    (p1_clk)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (p1_clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // READ CAPTURE
  // The macro drives its data after the falling edge, so the flops load
  // one edge after the read was taken and hold until the next read. A port
  // that never reads gets no capture flops. The flops stay on clk, because
  // the port's own clock may stop in the cycle in which they load.
  if (P0_READ) begin : gen_p0_capture
    always_ff @(posedge clk) begin
      p0_read <= p0_en & ~p0_we;
    end

    always_ff @(posedge clk) begin
      if (p0_read)
        p0_rdata <= macro_dout0;
    end
  end else begin : gen_p0_none
    assign p0_read  = 1'b0;
    assign p0_rdata = '0;
  end

  if (P1_READ) begin : gen_p1_capture
    always_ff @(posedge clk) begin
      p1_read <= p1_en;
    end

    always_ff @(posedge clk) begin
      if (p1_read)
        p1_rdata <= macro_dout1;
    end
  end else begin : gen_p1_none
    assign p1_read  = 1'b0;
    assign p1_rdata = '0;
  end

endmodule
