// Sample grid, stream slot capture, frame counter and engine starts.
module ec_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clear_cmd,

  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,

  output logic        clearing,
  output logic [8:0]  clear_addr,
  output logic        run,

  output logic        smp_we,
  output logic [31:0] smp_rx,
  output logic [31:0] smp_ref,
  output logic [5:0]  smp_q,

  output logic        win_start,
  output logic        lane_pre,
  output logic        lane_start,
  output logic [2:0]  frame_cnt,
  output logic        out_slot,

  output logic [15:0] rx_missing,
  output logic [15:0] rx_extra,
  output logic [15:0] ref_missing,
  output logic [15:0] ref_extra
);

  localparam int SlotCycles  = 13;
  localparam int FrameCycles = 624;
  localparam int FrameSlots  = 48;
  localparam int WinCycle    = 64;     // win_start position in the frame
  localparam int PreCycle    = 552;    // lane_pre position, from frame 1 on
  localparam int LaneCycle   = 560;    // lane_start position, from frame 1 on
  localparam int OutFrame    = 3;      // first out_slot at 3 * 624 + 207 = 2079,
  localparam int OutCycle    = 207;    // a cycle ahead of the registered tx_valid

  logic       enable_prev;
  logic       clear_start;
  logic       grid_start;
  logic       slot_end;
  logic       frame_end;

  logic [3:0] phase;                   // cycle within the slot
  logic [5:0] slot;                    // slot within the frame
  logic [9:0] fc;                      // cycle within the frame
  logic [1:0] frames_seen;             // saturates at OutFrame
  logic       out_on;

  logic        rx_taken;
  logic        ref_taken;
  logic [31:0] rx_hold;
  logic [31:0] ref_hold;
  logic        rx_take;
  logic        ref_take;

  // CONTROL EVENTS
  // An enable rise clears again before the next grid, so nothing of an
  // earlier run survives a disable.
  assign clear_start = clear_cmd | (enable & ~enable_prev);
  assign grid_start  = enable & ~clearing & ~run & rx_valid;
  assign slot_end    = run & (phase == 4'(SlotCycles - 1));
  assign frame_end   = run & (fc == 10'(FrameCycles - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_prev <= 1'b0;
    else
      enable_prev <= enable;
  end

  // CLEARING PASS
  // The pass starts straight out of reset, so a release of rst_n always
  // clears the memories.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clearing   <= (clear_addr != 9'd511);
      clear_addr <= clear_addr + 9'd1;
    end
  end

  // GRID AND FRAME COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      phase       <= '0;
      slot        <= '0;
      fc          <= '0;
      frame_cnt   <= '0;
      frames_seen <= '0;
      out_on      <= 1'b0;
    end else if (!enable || clear_start) begin
      run         <= 1'b0;
      phase       <= '0;
      slot        <= '0;
      fc          <= '0;
      frame_cnt   <= '0;
      frames_seen <= '0;
      out_on      <= 1'b0;
    end else if (grid_start) begin
      run   <= 1'b1;
      phase <= 4'd1;
      fc    <= 10'd1;
    end else if (run) begin
      phase <= slot_end ? '0 : phase + 4'd1;
      fc    <= frame_end ? '0 : fc + 10'd1;

      if (slot_end)
        slot <= (slot == 6'(FrameSlots - 1)) ? '0 : slot + 6'd1;

      if (frame_end) begin
        frame_cnt <= frame_cnt + 3'd1;
        if (frames_seen != 2'(OutFrame))
          frames_seen <= frames_seen + 2'd1;
      end

      if (frames_seen == 2'(OutFrame) && fc == 10'(OutCycle - 2))
        out_on <= 1'b1;
    end
  end

  // ENGINE STARTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start  <= 1'b0;
      lane_pre   <= 1'b0;
      lane_start <= 1'b0;
      out_slot   <= 1'b0;
    end else begin
      win_start  <= enable & ~clear_start & run & (fc == 10'(WinCycle - 1));
      lane_pre   <= enable & ~clear_start & run & (frames_seen != '0) & (fc == 10'(PreCycle - 1));
      lane_start <= enable & ~clear_start & run & (frames_seen != '0) & (fc == 10'(LaneCycle - 1));
      out_slot   <= enable & ~clear_start & out_on & (phase == 4'(SlotCycles - 2));
    end
  end

  // SLOT CAPTURE
  // The first valid of a slot is held until the slot ends. A valid in the
  // last cycle of an empty slot goes straight to the sample register.
  assign rx_take  = rx_valid & ~rx_taken & (run | grid_start);
  assign ref_take = ref_valid & ~ref_taken & (run | grid_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_taken  <= 1'b0;
      ref_taken <= 1'b0;
    end else if (!enable || clear_start || slot_end) begin
      rx_taken  <= 1'b0;
      ref_taken <= 1'b0;
    end else begin
      if (rx_take)
        rx_taken <= 1'b1;
      if (ref_take)
        ref_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take)
      rx_hold <= rx_data;
    if (ref_take)
      ref_hold <= ref_data;
  end

  // SAMPLE HAND-OVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      smp_we <= 1'b0;
    else
      smp_we <= enable & ~clear_start & slot_end;
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      smp_q <= slot;

      if (rx_taken)
        smp_rx <= rx_hold;
      else if (rx_valid)
        smp_rx <= rx_data;
      else
        smp_rx <= '0;

      if (ref_taken)
        smp_ref <= ref_hold;
      else if (ref_valid)
        smp_ref <= ref_data;
      else
        smp_ref <= '0;
    end
  end

  // SLIP COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_missing  <= '0;
      rx_extra    <= '0;
      ref_missing <= '0;
      ref_extra   <= '0;
    end else if (clear_start) begin
      rx_missing  <= '0;
      rx_extra    <= '0;
      ref_missing <= '0;
      ref_extra   <= '0;
    end else if (enable && run) begin
      if (slot_end && !rx_taken && !rx_valid && rx_missing != 16'hFFFF)
        rx_missing <= rx_missing + 16'd1;
      if (rx_valid && rx_taken && rx_extra != 16'hFFFF)
        rx_extra <= rx_extra + 16'd1;
      if (slot_end && !ref_taken && !ref_valid && ref_missing != 16'hFFFF)
        ref_missing <= ref_missing + 16'd1;
      if (ref_valid && ref_taken && ref_extra != 16'hFFFF)
        ref_extra <= ref_extra + 16'd1;
    end
  end

endmodule
