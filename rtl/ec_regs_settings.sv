// Settings and status of the register port in the clk domain.
module ec_regs_settings (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_write,
  input  logic        req_coef,
  input  logic [7:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,
  output logic        clk_ready,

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

  localparam logic [31:0] DeltaReset = 32'h0000_8000;

  logic        ready_stage;
  logic        take;
  logic        ctrl_write;
  logic        ctrl_error;
  logic        coef_error;
  logic [31:0] read_data;

  // READY FLAG
  // The aclk side withdraws a waiting request while this flag is low. It
  // stays low for two cycles after reset so that an aclk edge always falls
  // in between, and no request from before the reset is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_stage <= 1'b0;
      clk_ready   <= 1'b0;
    end else begin
      ready_stage <= 1'b1;
      clk_ready   <= ready_stage;
    end
  end

  // REQUEST HANDSHAKE
  // aclk holds a request over two clk edges, so it is taken only while
  // ack is low and ack stays high until the request drops.
  assign take = req & ~ack & clk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;
    else if (!req)
      ack <= 1'b0;
  end

  // WRITE CHECKS
  assign ctrl_write = req_write & ~req_coef & (req_index[1:0] == 2'd0) & req_wstrb[0];
  assign ctrl_error = ctrl_write & req_wdata[1] & (enable | req_wdata[0]);
  assign coef_error = req_write & req_coef & enable;

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b0;
      clear_cmd <= 1'b0;
      mu        <= '0;
      delta     <= DeltaReset;
    end else begin
      clear_cmd <= 1'b0;

      if (take && ctrl_write && !ctrl_error) begin
        enable    <= req_wdata[0];
        clear_cmd <= req_wdata[1];
      end

      if (take && req_write && !req_coef && req_index[1:0] == 2'd1) begin
        for (int b = 0; b < 2; b++)
          if (req_wstrb[b])
            mu[8*b +: 8] <= req_wdata[8*b +: 8];
      end

      if (take && req_write && !req_coef && req_index[1:0] == 2'd2) begin
        for (int b = 0; b < 4; b++)
          if (req_wstrb[b])
            delta[8*b +: 8] <= req_wdata[8*b +: 8];
      end
    end
  end

  // COEFFICIENT WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_we <= 1'b0;
    else
      coef_we <= take & req_write & req_coef & ~enable;
  end

  always_ff @(posedge clk) begin
    if (take && req_coef) begin
      coef_addr  <= req_index;
      coef_wdata <= req_wdata;
      coef_wmask <= req_wstrb;
    end
  end

  // READ DATA
  always_comb begin
    case (req_index[2:0])
      3'd0:    read_data = {31'd0, enable};
      3'd1:    read_data = {16'd0, mu};
      3'd2:    read_data = delta;
      3'd3:    read_data = {29'd0, run, clearing, enable};
      3'd4:    read_data = {16'd0, rx_missing};
      3'd5:    read_data = {16'd0, rx_extra};
      3'd6:    read_data = {16'd0, ref_missing};
      default: read_data = {16'd0, ref_extra};
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (take) begin
      rsp_error <= ctrl_error | coef_error;
      rsp_rdata <= req_write ? '0 : read_data;
    end
  end

endmodule
