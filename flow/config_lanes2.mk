include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

# TWO-LANE DERIVATIVE
# The four-lane settings with the derivative's outline and floorplan
# targets, on the updated kit. PLATFORM_DIR is a copy of the platform made
# by flow/lanes2.mk, whose layer RC and typical Liberty are the kit
# update's, so that every stage's estimates take the raised wire
# capacitance.
KIT_UPDATE = $(abspath $(WORK_HOME)/../kit-update)
export SLOW_LIB_FILES = $(KIT_UPDATE)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_UPDATE)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS)
export DONT_USE_CELLS = $(addprefix sky130_fd_sc_hd__,mux2_1 mux2i_1 mux4_1 clkbuf_1 dlygate4sd1_1 dlymetal6s2s_1)

# FLOORPLAN
# The 56% starting utilization gives a 3.87 mm2 die, on which every
# arrangement overflowed global routing by 35,000 tracks or more (run 31).
# Five turned columns and the gaps that their ports need take 2558 um of
# core width, and the 3:2 outline follows from that.
export DIE_AREA = 0 0 2569.10 1713.60
export CORE_AREA = 5.52 5.44 2563.58 1708.16
