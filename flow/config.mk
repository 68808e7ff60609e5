export DESIGN_NAME = longyan_ec
export DESIGN_NICKNAME = longyan_ec
export PLATFORM = sky130hd

export HOOK_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(HOOK_DIR)/..)

# INPUTS
# flow.mk copies the synthesized netlist and this SDC into the results
# folder, so the stock synthesis step never runs.
export SDC_FILE = $(PROJECT_DIR)/constraints/longyan_ec.sdc

# VIEWS
# Run-time copies of the SRAM views, made by flow.mk: the LEF with antenna
# gate area on the inputs, the Liberty with the address and mask pins held
# to 0.15 ns instead of the 0.04 ns that no cell meets.
SRAM_VIEWS ?= $(WORK_HOME)/views
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(m).gds)
SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/fast/$(m)_TT_1p8V_25C.lib)
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# FLOORPLAN
# Six SRAM columns of 416.54 um and gaps sized from the SRAM buses that
# come down each of them take 2938.24 um of core width, and the 3:2 outline
# follows from that, two rows short (run 24). scripts/start_util.tcl
# measures the starting utilization against it.
export DIE_AREA = 0 0 2949.52 1963.84
export CORE_AREA = 5.52 5.44 2944.00 1958.40
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/floorplan.tcl
# The keep-outs round the SRAMs are the floorplan script's own.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(HOOK_DIR)/tapcell.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/scan_swap.tcl
export FASTROUTE_TCL = $(HOOK_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOK_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/release.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The repair that follows the tree runs in POST_CTS_TCL, after the SDC is
# read again. SDC_FILE is gone by then, so the path travels under a name of
# its own.
export PRE_CTS_TCL = $(HOOK_DIR)/cts.tcl
export POST_CTS_TCL = $(HOOK_DIR)/post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is built of the kit's clock inverters and clock buffers from size
# 4 up. Left to itself on this placement the builder kept to the clock
# buffers alone, two stages a cell, which made the tree 39% slower (4.54 ns
# of insertion at ss). Sizes 1 and 2 are left out for their slow edges, and
# because the kit update bans clkbuf_1.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 \
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# Setup is repaired with 0.40 ns in hand: the kit update cost 0.333 ns at
# ss between the frozen sign-off and its ECO (runs 16 and 17), and sign-off
# read 0.02 to 0.04 ns below the flow. 0.45 bought no slack on the updated
# kit and 4% more cell area (run 19).
export SETUP_SLACK_MARGIN = 0.40

# Hold is repaired with 0.15 ns in hand, because the flow's extraction reads
# the worst hold 35 to 50 ps better than sign-off does.
export HOLD_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL, with a margin, in place of
# the flow's own repair.
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1
