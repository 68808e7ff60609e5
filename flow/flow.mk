LAYOUT_DIR ?= $(CURDIR)/build/layout
LAYOUT_NETLIST ?= $(CURDIR)/build/synth/longyan_ec.v
LAYOUT_SDC ?= $(CURDIR)/constraints/longyan_ec.sdc
LAYOUT_CONFIG := $(CURDIR)/flow/config.mk
NUM_CORES ?= 8
LAYOUT_CHECK_EXE ?= openroad

LAYOUT_RESULTS := $(LAYOUT_DIR)/results/sky130hd/longyan_ec/base
LAYOUT_VIEWS := $(LAYOUT_DIR)/views
LAYOUT_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LAYOUT_SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

LAYOUT_ORFS := $(MAKE) --no-print-directory -C $(LAYOUT_DIR) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_DIR) NUM_CORES=$(NUM_CORES) \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE))

LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach m,$(LAYOUT_SRAM_MASTERS),$(LAYOUT_VIEWS)/$(m).lef)

LAYOUT_WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(if $(OPENROAD_EXE),$(OPENROAD_EXE),openroad) \
  -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

LAYOUT_FLOORPLAN_INPUTS := $(LAYOUT_CONFIG) $(LAYOUT_SDC) \
  $(addprefix $(CURDIR)/flow/,floorplan_targets.tcl sram_query.tcl floorplan.tcl tapcell.tcl pdn.tcl scan_swap.tcl fastroute.tcl)
LAYOUT_PLACE_INPUTS := $(addprefix $(CURDIR)/flow/,sram_cells.tcl scan_query.tcl sram_neighbours.tcl scan_stitch.tcl pins.tcl release.tcl)

.PHONY: floorplan place picture check-floorplan util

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

FORCE:

# FLOORPLAN
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs $(LAYOUT_SRAM_VIEWS)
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

# PICTURE
$(LAYOUT_DIR)/placed.png: $(LAYOUT_RESULTS)/3_place.odb $(CURDIR)/flow/picture.tcl
	LAYOUT_DEF=$(LAYOUT_RESULTS)/3_place.def LAYOUT_PNG=$@ \
	LAYOUT_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen $(LAYOUT_CHECK_EXE) -no_init -exit $(CURDIR)/flow/picture.tcl

picture: $(LAYOUT_DIR)/placed.png

# CHECKS
LAYOUT_CHECK_ENV = LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_CONFIG=$(LAYOUT_CONFIG) HOOK_DIR=$(CURDIR)/flow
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

CLEAN_DIRS += $(LAYOUT_DIR)
