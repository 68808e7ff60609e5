# SPARE CELLS
# Our own report of the spare clusters in a placed DEF: cells by kind, the
# clusters, the farthest logic cell from a cluster that holds every kind,
# and the starting utilization without and with the spares. With
# SPARES_BASE, the DEF that the spares started from, it also counts the
# spares used and left. It fails on a logic cell farther from a full
# cluster than the targets' ::spare_limit, on a cluster that lacks a kind,
# and on fewer than half of a kind left unused. SPARES_OPTIONS passes other
# limits.
SPARES_DEF ?= $(LAYOUT_FINAL_DEF)
SPARES_BASE ?=
SPARES_START_DEF ?= $(LAYOUT_FLOORPLAN_DEF)
SPARES_OPTIONS ?=
SPARES_FLAGS = --lefs "$(LAYOUT_LEFS)" --targets $(LAYOUT_TARGETS) $(if $(SPARES_BASE),--base $(SPARES_BASE)) \
  $(if $(wildcard $(SPARES_START_DEF)),--start $(SPARES_START_DEF)) $(SPARES_OPTIONS)

spares: $(SPARES_DEF) | $(filter %.lef,$(LAYOUT_SRAM_VIEWS))
	python3 scripts/spares_report.py $(SPARES_DEF) $(SPARES_FLAGS)

# The report must fail on our targets with the distance limit at 150 um,
# naming the cell over it, and on targets that set no limit. It reads the
# placed DEF, where the clusters first stand.
SPARES_FAULT_DIR ?= $(LAYOUT_DIR)/spares-fault
SPARES_FAULT_DEF ?= $(LAYOUT_PLACED_DEF)
SPARES_FAULT_FINDINGS_near = ^FAIL spares: .* um from the nearest full cluster (c[0-9]*), over 150 um$$
SPARES_FAULT_FINDINGS_unset = ^FAIL spares: .* or ::spare_limit$$

define spares_expect_failure
	python3 scripts/spares_report.py $(SPARES_FAULT_DEF) --lefs "$(LAYOUT_LEFS)" \
	  --targets $(SPARES_FAULT_DIR)/$(1).tcl > $(SPARES_FAULT_DIR)/$(1).log 2>&1; \
	  status=$$?; grep '^FAIL' $(SPARES_FAULT_DIR)/$(1).log; \
	  test $$status -eq 1 || { echo "spares report did not fail on the $(1) targets"; exit 1; }
	grep -q -e '$(SPARES_FAULT_FINDINGS_$(1))' $(SPARES_FAULT_DIR)/$(1).log \
	  || { echo "no finding '$(SPARES_FAULT_FINDINGS_$(1))' in $(1).log"; exit 1; }
endef

spares-fault: | $(filter %.lef,$(LAYOUT_SRAM_VIEWS))
	rm -rf $(SPARES_FAULT_DIR)
	mkdir -p $(SPARES_FAULT_DIR)
	sed 's/^set ::spare_limit [0-9.]*/set ::spare_limit 150.0/' $(LAYOUT_TARGETS) > $(SPARES_FAULT_DIR)/near.tcl
	sed '/^set ::spare_limit /d' $(LAYOUT_TARGETS) > $(SPARES_FAULT_DIR)/unset.tcl
	test $$(diff $(LAYOUT_TARGETS) $(SPARES_FAULT_DIR)/near.tcl | grep -c '^>') -eq 1
	test $$(diff $(LAYOUT_TARGETS) $(SPARES_FAULT_DIR)/unset.tcl | grep -c '^<') -eq 1
	$(call spares_expect_failure,near)
	$(call spares_expect_failure,unset)
	@echo "PASS spares report fails on every wrong target"

.PHONY: spares-fault

# METAL REVISION PICTURE
# The spare clusters (grey), the spares that the metal revision uses (red)
# and the wires of the nets whose pins it changed (blue), over the die and
# the SRAMs. METAL_DEF, the metal revision's DEF, is set in flow/metal.mk.
# Used spares and changed nets are found against the DEF that the
# revision starts from.
METAL_BASE_DEF ?= $(METAL_START_DEF)
METAL_PICTURE ?= $(METAL_DIR)/metal-changes.png

metal-picture: | $(filter %.lef,$(LAYOUT_SRAM_VIEWS))
	mkdir -p $(dir $(METAL_PICTURE))
	klayout -zz -rd def=$(METAL_DEF) -rd base=$(METAL_BASE_DEF) -rd lefs="$(LAYOUT_LEFS)" \
	  -rd png=$(METAL_PICTURE) -r scripts/metal_picture.py

.PHONY: spares metal-picture
