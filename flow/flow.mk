LAYOUT_DIR ?= $(CURDIR)/build/layout
LAYOUT_NETLIST ?= $(CURDIR)/build/synth/longyan_ec.v
LAYOUT_SDC ?= $(CURDIR)/constraints/longyan_ec.sdc
LAYOUT_CONFIG ?= $(CURDIR)/flow/config.mk
LAYOUT_TARGETS ?= $(CURDIR)/flow/floorplan_targets.tcl
LAYOUT_SET_RC ?= $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
NUM_CORES ?= 8
LAYOUT_CHECK_EXE ?= openroad

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/longyan_ec/base
LAYOUT_FINAL_DEF := $(LAYOUT_DIR)/longyan_ec.final.def
LAYOUT_GDS := $(LAYOUT_DIR)/longyan_ec.gds
LAYOUT_VIEWS := $(LAYOUT_DIR)/views
LAYOUT_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LAYOUT_SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

LAYOUT_ORFS := $(MAKE) --no-print-directory -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_DIR) NUM_CORES=$(NUM_CORES) \
  FLOORPLAN_TARGETS=$(LAYOUT_TARGETS) $(if $(LAYOUT_PLATFORM),PLATFORM_DIR=$(LAYOUT_PLATFORM)) \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE))

LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach m,$(LAYOUT_SRAM_MASTERS),$(LAYOUT_VIEWS)/$(m).lef)

LAYOUT_WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(if $(OPENROAD_EXE),$(OPENROAD_EXE),openroad) \
  -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

LAYOUT_FLOORPLAN_INPUTS := $(LAYOUT_CONFIG) $(LAYOUT_SDC) $(LAYOUT_TARGETS) \
  $(addprefix $(CURDIR)/flow/,sram_query.tcl floorplan.tcl tapcell.tcl pdn.tcl scan_swap.tcl fastroute.tcl)
LAYOUT_PLACE_INPUTS := $(addprefix $(CURDIR)/flow/,sram_cells.tcl scan_query.tcl sram_neighbours.tcl unit_guides.tcl global_place.tcl spares.tcl scan_stitch.tcl pins.tcl release.tcl)
LAYOUT_CTS_INPUTS := $(addprefix $(CURDIR)/flow/,sram_query.tcl cts.tcl post_cts.tcl)
LAYOUT_GRT_INPUTS := $(addprefix $(CURDIR)/flow/,global_route.tcl antennas.tcl)

.PHONY: floorplan place cts grt route finish picture routed-picture check-floorplan util clock-latency

# SRAM VIEWS
# Antenna gate area on every SRAM input, so that the router protects the nets
# into them, and the 0.04 ns pin limit raised to 0.15 ns for repair.
$(LAYOUT_VIEWS)/%.lef: $(LAYOUT_SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

$(LAYOUT_VIEWS)/%.lib: $(LAYOUT_SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.15 ;/' $< > $@

# The fast corner's copy needs a library name of its own.
$(LAYOUT_VIEWS)/fast/%.lib: $(LAYOUT_VIEWS)/%.lib
	mkdir -p $(@D)
	sed 's/^\( *library *( *[A-Za-z0-9_]*\)/\1_fast/' $< > $@

LAYOUT_SRAM_VIEWS := $(foreach m,$(LAYOUT_SRAM_MASTERS),$(LAYOUT_VIEWS)/$(m).lef \
  $(LAYOUT_VIEWS)/$(m)_TT_1p8V_25C.lib $(LAYOUT_VIEWS)/fast/$(m)_TT_1p8V_25C.lib)

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so a
# touched but unchanged file reruns nothing.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@md5sum $(LAYOUT_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LAYOUT_INPUTS_floorplan = $(LAYOUT_NETLIST) $(LAYOUT_FLOORPLAN_INPUTS)
LAYOUT_INPUTS_place = $(LAYOUT_PLACE_INPUTS)
LAYOUT_INPUTS_cts = $(LAYOUT_CTS_INPUTS)
LAYOUT_INPUTS_grt = $(LAYOUT_GRT_INPUTS)
LAYOUT_INPUTS_route = $(CURDIR)/flow/route_repair.tcl
LAYOUT_INPUTS_finish = $(CURDIR)/scripts/gds_pins.py

FORCE:

# FLOORPLAN
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs $(LAYOUT_SRAM_VIEWS) $(LAYOUT_PLATFORM_MADE)
	test -f "$(LAYOUT_NETLIST)" || { echo "no synthesized netlist: $(LAYOUT_NETLIST)"; exit 1; }
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_ORFS) do-1_synth do-floorplan
	$(call LAYOUT_WRITE_DEF,$@,$(LAYOUT_RESULTS)/2_floorplan.def)

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

# PLACEMENT
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_DIR)/place.inputs
	$(LAYOUT_ORFS) do-place
	$(call LAYOUT_WRITE_DEF,$@,$(LAYOUT_RESULTS)/3_place.def)

place: $(LAYOUT_RESULTS)/3_place.odb

# CLOCK TREE
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_DIR)/cts.inputs
	$(LAYOUT_ORFS) do-cts
	$(call LAYOUT_WRITE_DEF,$@,$(LAYOUT_RESULTS)/4_cts.def)

cts: $(LAYOUT_RESULTS)/4_cts.odb

# GLOBAL ROUTE
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_DIR)/grt.inputs
	$(LAYOUT_ORFS) do-5_1_grt
	$(call LAYOUT_WRITE_DEF,$@,$(LAYOUT_RESULTS)/5_1_grt.def)

grt: $(LAYOUT_RESULTS)/5_1_grt.odb

# DETAILED ROUTE AND FILL
# The routed nets' slew and load are repaired on their extracted wires
# (flow/route_repair.tcl), because antenna repair and the router's detours
# come after the flow's last repair.
LAYOUT_REPAIR_ENV = NUM_CORES=$(NUM_CORES) REPAIR_DIR=$(LAYOUT_DIR)/route_repair \
  REPAIR_DB=$(LAYOUT_RESULTS)/5_route.odb REPAIR_SDC=$(LAYOUT_SDC) \
  REPAIR_SLOW_LIBS="$(LAYOUT_LIBS_slow)" REPAIR_FAST_LIBS="$(LAYOUT_LIBS_fast)" \
  REPAIR_RULES_MAX=$(LAYOUT_RCX_DIR)/rules.openrcx.sky130A.max.calibre \
  REPAIR_RULES_MIN=$(LAYOUT_RCX_DIR)/rules.openrcx.sky130A.min.calibre \
  REPAIR_SET_RC=$(LAYOUT_SET_RC) REPAIR_DONT_USE="$(strip $(ECO_DONT_USE) $(LAYOUT_EXTRA_DONT_USE))" \
  REPAIR_FILL_CELLS="$(ECO_FILL_CELLS)" REPAIR_SLEW_MARGIN=10 REPAIR_CAP_MARGIN=10 \
  MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLOCK_LAYER)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_DIR)/route.inputs
	$(LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(LAYOUT_DIR)/route_repair
	$(LAYOUT_REPAIR_ENV) $(if $(OPENROAD_EXE),$(OPENROAD_EXE),openroad) -no_init -exit \
	  $(CURDIR)/flow/route_repair.tcl > $(LAYOUT_DIR)/route_repair/repair.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/route_repair/repair.log; exit 1; }
	@grep '^Route repair' $(LAYOUT_DIR)/route_repair/repair.log
	$(call LAYOUT_WRITE_DEF,$@,$(LAYOUT_RESULTS)/5_route.def)

route: $(LAYOUT_RESULTS)/5_route.odb

# FINISH
# Final reports at both corners, the final DEF, netlist and GDS. The GDS that
# sign-off reads has the top's pins on the drawing datatype too.
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_ORFS) do-finish do-gds

$(LAYOUT_FINAL_DEF): $(LAYOUT_RESULTS)/6_final.gds
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_GDS): $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/finish.inputs
	klayout -zz -rd source=$< -rd target=$@ -r $(CURDIR)/scripts/gds_pins.py

$(LAYOUT_DIR)/routed.png: $(LAYOUT_FINAL_DEF) $(CURDIR)/flow/routed_picture.tcl
	LAYOUT_DEF=$(LAYOUT_FINAL_DEF) LAYOUT_PNG=$@ \
	LAYOUT_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/flow/routed_picture.tcl

finish: $(LAYOUT_FINAL_DEF) $(LAYOUT_GDS)

routed-picture: $(LAYOUT_DIR)/routed.png

# PICTURE
$(LAYOUT_DIR)/placed.png: $(LAYOUT_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def LAYOUT_PNG=$@ \
	LAYOUT_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl

picture: $(LAYOUT_DIR)/placed.png

# CHECKS
LAYOUT_CHECK_ENV = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_CONFIG=$(LAYOUT_CONFIG) HOOK_DIR=$(CURDIR)/flow \
  FLOORPLAN_TARGETS=$(LAYOUT_TARGETS)
LAYOUT_FLOORPLAN_DEF ?= $(LAYOUT_RESULTS)/2_floorplan.def
LAYOUT_PLACED_DEF ?= $(LAYOUT_RESULTS)/3_place.def

util: $(LAYOUT_SRAM_VIEWS)
	$(LAYOUT_CHECK_ENV) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
	  $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/start_util.tcl

# Both checks run, and either fails the target.
check-floorplan: $(LAYOUT_SRAM_VIEWS)
	$(LAYOUT_CHECK_ENV) LAYOUT_DEF=$(LAYOUT_FLOORPLAN_DEF) \
	  $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/start_util.tcl; start=$$?; \
	$(LAYOUT_CHECK_ENV) LAYOUT_DEF=$(LAYOUT_PLACED_DEF) \
	  $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl; placed=$$?; \
	test $$start -eq 0 -a $$placed -eq 0

# Wrong targets must fail both checks, each with the findings named: the
# other design's targets, ours with dl_ref left out of its column, and ours
# with the first gap at 500 um, the output pins on the west edge and the
# reset pins under the gap between dl_rx and coef.
FLOORPLAN_FAULT_DIR ?= $(LAYOUT_DIR)/floorplan-fault
FLOORPLAN_FAULT_OTHER ?= $(firstword $(filter-out $(LAYOUT_TARGETS),$(wildcard $(CURDIR)/flow/floorplan_targets*.tcl)))
FLOORPLAN_FAULT_FINDINGS_other = SRAM.* found;^FAIL macro orientation;^FAIL SRAM positions;^FAIL pin sides
FLOORPLAN_FAULT_FINDINGS_dropped = SRAMs found, [0-9]* expected;dl_ref stands in no column
FLOORPLAN_FAULT_FINDINGS_moved = ^FAIL outline: core is [0-9.]* um wide, the columns need;gap west of column 1 is [0-9.]* um, 500.00 wanted;tx_.*, W in the;rst_n .* south gap nearest the gap between dl_rx and coef

define floorplan_expect_failure
	$(LAYOUT_CHECK_ENV) FLOORPLAN_TARGETS=$(FLOORPLAN_FAULT_DIR)/$(1).tcl LAYOUT_DEF=$(LAYOUT_FLOORPLAN_DEF) \
	  $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/start_util.tcl > $(FLOORPLAN_FAULT_DIR)/$(1).log 2>&1; \
	  start=$$?; \
	$(LAYOUT_CHECK_ENV) FLOORPLAN_TARGETS=$(FLOORPLAN_FAULT_DIR)/$(1).tcl LAYOUT_DEF=$(LAYOUT_PLACED_DEF) \
	  $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/check_floorplan.tcl >> $(FLOORPLAN_FAULT_DIR)/$(1).log 2>&1; \
	  placed=$$?; grep -E '^(FAIL|Error)' $(FLOORPLAN_FAULT_DIR)/$(1).log; \
	  test $$start -ne 0 -a $$placed -ne 0 || { echo "a check passed with the $(1) targets"; exit 1; }
	@patterns='$(FLOORPLAN_FAULT_FINDINGS_$(1))'; IFS=';'; for pattern in $$patterns; do \
	  grep -q -e "$$pattern" $(FLOORPLAN_FAULT_DIR)/$(1).log || { echo "no finding '$$pattern' in $(1).log"; exit 1; }; \
	done
endef

check-floorplan-fault: $(LAYOUT_SRAM_VIEWS)
	rm -rf $(FLOORPLAN_FAULT_DIR)
	mkdir -p $(FLOORPLAN_FAULT_DIR)
	test -f "$(FLOORPLAN_FAULT_OTHER)"
	cp $(FLOORPLAN_FAULT_OTHER) $(FLOORPLAN_FAULT_DIR)/other.tcl
	sed 's/ {dl_ref S E N}//' $(LAYOUT_TARGETS) > $(FLOORPLAN_FAULT_DIR)/dropped.tcl
	sed -e 's/^set ::column_gaps {[0-9.]*/set ::column_gaps {500.00/' -e 's/^  {right *{tx_\*}/  {left {tx_*}/' \
	  -e 's/^set ::reset_gap .*/set ::reset_gap {dl_rx coef}/' $(LAYOUT_TARGETS) > $(FLOORPLAN_FAULT_DIR)/moved.tcl
	test $$(diff $(LAYOUT_TARGETS) $(FLOORPLAN_FAULT_DIR)/dropped.tcl | grep -c '^>') -eq 1
	test $$(diff $(LAYOUT_TARGETS) $(FLOORPLAN_FAULT_DIR)/moved.tcl | grep -c '^>') -eq 3
	$(call floorplan_expect_failure,other)
	$(call floorplan_expect_failure,dropped)
	$(call floorplan_expect_failure,moved)
	@echo "PASS floorplan checks fail on every wrong target"

.PHONY: check-floorplan-fault

# CLOCK LATENCY
# Insertion delay and its spread at the registers and SRAM clock pins, in
# each mode and corner. It reads the final DEF once that exists, and the
# tree's DEF with placement estimates before.
LAYOUT_CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LAYOUT_LIBS_slow = $(LAYOUT_CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach m,$(LAYOUT_SRAM_MASTERS),$(LAYOUT_VIEWS)/$(m)_TT_1p8V_25C.lib)
LAYOUT_LIBS_fast = $(LAYOUT_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach m,$(LAYOUT_SRAM_MASTERS),$(LAYOUT_VIEWS)/fast/$(m)_TT_1p8V_25C.lib)
LAYOUT_LATENCY_DEF ?= $(firstword $(wildcard $(LAYOUT_FINAL_DEF)) $(LAYOUT_RESULTS)/4_cts.def)
LAYOUT_LATENCY_ROUTED = $(filter $(LAYOUT_FINAL_DEF),$(LAYOUT_LATENCY_DEF))

# Extraction takes the kit's rules from its Calibre deck, maximum at the slow
# corner and minimum at the fast one, as sign-off does.
LAYOUT_RCX_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
LAYOUT_RCX_slow = $(if $(LAYOUT_LATENCY_ROUTED),$(LAYOUT_RCX_DIR)/rules.openrcx.sky130A.max.calibre)
LAYOUT_RCX_fast = $(if $(LAYOUT_LATENCY_ROUTED),$(LAYOUT_RCX_DIR)/rules.openrcx.sky130A.min.calibre)

clock-latency: $(LAYOUT_SRAM_VIEWS)
	@printf '%-7s %-6s %-6s %-5s %-4s %-9s %6s %8s %8s %8s %8s  %s\n' '' mode corner clock edge pins count min mean max spread parasitics
	@for mode in func shift; do for corner in slow fast; do \
	  case $$corner in \
	    slow) libs="$(LAYOUT_LIBS_slow)"; rules="$(LAYOUT_RCX_slow)";; \
	    fast) libs="$(LAYOUT_LIBS_fast)"; rules="$(LAYOUT_RCX_fast)";; \
	  esac; \
	  out=$$(LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS="$$libs" LAYOUT_DEF=$(LAYOUT_LATENCY_DEF) LAYOUT_SET_RC=$(LAYOUT_SET_RC) \
	    LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RCX_RULES="$$rules" LAYOUT_SPEF=$(LAYOUT_DIR)/latency_$$corner.spef \
	    SIGNOFF_MODE=$$mode LAYOUT_CORNER=$$corner \
	    $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/clock_latency.tcl 2>&1); status=$$?; \
	  printf '%s\n' "$$out" | grep -E '^(LATENCY|PIN|Error)'; \
	  test $$status -eq 0 || exit 1; done; done

# CLOCK TREE
# Levels, gates, arrival by the gates on the way and the chain to the
# latest register of clk's tree at ss, on the tree's DEF with placement
# estimates.
LAYOUT_TREE_DEF ?= $(LAYOUT_RESULTS)/4_cts.def

clock-tree: $(LAYOUT_SRAM_VIEWS)
	@out=$$(LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_LIBS="$(LAYOUT_LIBS_slow)" LAYOUT_DEF=$(LAYOUT_TREE_DEF) LAYOUT_SET_RC=$(LAYOUT_SET_RC) \
	  LAYOUT_SDC=$(LAYOUT_SDC) SIGNOFF_MODE=func \
	  $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/scripts/clock_tree.tcl 2>&1); status=$$?; \
	  printf '%s\n' "$$out" | grep -E '^(TREE|SINKS|LEVEL|GATE|TRUNK|Error)'; \
	  test $$status -eq 0

.PHONY: clock-tree

CLEAN_DIRS += $(LAYOUT_DIR)
