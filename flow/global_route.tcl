# TIE CELL PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYER ADJUSTMENTS
# Set here and not in the floorplan, because the placer reads them too and
# would spread the cells. met1 loses most to pin access and the rails. met2
# and met4 carry the SRAM data buses down the gaps to the band, and with more
# than 0.2 taken from met2 every gap overflowed at its mouth.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
