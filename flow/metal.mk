# METAL-ONLY CHANGE
# The metal revision is made on the kit update ECO's routed database. Each
# gate of the patch takes a free spare of its kind near the pins that it
# joins, only the nets that the change touches are routed again, and what
# misses is repaired with more spares. No cell is added, removed, moved or resized, fill included,
# and each stage checks that against the start.
METAL_DIR ?= $(BUILD)/metal
METAL_NAME ?= longyan_ec_metal
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_PATCH ?= $(METAL_DIR)/patch/patch.json
METAL_START_DB ?= $(ECO_DB)
METAL_START_DEF ?= $(ECO_DEF)
METAL_START_GDS ?= $(ECO_GDS)
METAL_PREREQUISITES ?= $(ECO_DB) $(ECO_GDS) metal-patch

METAL_DB = $(METAL_DIR)/$(METAL_NAME).odb
METAL_DEF = $(METAL_DIR)/$(METAL_NAME).def
METAL_NETLIST = $(METAL_DIR)/$(METAL_NAME).v
METAL_GDS = $(METAL_DIR)/$(METAL_NAME).gds

# ROUTING SETTINGS
# New nets are routed globally on the first of these layer ranges that
# takes them without overflow, so that a small change leaves the masks from
# via2 up as they are. The kit update ECO's layers, hold margin and views
# apply otherwise. The router's own options and wiring check are in
# tools/metal.mk.
METAL_NET_LAYERS ?= met1-met2 met1-met3 met1-met4

# The layout tool's Tcl starts without a package path, so the patch's JSON
# reader is found on tclsh's.
METAL_TCL_PATH = $(shell echo 'puts $$auto_path' | tclsh)

METAL_SETTINGS = layers {$(METAL_NET_LAYERS)} route $(METAL_ROUTE_OPTIONS) check $(METAL_WIRING_CHECK) \
  signal $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER) clock $(ECO_MIN_CLOCK_LAYER) exe $(OPENROAD_EXE)

METAL_ENV = NUM_CORES=$(NUM_CORES) METAL_RESULTS=$(METAL_LAYOUT_DIR) METAL_NET_LAYERS="$(METAL_NET_LAYERS)" \
  METAL_ROUTE_OPTIONS="$(METAL_ROUTE_OPTIONS)" METAL_WIRING_CHECK="$(METAL_WIRING_CHECK)" \
  MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) MAX_ROUTING_LAYER=$(ECO_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLOCK_LAYER)

# Each stage writes its log beside its database; a failure shows its end
# and removes what the stage wrote, so that the next make runs it again.
define metal_stage
	test -n "$(METAL_WIRING_CHECK)" || { echo "METAL_WIRING_CHECK is not set: the route cannot be checked"; exit 1; }
	rm -f $@ $(3)
	$(METAL_ENV) $(1) $(OPENROAD_EXE) -no_init -exit flow/metal_$(2).tcl > $(METAL_LAYOUT_DIR)/$(2).log 2>&1 \
	  || { grep '^METAL' $(METAL_LAYOUT_DIR)/$(2).log; tail -n 20 $(METAL_LAYOUT_DIR)/$(2).log; rm -f $@ $(3); exit 1; }
	@grep '^METAL' $(METAL_LAYOUT_DIR)/$(2).log
endef

# EDIT
# Spares are chosen and connected as the patch says. The start's cells and
# wires are recorded for the later stages' checks.
METAL_EDIT_INPUTS = flow/metal_edit.tcl flow/metal_common.tcl flow/metal_scan.tcl flow/scan_query.tcl \
  $(METAL_START_DB) $(METAL_PATCH)

$(METAL_LAYOUT_DIR)/edit.sha256: FORCE | $(METAL_PREREQUISITES)
	$(call content_stamp,$(METAL_EDIT_INPUTS),exe $(OPENROAD_EXE))

$(METAL_LAYOUT_DIR)/1_edit.odb: $(METAL_LAYOUT_DIR)/edit.sha256
	$(call metal_stage,METAL_START_DB=$(METAL_START_DB) METAL_PATCH=$(METAL_PATCH) METAL_TCL_PATH="$(METAL_TCL_PATH)",edit)

# ROUTE
# The touched nets are routed with every other net held in place. Fill is
# not placed again: no cell moved, so the filler cells stay as they were.
METAL_ROUTE_INPUTS = flow/metal_route.tcl flow/metal_common.tcl flow/fastroute.tcl flow/global_route.tcl

$(METAL_LAYOUT_DIR)/route.sha256: FORCE
	$(call content_stamp,$(METAL_ROUTE_INPUTS),$(METAL_SETTINGS))

$(METAL_LAYOUT_DIR)/2_route.odb: $(METAL_LAYOUT_DIR)/1_edit.odb $(METAL_LAYOUT_DIR)/route.sha256
	$(call metal_stage,,route)

# EXTRACTION, CHECKS AND REPAIR
# Extraction at ss and ff on the updated rules, timing in both modes at
# both corners, slew, load, fanout and antennas; repairs with spare
# buffers and diodes until the change is clean or no spare serves. The
# outputs are written after each route. What still misses is printed and
# left to sign-off, so that the best routed database stands.
METAL_REPAIR_INPUTS = flow/metal_repair.tcl flow/metal_common.tcl flow/fastroute.tcl flow/global_route.tcl \
  $(LAYOUT_SDC) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(ECO_RULES_MAX) $(ECO_RULES_MIN) $(ECO_SET_RC)

$(METAL_LAYOUT_DIR)/repair.sha256: FORCE | $(KIT_UPDATE_VIEWS) $(LAYOUT_SRAM_VIEWS)
	$(call content_stamp,$(METAL_REPAIR_INPUTS),$(METAL_SETTINGS) hold $(ECO_HOLD_MARGIN))

$(METAL_DB) $(METAL_DEF) $(METAL_NETLIST) &: $(METAL_LAYOUT_DIR)/2_route.odb $(METAL_LAYOUT_DIR)/repair.sha256
	$(call metal_stage,METAL_SDC=$(LAYOUT_SDC) METAL_SLOW_LIBS="$(ECO_SLOW_LIBS)" METAL_FAST_LIBS="$(ECO_FAST_LIBS)" \
	  METAL_RULES_MAX=$(ECO_RULES_MAX) METAL_RULES_MIN=$(ECO_RULES_MIN) METAL_SET_RC=$(ECO_SET_RC) \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) METAL_DB=$(METAL_DB) METAL_DEF=$(METAL_DEF) METAL_NETLIST=$(METAL_NETLIST),repair,\
	  $(METAL_DB) $(METAL_DEF) $(METAL_NETLIST))

# GDS
# Merged as the kit update ECO's, in a work folder of its own.
METAL_MERGE_DIR = $(abspath $(METAL_DIR))/merge
METAL_MERGE_RESULTS = $(METAL_MERGE_DIR)/results/sky130hd/longyan_ec/base
METAL_MERGE_LOGS = $(METAL_MERGE_DIR)/logs/sky130hd/longyan_ec/base

$(METAL_GDS): $(METAL_DEF) scripts/gds_pins.py
	rm -rf $(METAL_MERGE_DIR)
	mkdir -p $(METAL_MERGE_RESULTS) $(METAL_MERGE_LOGS)
	cp $(METAL_DEF) $(METAL_MERGE_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -C $(METAL_MERGE_DIR) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(METAL_MERGE_DIR) SRAM_VIEWS=$(LAYOUT_VIEWS) \
	  do-gds > $(METAL_DIR)/merge.log 2>&1 || { tail -n 20 $(METAL_DIR)/merge.log; exit 1; }
	klayout -zz -rd source=$(METAL_MERGE_RESULTS)/6_final.gds -rd target=$@ -r scripts/gds_pins.py
	rm -rf $(METAL_MERGE_DIR)

# HAND-OFF VIEWS
# Extracted and timed on the updated kit, as for the kit update ECO.
VIEWS_METAL = VIEWS_NAME=$(METAL_NAME) \
  VIEWS_DB_ODB=$(METAL_DB) VIEWS_DB_DEF=$(METAL_DEF) VIEWS_NETLIST=$(METAL_NETLIST) VIEWS_GDS=$(METAL_GDS) \
  VIEWS_RCX_DIR=$(KIT_UPDATE_DIR)/rcx VIEWS_CELL_LIB_DIR=$(KIT_UPDATE_DIR)/lib

metal-views: $(METAL_DB) $(METAL_NETLIST) $(METAL_GDS) $(KIT_UPDATE_VIEWS)
	$(MAKE) --no-print-directory views $(VIEWS_METAL)

# LAYERS
# The metal and via layers on which the metal revision's GDS differs from
# the database that it starts from.
# Only the cut from li1 up and met1 to met4 with their vias may change: the
# cells, fill and li1 below, and via4 and met5 above, stay as they are.
METAL_LAYERS_ALLOWED = mcon.drawing met1.drawing via.drawing met2.drawing via2.drawing \
  met3.drawing via3.drawing met4.drawing

metal-layers: $(METAL_GDS) $(METAL_START_GDS)
	GDS_LAYERS_ALLOWED="$(METAL_LAYERS_ALLOWED)" python3 scripts/gds_layers.py $(METAL_START_GDS) $(METAL_GDS)

metal: $(METAL_PREREQUISITES) $(METAL_DB) $(METAL_NETLIST) $(METAL_GDS) metal-views metal-layers

.PHONY: metal metal-views metal-layers

CLEAN_DIRS += $(METAL_DIR)

# BASE LAYERS
# A metal revision stands on base layers whose masks exist, so the frozen
# and kit-update databases must be those of the release that made them:
# the final DEF after its header, and the GDS with no layer allowed to
# differ. Metal revision 1 is held to that release's too, since changes in
# scripts that the derivative shares must leave it as it was.
# BASE_REFERENCE names that release's build folder.
base-compare: $(LAYOUT_FINAL_DEF) $(LAYOUT_GDS) $(ECO_DEF) $(ECO_GDS) $(METAL_DEF) $(METAL_GDS)
	@test -n "$(BASE_REFERENCE)" || { echo "BASE_REFERENCE is not set: no build to compare the base layers with"; exit 1; }
	python3 scripts/def_body.py $(BASE_REFERENCE)/layout/longyan_ec.final.def $(LAYOUT_FINAL_DEF)
	python3 scripts/def_body.py $(BASE_REFERENCE)/eco/longyan_ec_eco.def $(ECO_DEF)
	python3 scripts/def_body.py $(BASE_REFERENCE)/metal/longyan_ec_metal.def $(METAL_DEF)
	GDS_LAYERS_ALLOWED= python3 scripts/gds_layers.py $(BASE_REFERENCE)/layout/longyan_ec.gds $(LAYOUT_GDS)
	GDS_LAYERS_ALLOWED= python3 scripts/gds_layers.py $(BASE_REFERENCE)/eco/longyan_ec_eco.gds $(ECO_GDS)
	GDS_LAYERS_ALLOWED= python3 scripts/gds_layers.py $(BASE_REFERENCE)/metal/longyan_ec_metal.gds $(METAL_GDS)

.PHONY: base-compare
