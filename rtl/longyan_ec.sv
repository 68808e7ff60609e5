// Subband feedback canceller: analysis, tap lanes, normalization, synthesis and registers.
module longyan_ec #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,
  output logic [31:0] tx_data,
  output logic        tx_valid,

  input  logic        aclk,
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

  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // RESETS
  logic rst_clk_n;
  logic rst_aclk_n;

  ec_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_clk_n)
  );

  ec_reset_sync u_rst_aclk (
    .clk       (aclk),
    .rst_in_n  (aresetn),
    .scan_mode (scan_mode),
    .rst_out_n (rst_aclk_n)
  );

  // The chains are stitched in the layout, which replaces this tie.
  assign scan_out = '0;

  // FRAME CONTROL
  logic        enable;
  logic        clear_cmd;
  logic        clearing;
  logic [8:0]  clear_addr;
  logic        run;
  logic        smp_we;
  logic [31:0] smp_rx;
  logic [31:0] smp_ref;
  logic [5:0]  smp_q;
  logic        win_start;
  logic        lane_pre;
  logic        lane_start;
  logic [2:0]  frame_cnt;
  logic        out_slot;
  logic [15:0] rx_missing;
  logic [15:0] rx_extra;
  logic [15:0] ref_missing;
  logic [15:0] ref_extra;

  ec_frame_ctrl u_frame (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .enable      (enable),
    .clear_cmd   (clear_cmd),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .ref_data    (ref_data),
    .ref_valid   (ref_valid),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .run         (run),
    .smp_we      (smp_we),
    .smp_rx      (smp_rx),
    .smp_ref     (smp_ref),
    .smp_q       (smp_q),
    .win_start   (win_start),
    .lane_pre    (lane_pre),
    .lane_start  (lane_start),
    .frame_cnt   (frame_cnt),
    .out_slot    (out_slot),
    .rx_missing  (rx_missing),
    .rx_extra    (rx_extra),
    .ref_missing (ref_missing),
    .ref_extra   (ref_extra)
  );

  // ANALYSIS
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_wmask;
  logic [31:0] xref;
  logic        xref_valid;
  logic [31:0] dsub;
  logic        dsub_valid;
  logic        syn_coef_en;
  logic [7:0]  syn_coef_addr;
  logic [31:0] syn_coef_rdata;
  logic        coef_read_en;
  logic [7:0]  coef_read_addr;
  logic [31:0] coef_read_data;

  ec_analysis u_analysis (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .run            (run),
    .smp_we         (smp_we),
    .smp_rx         (smp_rx),
    .smp_ref        (smp_ref),
    .smp_q          (smp_q),
    .win_start      (win_start),
    .lane_start     (lane_start),
    .frame_cnt      (frame_cnt),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_wmask     (coef_wmask),
    .xref           (xref),
    .xref_valid     (xref_valid),
    .dsub           (dsub),
    .dsub_valid     (dsub_valid),
    .syn_coef_en    (coef_read_en),
    .syn_coef_addr  (coef_read_addr),
    .syn_coef_rdata (coef_read_data)
  );

  // TOP PIPELINES
  // dsub and the synthesis coefficient reads travel between the analysis
  // block in the west and u_norm and u_synthesis in the east, so each
  // direction carries two register stages.
  logic [31:0] dsub_stage [2];
  logic [1:0]  dsub_valid_stage;
  logic [1:0]  coef_en_stage;
  logic [7:0]  coef_addr_stage [2];
  logic [31:0] coef_data_stage [2];

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      dsub_valid_stage <= '0;
      coef_en_stage    <= '0;
    end else begin
      dsub_valid_stage <= {dsub_valid_stage[0], dsub_valid};
      coef_en_stage    <= {coef_en_stage[0], syn_coef_en};
    end
  end

  always_ff @(posedge clk) begin
    dsub_stage[0]      <= dsub;
    dsub_stage[1]      <= dsub_stage[0];
    coef_addr_stage[0] <= syn_coef_addr;
    coef_addr_stage[1] <= coef_addr_stage[0];
    coef_data_stage[0] <= coef_read_data;
    coef_data_stage[1] <= coef_data_stage[0];
  end

  assign coef_read_en   = coef_en_stage[1];
  assign coef_read_addr = coef_addr_stage[1];
  assign syn_coef_rdata = coef_data_stage[1];

  // TAP LANES
  // hand runs east from lane 0, g runs west from u_norm, and the partial
  // sums run east into u_norm.
  logic [31:0] hand [LANES + 1];
  logic        hand_valid [LANES + 1];
  logic [31:0] g [LANES + 1];
  logic [4:0]  g_sh [LANES + 1];
  logic        g_valid [LANES + 1];
  logic [79:0] acc_y [LANES + 1];
  logic [36:0] acc_p [LANES + 1];
  logic        acc_valid [LANES + 1];

  assign hand[0]       = xref;
  assign hand_valid[0] = xref_valid;
  assign acc_y[0]      = '0;
  assign acc_p[0]      = '0;
  assign acc_valid[0]  = 1'b0;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    ec_lane #(
      .INDEX (k)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_clk_n),
      .scan_en        (scan_en),
      .clearing       (clearing),
      .clear_addr     (clear_addr),
      .run            (run),
      .lane_start     (lane_start),
      .frame_cnt      (frame_cnt),
      .hand_in        (hand[k]),
      .hand_in_valid  (hand_valid[k]),
      .hand_out       (hand[k + 1]),
      .hand_out_valid (hand_valid[k + 1]),
      .g_in           (g[k + 1]),
      .g_sh_in        (g_sh[k + 1]),
      .g_in_valid     (g_valid[k + 1]),
      .g_out          (g[k]),
      .g_sh_out       (g_sh[k]),
      .g_out_valid    (g_valid[k]),
      .acc_y_in       (acc_y[k]),
      .acc_p_in       (acc_p[k]),
      .acc_y_out      (acc_y[k + 1]),
      .acc_p_out      (acc_p[k + 1]),
      .acc_out_valid  (acc_valid[k + 1])
    );
  end

  // NORMALIZATION
  logic [15:0] mu;
  logic [31:0] delta;
  logic [31:0] e;
  logic [5:0]  e_pos;
  logic        e_valid;

  ec_norm u_norm (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .clearing    (clearing),
    .run         (run),
    .lane_pre    (lane_pre),
    .mu          (mu),
    .delta       (delta),
    .dsub        (dsub_stage[1]),
    .dsub_valid  (dsub_valid_stage[1]),
    .acc_y       (acc_y[LANES]),
    .acc_p       (acc_p[LANES]),
    .acc_valid   (acc_valid[LANES]),
    .g_out       (g[LANES]),
    .g_sh_out    (g_sh[LANES]),
    .g_out_valid (g_valid[LANES]),
    .e           (e),
    .e_pos       (e_pos),
    .e_valid     (e_valid)
  );

  // SYNTHESIS
  ec_synthesis u_synthesis (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .scan_en        (scan_en),
    .clearing       (clearing),
    .run            (run),
    .e              (e),
    .e_pos          (e_pos),
    .e_valid        (e_valid),
    .syn_coef_en    (syn_coef_en),
    .syn_coef_addr  (syn_coef_addr),
    .syn_coef_rdata (syn_coef_rdata),
    .out_slot       (out_slot),
    .tx_data        (tx_data),
    .tx_valid       (tx_valid)
  );

  // REGISTERS
  ec_regs u_regs (
    .aclk          (aclk),
    .arst_n        (rst_aclk_n),
    .clk           (clk),
    .rst_n         (rst_clk_n),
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
    .enable        (enable),
    .clear_cmd     (clear_cmd),
    .mu            (mu),
    .delta         (delta),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_wmask    (coef_wmask),
    .clearing      (clearing),
    .run           (run),
    .rx_missing    (rx_missing),
    .rx_extra      (rx_extra),
    .ref_missing   (ref_missing),
    .ref_extra     (ref_extra)
  );

endmodule
