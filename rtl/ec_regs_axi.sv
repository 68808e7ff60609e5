// AXI4-Lite slave of the register port, with the aclk registers.
module ec_regs_axi (
  input  logic        aclk,
  input  logic        arst_n,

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

  output logic        req,
  output logic        req_write,
  output logic        req_coef,
  output logic [7:0]  req_index,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        clk_ready
);

  localparam logic [1:0]  RespOkay   = 2'b00;
  localparam logic [1:0]  RespSlverr = 2'b10;
  localparam logic [31:0] IdValue    = 32'h4C59_0100;

  // word addresses
  localparam logic [9:0] AddrDelta    = 10'h002;
  localparam logic [9:0] AddrRefExtra = 10'h007;
  localparam logic [9:0] AddrId       = 10'h008;
  localparam logic [9:0] AddrScratch  = 10'h009;

  logic        active;                 // low in reset and for one cycle after
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_addr;
  logic [31:0] scratch;
  logic [31:0] scratch_written;         // SCRATCH with the pending write merged

  logic write_coef;
  logic write_clk;
  logic write_scratch;
  logic read_clk;
  logic read_id;
  logic read_scratch;

  logic write_pending;
  logic read_pending;
  logic channel_free;
  logic write_issue;
  logic read_issue;

  // HANDSHAKES
  assign s_axi_awready = active & ~aw_held;
  assign s_axi_wready  = active & ~w_held;
  assign s_axi_arready = active & ~ar_held;

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n)
      active <= 1'b0;
    else
      active <= 1'b1;
  end

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready)
        aw_held <= 1'b1;
      else if (s_axi_bvalid && s_axi_bready)
        aw_held <= 1'b0;

      if (s_axi_wvalid && s_axi_wready)
        w_held <= 1'b1;
      else if (s_axi_bvalid && s_axi_bready)
        w_held <= 1'b0;

      if (s_axi_arvalid && s_axi_arready)
        ar_held <= 1'b1;
      else if (s_axi_rvalid && s_axi_rready)
        ar_held <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awvalid && s_axi_awready)
      write_addr <= s_axi_awaddr[11:2];
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready)
      read_addr <= s_axi_araddr[11:2];
  end

  // ADDRESS DECODE
  assign write_coef    = (write_addr[9:8] == 2'b01);
  assign write_clk     = write_coef | (write_addr <= AddrDelta);
  assign write_scratch = (write_addr == AddrScratch);
  assign read_clk      = (read_addr <= AddrRefExtra);
  assign read_id       = (read_addr == AddrId);
  assign read_scratch  = (read_addr == AddrScratch);

  // SEQUENCING
  // A write takes the clk channel ahead of a read, and a SCRATCH read
  // returns a SCRATCH write of the same cycle, so a read sees every write
  // that was ready with it. The channel opens only after the clk side has
  // dropped its acknowledge.
  assign write_pending = aw_held & w_held & ~s_axi_bvalid & ~(req & req_write);
  assign read_pending  = ar_held & ~s_axi_rvalid & ~(req & ~req_write);
  assign channel_free  = ~req & ~ack & clk_ready;
  assign write_issue   = write_pending & write_clk & channel_free;
  assign read_issue    = read_pending & read_clk & channel_free;

  // CLK REQUEST
  // A request still open when the clk domain enters reset is withdrawn
  // and answered with SLVERR, so the clk side never sees it after reset.
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      req       <= 1'b0;
      req_write <= 1'b0;
    end else if (req) begin
      if (ack || !clk_ready)
        req <= 1'b0;
    end else if (write_issue) begin
      req       <= 1'b1;
      req_write <= 1'b1;
    end else if (read_issue) begin
      req       <= 1'b1;
      req_write <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (write_issue) begin
      req_coef  <= write_coef;
      req_index <= write_addr[7:0];
      req_wdata <= write_data;
      req_wstrb <= write_strb;
    end else if (read_issue) begin
      req_coef  <= 1'b0;
      req_index <= read_addr[7:0];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RespOkay;
    end else if (s_axi_bvalid) begin
      if (s_axi_bready)
        s_axi_bvalid <= 1'b0;
    end else if (req && req_write) begin
      if (ack) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= rsp_error ? RespSlverr : RespOkay;
      end else if (!clk_ready) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= RespSlverr;
      end
    end else if (write_pending) begin
      if (write_scratch) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= RespOkay;
      end else if (!write_clk || !clk_ready) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= RespSlverr;
      end
    end
  end

  // SCRATCH
  always_comb begin
    scratch_written = scratch;
    if (write_pending && write_scratch) begin
      for (int b = 0; b < 4; b++)
        if (write_strb[b])
          scratch_written[8*b +: 8] = write_data[8*b +: 8];
    end
  end

  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n)
      scratch <= '0;
    else
      scratch <= scratch_written;
  end

  // READ RESPONSE
  always_ff @(posedge aclk or negedge arst_n) begin
    if (!arst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RespOkay;
      s_axi_rdata  <= '0;
    end else if (s_axi_rvalid) begin
      if (s_axi_rready)
        s_axi_rvalid <= 1'b0;
    end else if (req && !req_write) begin
      if (ack) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= rsp_error ? RespSlverr : RespOkay;
        s_axi_rdata  <= rsp_rdata;
      end else if (!clk_ready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= RespSlverr;
        s_axi_rdata  <= '0;
      end
    end else if (read_pending) begin
      if (read_id) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= RespOkay;
        s_axi_rdata  <= IdValue;
      end else if (read_scratch) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= RespOkay;
        s_axi_rdata  <= scratch_written;
      end else if (!read_clk || !clk_ready) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= RespSlverr;
        s_axi_rdata  <= '0;
      end
    end
  end

endmodule
