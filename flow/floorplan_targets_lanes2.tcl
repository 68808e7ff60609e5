# OUTLINE
set ::target_utilization 0.56
set ::utilization_tolerance 0.03
set ::aspect_ratio 1.5                    ;# width over height
set ::max_die_area_um2 3.89e6

# SRAM COLUMNS
# Five turned columns, west to east: the delay lines, the prototype and the
# analysis buffer, lane 0, lane 1 and the synthesis memories. Each gives
# the side its turned macros align to, then its macros: role, place in the
# column (N or S), side of port 0's write data and side of port 0's
# control. Each lane turns its history and its taps' first port away from
# the other lane, so that the middle gap carries only the taps' second
# ports (run 31).
set ::sram_columns {
  {W {dl_rx N E S} {dl_ref S E N}}
  {W {coef N E S} {fft_a S W N}}
  {W {hist0 N W S} {taps0 S W N}}
  {W {hist1 N E S} {taps1 S E N}}
  {W {ovl N W S} {fft_s S W N}}
}

# MACRO SPACING
# Gaps between the columns, from the SRAM ports that face each one: four
# in the outer gaps, two in the middle one, in a band about half as tall
# as the four-lane design's (run 31). What is left of the core's width
# east of the last column serves the second ports of ovl and fft_s.
set ::column_gaps {110.00 120.00 110.00 115.00}
set ::macro_halo 5.0                      ;# rows kept this far from every SRAM
set ::routing_reserve 20.0                ;# soft keep-out on faces towards gaps, channels and core edges
set ::edge_strip 0.0                      ;# single-port macros stand flush with the core edge
set ::driver_strip 20.0                   ;# halo plus 14 um of rows, or the row cutter drops them
set ::middle_inset 25.0                   ;# halo plus 20 um of rows; a 15 um piece is dropped
set ::single_port_roles {dl_rx dl_ref hist0 hist1}
set ::min_channel 24.0                    ;# both keep-outs and 14 um of rows
set ::sram_track_pitch 6.9
set ::sram_top_offset 0.8

# PIN REGIONS
# Side, ports, and the pair of SRAMs that they pass between: a channel
# between an upper and a lower macro, or a gap between a west and an east
# one. Reset and scan control come up the south row's gap nearest the
# middle of the reset gap's pair.
set ::pin_regions {
  {left  {clk rx_*}                         channel dl_rx dl_ref}
  {left  {ref_*}                            channel dl_rx dl_ref}
  {right {tx_*}                             channel ovl fft_s}
  {top   {aclk s_axi_aw* s_axi_w* s_axi_b*} gap coef hist0}
  {top   {s_axi_ar* s_axi_r*}               gap hist0 hist1}
}
set ::reset_gap {coef hist0}

# GRID
set ::met5_strap_width 1.6
set ::met5_strap_clearance 5.0            ;# centre to centre, or the grid builder drops one

# SRAM NEIGHBOURS
set ::capture_distance 150.0
set ::driver_distance 100.0

# SCAN
set ::scan_chain_count 10
set ::scan_chain_spread 1                 ;# longest chain minus shortest, in flops

# SPARES
# Kind, master and count in each cluster. Every master is one that the kit
# update keeps. The farthest logic cell stands 6 um beyond the reach, and
# 155 um leaves 29 um of the 190 um target (run 32).
set ::spare_kinds {
  nand2 sky130_fd_sc_hd__nand2_2  2
  nor2  sky130_fd_sc_hd__nor2_2   2
  inv   sky130_fd_sc_hd__inv_2    2
  a21oi sky130_fd_sc_hd__a21oi_2  1
  o21ai sky130_fd_sc_hd__o21ai_2  1
  mux2  sky130_fd_sc_hd__mux2_2   1
  buf   sky130_fd_sc_hd__buf_8    1
  dff   sky130_fd_sc_hd__dfrtp_2  1
  diode sky130_fd_sc_hd__diode_2  1
}
set ::spare_tie sky130_fd_sc_hd__conb_1
set ::spare_reach 155.0
set ::spare_limit 190.0                   ;# farthest logic cell from a full cluster

# LAYERS
set ::signal_layers {met1 met2 met3 met4}
set ::grid_layers {met1 met4 met5}

# UNIT GUIDES
# Unit and boxes {x0 y0 x1 y1}, held through global placement. A box may
# name an SRAM's edges (hist0_x1), the band's edges and middle (band_y0,
# band_y1, band_mid) and the core's (core_x0 to core_y1), in um.
set ::unit_guides {
  {u_regs {{coef_x1 {band_y1-60} hist1_x0 band_y1}}}
}
