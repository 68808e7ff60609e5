# TWO-LANE DERIVATIVE
# longyan_ec_lanes2 is the same RTL at LANES = 2 with the changes of metal
# revisions 1 and 2 folded in and an ID of its own. It is built on the updated kit from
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

# Placement and routing repeat exactly only at a fixed thread count, and
# the derivative's arrangement was judged at four (run 31).
override NUM_CORES = 4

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
# The configuration names the kit update's views, which are made first.
bench: sources kit-update

# OWN CHECKS
# Our own rows of the derivative in signoff/pending start with "lanes2-".
# Its ten chains hold 10,292 flops, 1029 or 1030 each.
OWN_CHECKS_PREFIX = lanes2-
SCAN_OPTIONS = +min_length=1020 +max_length=1040

# BANNED CELLS
# No banned cell in the synthesized netlist, the routed netlist or the final
# DEF, each counted by scripts/banned_cells.py with no banned cell allowed.
banned-cells-check: finish
	status=0; \
	for file in $(SYNTH_DIR)/$(DESIGN).v $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_FINAL_DEF); do \
	  out=$$(python3 scripts/banned_cells.py $$file --max 0) || status=1; \
	  printf '%s: %s\n' $$file "$$(printf '%s\n' "$$out" | tail -n 1)"; \
	done; \
	exit $$status

# A copy of the synthesized netlist with one mux2_2 turned into mux2_1 must
# fail the check.
BANNED_FAULT_DIR = $(BUILD)/banned-fault

banned-cells-fault: $(SYNTH_DIR)/$(DESIGN).v
	mkdir -p $(BANNED_FAULT_DIR)
	sed '0,/^ *sky130_fd_sc_hd__mux2_2 /s//  sky130_fd_sc_hd__mux2_1 /' $< > $(BANNED_FAULT_DIR)/netlist.v
	grep -q '^ *sky130_fd_sc_hd__mux2_1 ' $(BANNED_FAULT_DIR)/netlist.v || { echo "no mux2_2 to turn into mux2_1"; exit 1; }
	if python3 scripts/banned_cells.py $(BANNED_FAULT_DIR)/netlist.v --max 0 > $(BANNED_FAULT_DIR)/check.log; then \
	  cat $(BANNED_FAULT_DIR)/check.log; echo "FAULT NOT FOUND: a netlist with mux2_1 passed"; exit 1; \
	fi
	grep -q 'FAIL banned cells: 1 over the limit of 0' $(BANNED_FAULT_DIR)/check.log
	@echo "FAULT FOUND: the netlist with one mux2_1 fails the banned-cell check"

.PHONY: banned-cells-check banned-cells-fault

# HAND-OFF VIEWS
# The derivative's views, extracted and timed on the updated kit.
VIEWS_NAME = longyan_ec_lanes2
VIEWS_OUT = $(BUILD)/handoff/$(VIEWS_NAME)
VIEWS_RCX_DIR = $(KIT_UPDATE_DIR)/rcx
VIEWS_CELL_LIB_DIR = $(KIT_UPDATE_DIR)/lib

# SIGN-OFF
# The whole sign-off of the derivative and our own checks. Every part runs
# even after one fails, and the target fails at the end.
LANES2_OWN_CHECKS = own-checks scan-shift xprop sram-slew banned-cells-check spares clock-latency check-model

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -v || status=1; \
	for check in $(LANES2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The derivative's vectors against its model, testbench, coverage and mutants,
# synthesis and its equivalence, the layout through detailed routing with
# its checks and the routed netlist's equivalence, the early sign-off, the
# scan shift, the four-state reset check, our own floorplan and scan
# checks, and the banned-cell check.
ci: tools-present vectors-check bench synth equivalence early own-checks layout-checks equivalence-final scan-shift xprop sram-slew banned-cells-check

.PHONY: signoff ci
