# Before the first global placement: the SRAM neighbours, then the guides.
source $::env(HOOK_DIR)/sram_neighbours.tcl
source $::env(HOOK_DIR)/unit_guides.tcl
