// CLIPPED flag's next state, hand-mapped on spare clusters.
module clip_flag (clear, valid, word_full, clipped, y);
  input clear;
  input valid;
  input word_full;
  input clipped;
  output y;

  wire set_n, status_set, status_keep_n;

  // The set term is taken beside tx_valid, whose register also drives the
  // port, on an a21oi with B1 low, and the flag beside the status read and
  // the clear.
  sky130_fd_sc_hd__a21oi_2 set_n_g (.A1(valid), .A2(word_full), .B1(1'b0), .Y(set_n));
  sky130_fd_sc_hd__inv_2 status_set_g (.A(set_n), .Y(status_set));
  sky130_fd_sc_hd__nor2_2 status_keep_g (.A(clipped), .B(status_set), .Y(status_keep_n));
  sky130_fd_sc_hd__nor2_2 status_y_g (.A(clear), .B(status_keep_n), .Y(y));
endmodule
