# METAL REVISION: SYNTHESIS, PATCH AND ITS CHECK (gatesyn, eqcheck)

METAL_DIR ?= $(BUILD)/metal
METAL_RTL ?= $(sort $(wildcard $(METAL_DIR)/src/rtl/*.sv))
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_PATCH = $(METAL_PATCH_DIR)/patch.json

# The patch is made on the kit update ECO's netlist, which is read and
# never rebuilt from here: run make eco first.
METAL_BASE_NETLIST ?= $(ECO_NETLIST)

# SYNTHESIS OF THE CHANGED RTL
# The same script and settings as the frozen design's synthesis. Its
# netlist is the reference of the change and its stages guide the check.
metal-synth: $(METAL_RTL)
	@test -n "$(strip $(METAL_RTL))" || { echo "no changed RTL under $(METAL_DIR)/src/rtl"; exit 1; }
	$(MAKE) --no-print-directory $(METAL_SYNTH_DIR)/$(DESIGN).v SYNTH_DIR=$(METAL_SYNTH_DIR) RTL="$(METAL_RTL)"

# SPARE KINDS' LIBRARY
# Logic is mapped onto the spare kinds alone, from a copy of the slow
# Liberty that holds only their cells.
METAL_SPARE_LIB = $(METAL_PATCH_DIR)/spare_ss.lib

$(METAL_SPARE_LIB): $(SLOW_LIB) scripts/metal_patch.py
	python3 scripts/metal_patch.py spare-liberty $< $@

# PATCH
# The script finds the registers whose next state differs and the new
# ones, and writes for each the candidate functions: the new cone, and
# where the register exists, new D as a function of its old D. Each is
# mapped alone on the spare kinds, and the smaller one goes into the patch.
# A revision that only takes resets off needs no mapping, and makes its
# patch as flow/metal2.mk says.
ifndef METAL_RESETS
METAL_MAP_OPTIONS = --goal area --effort 4

METAL_PATCH_INPUTS = scripts/metal_patch.py tools/metal.mk $(METAL_BASE_NETLIST) \
  $(METAL_SYNTH_DIR)/$(DESIGN).v $(SLOW_LIB) $(SRAM_LIBS) $(METAL_FORMS) $(METAL_FORM_FILES)

$(METAL_PATCH_DIR)/inputs.sha256: FORCE | metal-synth $(SRAM_LIBS)
	$(call content_stamp,$(METAL_PATCH_INPUTS),$(METAL_MAP_OPTIONS))

$(METAL_PATCH): $(METAL_PATCH_DIR)/inputs.sha256 $(METAL_SPARE_LIB)
	rm -rf $(METAL_PATCH_DIR)/mapped $@
	python3 scripts/metal_patch.py derive --base $(METAL_BASE_NETLIST) --new $(METAL_SYNTH_DIR)/$(DESIGN).v \
	  $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) --out $(METAL_PATCH_DIR) $(addprefix --forms ,$(METAL_FORMS)) \
	  > $(METAL_PATCH_DIR)/derive.log 2>&1 || { tail -n 20 $(METAL_PATCH_DIR)/derive.log; exit 1; }
	@cat $(METAL_PATCH_DIR)/derive.log
	mkdir -p $(METAL_PATCH_DIR)/mapped
	for file in $(METAL_PATCH_DIR)/candidates/*.v; do \
	  module=$$(basename $$file .v); \
	  gatesyn --top $$module --lib $(METAL_SPARE_LIB) $(METAL_MAP_OPTIONS) \
	    -o $(METAL_PATCH_DIR)/mapped/$$module.v $$file > $(METAL_PATCH_DIR)/mapped/$$module.log 2>&1 \
	    || { tail -n 20 $(METAL_PATCH_DIR)/mapped/$$module.log; exit 1; }; \
	done
	python3 scripts/metal_patch.py assemble --lib $(METAL_SPARE_LIB) --out $(METAL_PATCH_DIR) --patch $@
endif

metal-patch: $(METAL_PATCH)

# CHECK
# The patch is applied to a text copy of the ECO netlist, on free spares
# where the netlist has them and as added cells where it has none, and
# proved equal to the changed RTL by the equivalence rule of tools.mk.
METAL_CHECK_DIR = $(METAL_DIR)/check
METAL_PATCHED = $(METAL_CHECK_DIR)/$(DESIGN)_patched.v

$(METAL_PATCHED): $(METAL_PATCH) scripts/metal_patch.py
	mkdir -p $(@D)
	python3 scripts/metal_patch.py apply --netlist $(METAL_BASE_NETLIST) --patch $< --out $@

define metal_equivalence
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(1) EQ_DIR=$(2) \
	  SYNTH_DIR=$(METAL_SYNTH_DIR) RTL="$(METAL_RTL)"
endef

metal-patch-check: $(METAL_PATCHED)
	$(call metal_equivalence,$(METAL_PATCHED),$(METAL_CHECK_DIR)/eqcheck)

# FAULT TEST
# The same check on a patch with two unlike inputs of one gate swapped must
# end with a difference, not with a pass or no answer.
METAL_FAULT_DIR = $(METAL_DIR)/check-fault

metal-patch-check-fault: $(METAL_PATCH)
	rm -rf $(METAL_FAULT_DIR)
	mkdir -p $(METAL_FAULT_DIR)
	python3 scripts/metal_patch.py damage $(METAL_PATCH) $(METAL_FAULT_DIR)/patch.json
	python3 scripts/metal_patch.py apply --netlist $(METAL_BASE_NETLIST) --patch $(METAL_FAULT_DIR)/patch.json \
	  --out $(METAL_FAULT_DIR)/$(DESIGN)_patched.v
	if $(call metal_equivalence,$(METAL_FAULT_DIR)/$(DESIGN)_patched.v,$(METAL_FAULT_DIR)/eqcheck); then \
	  echo "FAIL the check passed a wrong patch"; exit 1; \
	fi
	grep -q 'Verdict: NOT-EQUIVALENT' $(METAL_FAULT_DIR)/eqcheck/eqcheck.log \
	  || { echo "FAIL the check on a wrong patch ended without a difference"; exit 1; }
	@echo "PASS the metal patch check fails on a wrong patch"

# ROUTER OPTIONS (laypnr)
# The router's own antenna cure adds diodes and repeaters, which a
# metal-only change cannot take. With this option it cures antennas with
# metal bridges alone, and the repair stage puts spare diodes on the rest.
# With -skip_antennas the neighbours that the router moved kept their
# antenna faults, and the repair found no spare diode near most of them.
METAL_ROUTE_OPTIONS ?= -bridge_antennas

# Opens, dead ends, rings and joints of the wiring, by metal alone.
METAL_WIRING_CHECK ?= check_wiring

.PHONY: metal-synth metal-patch metal-patch-check metal-patch-check-fault

CLEAN_DIRS += $(METAL_SYNTH_DIR) $(METAL_PATCH_DIR) $(METAL_CHECK_DIR) $(METAL_FAULT_DIR)
