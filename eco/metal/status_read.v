// STATUS.CLIPPED into the read of bit 3, hand-mapped on spare clusters.
module status_read (b1, sel_n, sel, clipped, y);
  input b1;
  input sel_n;
  input sel;
  input clipped;
  output y;

  wire status_hit_n, status_b1_n;

  // The flag is folded into B1 of the last gate of the read mux for bit 3
  // (an o21ai), which then reads one whenever a STATUS read finds the flag
  // set. The gate's own output is too weak to reach a cluster, and B1's
  // driver is a nand2_1 beside it.
  sky130_fd_sc_hd__nand2_2 status_hit_g (.A(sel), .B(clipped), .Y(status_hit_n));
  sky130_fd_sc_hd__o21ai_2 status_b1_g (.A1(sel_n), .A2(status_hit_n), .B1(b1), .Y(status_b1_n));
  sky130_fd_sc_hd__inv_2 status_bit3_g (.A(status_b1_n), .Y(y));
endmodule
