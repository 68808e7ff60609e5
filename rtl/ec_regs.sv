// Register port: AXI4-Lite slave on aclk, settings and status on clk.
module ec_regs (
  input  logic        aclk,
  input  logic        arst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        enable,
  output logic        clear_cmd,
  output logic [15:0] mu,
  output logic [31:0] delta,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  output logic [3:0]  coef_wmask,

  input  logic        clearing,
  input  logic        run,
  input  logic [15:0] rx_missing,
  input  logic [15:0] rx_extra,
  input  logic [15:0] ref_missing,
  input  logic [15:0] ref_extra
);

  // CLK CHANNEL
  // aclk and clk are synchronous, so these paths are timed like any other
  // and carry no synchronizer. Each side drives its half from its own flops.
  logic        req;
  logic        req_write;
  logic        req_coef;
  logic [7:0]  req_index;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        clk_ready;

  ec_regs_axi u_axi (
    .aclk          (aclk),
    .arst_n        (arst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_coef      (req_coef),
    .req_index     (req_index),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata),
    .clk_ready     (clk_ready)
  );

  ec_regs_settings u_settings (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (req),
    .req_write   (req_write),
    .req_coef    (req_coef),
    .req_index   (req_index),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack         (ack),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata),
    .clk_ready   (clk_ready),
    .enable      (enable),
    .clear_cmd   (clear_cmd),
    .mu          (mu),
    .delta       (delta),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_wmask  (coef_wmask),
    .clearing    (clearing),
    .run         (run),
    .rx_missing  (rx_missing),
    .rx_extra    (rx_extra),
    .ref_missing (ref_missing),
    .ref_extra   (ref_extra)
  );

endmodule
