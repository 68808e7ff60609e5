# OUTLINE
set ::target_utilization 0.56
set ::utilization_tolerance 0.03
set ::aspect_ratio 1.5                    ;# width over height
set ::max_die_area_um2 7.0e6

# MACRO SPACING
set ::macro_halo 5.0                      ;# rows kept this far from every SRAM
set ::column_gap 40.0
set ::register_gap 100.0                  ;# between the lane 1 and lane 2 columns
set ::synthesis_gap 60.0                  ;# between lane 3 and ovl, both faces in use
set ::east_strip 40.0
set ::west_strip 30.0                     ;# holds one VDD and one VSS met4 strap
set ::edge_strip 20.0                     ;# halo plus 14 um of rows, or the row cutter drops them
set ::sram_track_pitch 6.9
set ::sram_top_offset 0.8

# GRID
set ::met5_strap_width 1.6
set ::met5_strap_clearance 5.0            ;# centre to centre, or the grid builder drops one

# SRAM NEIGHBOURS
set ::capture_distance 150.0
set ::driver_distance 100.0

# SCAN
set ::scan_chain_count 10
set ::scan_chain_spread 1                 ;# longest chain minus shortest, in flops

# LAYERS
set ::signal_layers {met1 met2 met3 met4}
set ::grid_layers {met1 met4 met5}
