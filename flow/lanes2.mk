# TWO-LANE DERIVATIVE
# longyan_ec_lanes2 is the same RTL at LANES = 2 with metal revision 1's
# change folded in and an ID of its own. It is built on the updated kit from
# synthesis on, so no ECO follows it. `make lanes2-TARGET` runs TARGET with
# these settings in build/lanes2, which keeps every four-lane path as it is.
LANES = 2
SIGNOFF_CONFIG = signoff/longyan_ec_lanes2.toml
LANES2_DESIGN = lanes2/design.json

# SOURCES
# The RTL in design.json's order, from the copy that flow/lanes2_sources.mk
# patches.
RTL = $(shell python3 -c 'import json; print(*json.load(open("$(LANES2_DESIGN)"))["files"])')

# UPDATED KIT
# Synthesis, layout, repair, extraction and our own timing checks read the
# kit update's Liberty and RC rules. The banned cells are missing from that
# Liberty, and are named as dont-use as well, so that no step can pick one
# from another view.
KIT_UPDATE_DIR = $(BUILD)/kit-update
SLOW_LIB = $(KIT_UPDATE_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LANES2_BANNED = $(addprefix sky130_fd_sc_hd__,mux2_1 mux2i_1 mux4_1 clkbuf_1 dlygate4sd1_1 dlymetal6s2s_1)
SYNTH_DONT_USE = $(LANES2_BANNED)

LAYOUT_DIR = $(CURDIR)/$(BUILD)/layout
LAYOUT_CONFIG = $(CURDIR)/flow/config_lanes2.mk
LAYOUT_PLATFORM = $(CURDIR)/$(BUILD)/platform/sky130hd
LAYOUT_CELL_LIB_DIR = $(CURDIR)/$(KIT_UPDATE_DIR)/lib
LAYOUT_RCX_DIR = $(CURDIR)/$(KIT_UPDATE_DIR)/rcx
LAYOUT_SET_RC = $(CURDIR)/$(KIT_UPDATE_DIR)/set_rc.tcl
LAYOUT_EXTRA_DONT_USE = $(LANES2_BANNED)

# The updated Liberty and the patched RTL come before synthesis reads them.
$(SYNTH_DIR)/inputs.sha256: | $(SLOW_LIB) $(BUILD)/src.applied

# PLATFORM COPY
# The flow sources its platform's layer RC in every stage, so the
# derivative runs on a copy of the platform whose setRC.tcl and typical
# Liberty are the kit update's. Every other file is a link to the platform.
LAYOUT_PLATFORM_MADE = $(LAYOUT_PLATFORM)/made
LANES2_PLATFORM_SOURCE = $(FLOW_HOME)/platforms/sky130hd
LANES2_TYPICAL_LIB = sky130_fd_sc_hd__tt_025C_1v80.lib

$(LAYOUT_PLATFORM_MADE): $(KIT_UPDATE_DIR)/set_rc.tcl $(KIT_UPDATE_DIR)/lib/$(LANES2_TYPICAL_LIB)
	rm -rf $(LAYOUT_PLATFORM)
	mkdir -p $(LAYOUT_PLATFORM)/lib
	for entry in $(LANES2_PLATFORM_SOURCE)/*; do \
	  case $${entry##*/} in setRC.tcl|lib) ;; *) ln -s $$entry $(LAYOUT_PLATFORM)/ ;; esac; \
	done
	for entry in $(LANES2_PLATFORM_SOURCE)/lib/*; do \
	  test $${entry##*/} = $(LANES2_TYPICAL_LIB) || ln -s $$entry $(LAYOUT_PLATFORM)/lib/; \
	done
	cp $(KIT_UPDATE_DIR)/set_rc.tcl $(LAYOUT_PLATFORM)/setRC.tcl
	cp $(KIT_UPDATE_DIR)/lib/$(LANES2_TYPICAL_LIB) $(LAYOUT_PLATFORM)/lib/
	touch $@

# FLOORPLAN TARGETS
LAYOUT_TARGETS = $(CURDIR)/flow/floorplan_targets_lanes2.tcl

# FUNCTION
bench: sources
