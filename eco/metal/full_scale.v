// Full-scale compare of the output word, hand-mapped on spare clusters.
module full_scale (word, y);
  input [31:0] word;
  output y;

  wire rb1_word1, rb7_word7, rb10_word10, rb14_word14, ri23_word23, ri24_word24;
  wire ri29_word29, ri31_word31, highn_nand01, highn_nand23, highn_nor01, highn_nor23;
  wire highn_nones, highn_nzeros, highn_zeros, highc_nand01, highc_nand23, highc_nor01;
  wire highc_nor23, highc_nones, highc_nzeros, highc_zeros, highw_nand01, highw_nand23;
  wire highw_nor01, highw_nor23, highw_nones, highw_nzeros, highw_zeros, lowc_nand01;
  wire lowc_nand23, lowc_nor01, lowc_nor23, lowc_nones, lowc_nzeros, lowc_zeros;
  wire lowe_sign, lowe_nand01, lowe_nand23, lowe_nor01, lowe_nor23, lowe_nones;
  wire lowe_nzeros, lowe_zeros, lows_nand01, lows_nand23, lows_nor01, lows_nor23;
  wire lows_nones, lows_nzeros, lows_zeros, lowf_nand01, lowf_nand23, lowf_nor01;
  wire lowf_nor23, lowf_nones, lowf_nzeros, lowf_zeros, highx_sign, highx_ones01;
  wire highx_ones23, highx_nzeros01, highx_nzeros23, highx_nones_weak, highx_zeros_weak, highx_nones;
  wire highx_zeros, low_ones01, low_ones23, low_nzeros01, low_nzeros23, low_zeros;
  wire low_nfull, high_ones01, high_ones23, high_nzeros01, high_nzeros23, high_zeros;
  wire high_nfull;

  // A part is at full scale when its sign bit differs from the other fifteen
  // bits and those are all equal. With the sign bit inverted the part is then
  // all ones (16'h7FFF) or all zeros (16'h8000). Each group of four bits
  // takes one cluster and gives the part's cluster nones (not all ones) and
  // zeros (all zeros) through a mux2, an inv_2 or a buf_8, which carry the
  // wire. The o21ai and a21oi serve as nand2 or nor2 with an input tied. A
  // group fed by inverted bits swaps its nand2 and nor2.

  // REPEATERS
  // Beside the out_word registers, for the groups that no cluster within
  // their reach can take. A buf_8 repeats a bit and an inv_2 inverts it.
  sky130_fd_sc_hd__buf_8 rb1_g (.A(word[1]), .X(rb1_word1));
  sky130_fd_sc_hd__buf_8 rb7_g (.A(word[7]), .X(rb7_word7));
  sky130_fd_sc_hd__buf_8 rb10_g (.A(word[10]), .X(rb10_word10));
  sky130_fd_sc_hd__buf_8 rb14_g (.A(word[14]), .X(rb14_word14));
  sky130_fd_sc_hd__inv_2 ri23_g (.A(word[23]), .Y(ri23_word23));
  sky130_fd_sc_hd__inv_2 ri24_g (.A(word[24]), .Y(ri24_word24));
  sky130_fd_sc_hd__inv_2 ri29_g (.A(word[29]), .Y(ri29_word29));
  sky130_fd_sc_hd__inv_2 ri31_g (.A(word[31]), .Y(ri31_word31));

  // HIGH PART, BITS 18, 19, 22, 25
  sky130_fd_sc_hd__nand2_2 highn_nand01_g (.A(word[18]), .B(word[19]), .Y(highn_nand01));
  sky130_fd_sc_hd__nand2_2 highn_nand23_g (.A(word[22]), .B(word[25]), .Y(highn_nand23));
  sky130_fd_sc_hd__nor2_2 highn_nor01_g (.A(word[18]), .B(word[19]), .Y(highn_nor01));
  sky130_fd_sc_hd__nor2_2 highn_nor23_g (.A(word[22]), .B(word[25]), .Y(highn_nor23));
  sky130_fd_sc_hd__mux2_2 highn_nones_g (.A0(highn_nand23), .A1(1'b1), .S(highn_nand01), .X(highn_nones));
  sky130_fd_sc_hd__o21ai_2 highn_nzeros_g (.A1(highn_nor01), .A2(1'b0), .B1(highn_nor23), .Y(highn_nzeros));
  sky130_fd_sc_hd__inv_2 highn_zeros_g (.A(highn_nzeros), .Y(highn_zeros));

  // HIGH PART, BITS 26, 27, 28, 30
  sky130_fd_sc_hd__nand2_2 highc_nand01_g (.A(word[26]), .B(word[27]), .Y(highc_nand01));
  sky130_fd_sc_hd__nand2_2 highc_nand23_g (.A(word[28]), .B(word[30]), .Y(highc_nand23));
  sky130_fd_sc_hd__nor2_2 highc_nor01_g (.A(word[26]), .B(word[27]), .Y(highc_nor01));
  sky130_fd_sc_hd__nor2_2 highc_nor23_g (.A(word[28]), .B(word[30]), .Y(highc_nor23));
  sky130_fd_sc_hd__mux2_2 highc_nones_g (.A0(highc_nand23), .A1(1'b1), .S(highc_nand01), .X(highc_nones));
  sky130_fd_sc_hd__o21ai_2 highc_nzeros_g (.A1(highc_nor01), .A2(1'b0), .B1(highc_nor23), .Y(highc_nzeros));
  sky130_fd_sc_hd__inv_2 highc_zeros_g (.A(highc_nzeros), .Y(highc_zeros));

  // HIGH PART, BITS 16, 17, 20, 21
  sky130_fd_sc_hd__nand2_2 highw_nand01_g (.A(word[16]), .B(word[17]), .Y(highw_nand01));
  sky130_fd_sc_hd__nand2_2 highw_nand23_g (.A(word[20]), .B(word[21]), .Y(highw_nand23));
  sky130_fd_sc_hd__nor2_2 highw_nor01_g (.A(word[16]), .B(word[17]), .Y(highw_nor01));
  sky130_fd_sc_hd__nor2_2 highw_nor23_g (.A(word[20]), .B(word[21]), .Y(highw_nor23));
  sky130_fd_sc_hd__mux2_2 highw_nones_g (.A0(highw_nand23), .A1(1'b1), .S(highw_nand01), .X(highw_nones));
  sky130_fd_sc_hd__o21ai_2 highw_nzeros_g (.A1(highw_nor01), .A2(1'b0), .B1(highw_nor23), .Y(highw_nzeros));
  sky130_fd_sc_hd__inv_2 highw_zeros_g (.A(highw_nzeros), .Y(highw_zeros));

  // LOW PART, BITS 0, 2, 8, 13
  sky130_fd_sc_hd__nand2_2 lowc_nand01_g (.A(word[0]), .B(word[2]), .Y(lowc_nand01));
  sky130_fd_sc_hd__nand2_2 lowc_nand23_g (.A(word[8]), .B(word[13]), .Y(lowc_nand23));
  sky130_fd_sc_hd__nor2_2 lowc_nor01_g (.A(word[0]), .B(word[2]), .Y(lowc_nor01));
  sky130_fd_sc_hd__nor2_2 lowc_nor23_g (.A(word[8]), .B(word[13]), .Y(lowc_nor23));
  sky130_fd_sc_hd__mux2_2 lowc_nones_g (.A0(lowc_nand23), .A1(1'b1), .S(lowc_nand01), .X(lowc_nones));
  sky130_fd_sc_hd__o21ai_2 lowc_nzeros_g (.A1(lowc_nor01), .A2(1'b0), .B1(lowc_nor23), .Y(lowc_nzeros));
  sky130_fd_sc_hd__inv_2 lowc_zeros_g (.A(lowc_nzeros), .Y(lowc_zeros));

  // LOW PART, BITS 3, 11, 12, 15, SIGN INVERTED
  sky130_fd_sc_hd__inv_2 lowe_sign_g (.A(word[15]), .Y(lowe_sign));
  sky130_fd_sc_hd__nand2_2 lowe_nand01_g (.A(word[3]), .B(word[11]), .Y(lowe_nand01));
  sky130_fd_sc_hd__nand2_2 lowe_nand23_g (.A(word[12]), .B(lowe_sign), .Y(lowe_nand23));
  sky130_fd_sc_hd__nor2_2 lowe_nor01_g (.A(word[3]), .B(word[11]), .Y(lowe_nor01));
  sky130_fd_sc_hd__nor2_2 lowe_nor23_g (.A(word[12]), .B(lowe_sign), .Y(lowe_nor23));
  sky130_fd_sc_hd__mux2_2 lowe_nones_g (.A0(lowe_nand23), .A1(1'b1), .S(lowe_nand01), .X(lowe_nones));
  sky130_fd_sc_hd__o21ai_2 lowe_nzeros_g (.A1(lowe_nor01), .A2(1'b0), .B1(lowe_nor23), .Y(lowe_nzeros));
  sky130_fd_sc_hd__inv_2 lowe_zeros_g (.A(lowe_nzeros), .Y(lowe_zeros));

  // LOW PART, BITS 4, 5, 6, 9
  sky130_fd_sc_hd__nand2_2 lows_nand01_g (.A(word[4]), .B(word[5]), .Y(lows_nand01));
  sky130_fd_sc_hd__nand2_2 lows_nand23_g (.A(word[6]), .B(word[9]), .Y(lows_nand23));
  sky130_fd_sc_hd__nor2_2 lows_nor01_g (.A(word[4]), .B(word[5]), .Y(lows_nor01));
  sky130_fd_sc_hd__nor2_2 lows_nor23_g (.A(word[6]), .B(word[9]), .Y(lows_nor23));
  sky130_fd_sc_hd__mux2_2 lows_nones_g (.A0(lows_nand23), .A1(1'b1), .S(lows_nand01), .X(lows_nones));
  sky130_fd_sc_hd__o21ai_2 lows_nzeros_g (.A1(lows_nor01), .A2(1'b0), .B1(lows_nor23), .Y(lows_nzeros));
  sky130_fd_sc_hd__inv_2 lows_zeros_g (.A(lows_nzeros), .Y(lows_zeros));

  // LOW PART, BITS 1, 7, 10, 14, REPEATED
  sky130_fd_sc_hd__nand2_2 lowf_nand01_g (.A(rb1_word1), .B(rb7_word7), .Y(lowf_nand01));
  sky130_fd_sc_hd__nand2_2 lowf_nand23_g (.A(rb10_word10), .B(rb14_word14), .Y(lowf_nand23));
  sky130_fd_sc_hd__nor2_2 lowf_nor01_g (.A(rb1_word1), .B(rb7_word7), .Y(lowf_nor01));
  sky130_fd_sc_hd__nor2_2 lowf_nor23_g (.A(rb10_word10), .B(rb14_word14), .Y(lowf_nor23));
  sky130_fd_sc_hd__mux2_2 lowf_nones_g (.A0(lowf_nand23), .A1(1'b1), .S(lowf_nand01), .X(lowf_nones));
  sky130_fd_sc_hd__o21ai_2 lowf_nzeros_g (.A1(lowf_nor01), .A2(1'b0), .B1(lowf_nor23), .Y(lowf_nzeros));
  sky130_fd_sc_hd__inv_2 lowf_zeros_g (.A(lowf_nzeros), .Y(lowf_zeros));

  // HIGH PART, BITS 23, 24, 29, 31, INVERTED BESIDE THEIR REGISTERS
  // The sign bit, inverted twice, reaches its group as it is.
  sky130_fd_sc_hd__inv_2 highx_sign_g (.A(ri31_word31), .Y(highx_sign));
  sky130_fd_sc_hd__nor2_2 highx_ones01_g (.A(ri23_word23), .B(ri24_word24), .Y(highx_ones01));
  sky130_fd_sc_hd__nor2_2 highx_ones23_g (.A(ri29_word29), .B(highx_sign), .Y(highx_ones23));
  sky130_fd_sc_hd__nand2_2 highx_nzeros01_g (.A(ri23_word23), .B(ri24_word24), .Y(highx_nzeros01));
  sky130_fd_sc_hd__nand2_2 highx_nzeros23_g (.A(ri29_word29), .B(highx_sign), .Y(highx_nzeros23));
  sky130_fd_sc_hd__o21ai_2 highx_nones_weak_g (.A1(highx_ones01), .A2(1'b0), .B1(highx_ones23), .Y(highx_nones_weak));
  sky130_fd_sc_hd__buf_8 highx_nones_g (.A(highx_nones_weak), .X(highx_nones));
  sky130_fd_sc_hd__a21oi_2 highx_zeros_weak_g (.A1(highx_nzeros01), .A2(1'b1), .B1(highx_nzeros23), .Y(highx_zeros_weak));
  sky130_fd_sc_hd__mux2_2 highx_zeros_g (.A0(highx_zeros_weak), .A1(1'b0), .S(1'b0), .X(highx_zeros));

  // LOW PART
  sky130_fd_sc_hd__nor2_2 low_ones01_g (.A(lowe_nones), .B(lowc_nones), .Y(low_ones01));
  sky130_fd_sc_hd__nor2_2 low_ones23_g (.A(lows_nones), .B(lowf_nones), .Y(low_ones23));
  sky130_fd_sc_hd__nand2_2 low_nzeros01_g (.A(lowe_zeros), .B(lowc_zeros), .Y(low_nzeros01));
  sky130_fd_sc_hd__nand2_2 low_nzeros23_g (.A(lows_zeros), .B(lowf_zeros), .Y(low_nzeros23));
  sky130_fd_sc_hd__o21ai_2 low_zeros_g (.A1(low_nzeros01), .A2(low_nzeros23), .B1(1'b1), .Y(low_zeros));
  sky130_fd_sc_hd__a21oi_2 low_nfull_g (.A1(low_ones01), .A2(low_ones23), .B1(low_zeros), .Y(low_nfull));

  // HIGH PART
  sky130_fd_sc_hd__nor2_2 high_ones01_g (.A(highn_nones), .B(highc_nones), .Y(high_ones01));
  sky130_fd_sc_hd__nor2_2 high_ones23_g (.A(highw_nones), .B(highx_nones), .Y(high_ones23));
  sky130_fd_sc_hd__nand2_2 high_nzeros01_g (.A(highn_zeros), .B(highc_zeros), .Y(high_nzeros01));
  sky130_fd_sc_hd__nand2_2 high_nzeros23_g (.A(highw_zeros), .B(highx_zeros), .Y(high_nzeros23));
  sky130_fd_sc_hd__o21ai_2 high_zeros_g (.A1(high_nzeros01), .A2(high_nzeros23), .B1(1'b1), .Y(high_zeros));
  sky130_fd_sc_hd__a21oi_2 high_nfull_g (.A1(high_ones01), .A2(high_ones23), .B1(high_zeros), .Y(high_nfull));

  // WORD
  sky130_fd_sc_hd__a21oi_2 final_y_g (.A1(low_nfull), .A2(high_nfull), .B1(1'b0), .Y(y));
endmodule
