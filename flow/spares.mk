# SPARE CELLS
# Our own report of the spare clusters in a placed DEF: cells by kind, the
# clusters, the farthest logic cell from a cluster that holds every kind,
# and the starting utilization without and with the spares. With
# SPARES_BASE, the DEF that the spares started from, it also counts the
# spares used and left. It fails on a logic cell more than 200 um from a
# full cluster, on a cluster that lacks a kind, and on fewer than half of
# a kind left unused. SPARES_OPTIONS passes other limits.
SPARES_DEF ?= $(LAYOUT_FINAL_DEF)
SPARES_BASE ?=
SPARES_START_DEF ?= $(LAYOUT_FLOORPLAN_DEF)
SPARES_OPTIONS ?=
SPARES_FLAGS = --lefs "$(LAYOUT_LEFS)" --targets flow/floorplan_targets.tcl $(if $(SPARES_BASE),--base $(SPARES_BASE)) \
  $(if $(wildcard $(SPARES_START_DEF)),--start $(SPARES_START_DEF)) $(SPARES_OPTIONS)

spares: $(SPARES_DEF) | $(filter %.lef,$(LAYOUT_SRAM_VIEWS))
	python3 scripts/spares_report.py $(SPARES_DEF) $(SPARES_FLAGS)

# METAL REVISION PICTURE
# The spare clusters (grey), the spares that the metal revision uses (red)
# and the wires of the nets whose pins it changed (blue), over the die and
# the SRAMs. METAL_DEF, the metal revision's DEF, is set in flow/metal.mk.
# Used spares and changed nets are found against the kit update's DEF.
METAL_BASE_DEF ?= $(ECO_DEF)
METAL_PICTURE ?= $(METAL_DIR)/metal-changes.png

metal-picture: | $(filter %.lef,$(LAYOUT_SRAM_VIEWS))
	mkdir -p $(dir $(METAL_PICTURE))
	klayout -zz -rd def=$(METAL_DEF) -rd base=$(METAL_BASE_DEF) -rd lefs="$(LAYOUT_LEFS)" \
	  -rd png=$(METAL_PICTURE) -r scripts/metal_picture.py

.PHONY: spares metal-picture
