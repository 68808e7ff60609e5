source $::env(FLOORPLAN_TARGETS)

# KEEP-OUTS AND TAPS
# Rows are cut back to the halo around every SRAM. Pieces shorter than
# 14 um would get no tap, so they are dropped.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width 14
