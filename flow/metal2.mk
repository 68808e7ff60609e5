# METAL REVISION 2
# Metal revision 2 takes the coefficient port stage off rst_n in metal
# alone, on metal revision 1's routed database, so it keeps that
# revision's base layers and its change. `make metal2`, `make
# metal2-checks` and the other metal2 targets run the metal targets with
# these settings in build/metal2; metal revision 1 stays in build/metal.
METAL_DIR = $(BUILD)/metal2
METAL_NAME = longyan_ec_metal2
METAL_SIGNOFF_CONFIG = signoff/longyan_ec_metal2.toml
METAL_FUNCTION_OUT = $(SIGNOFF_OUT)/metal2-function
METAL_PATCHES = eco/metal/rtl.patch eco/metal/tb.patch eco/metal/model.patch \
  eco/metal2/rtl.patch eco/metal2/tb.patch

# START
METAL1_DIR = $(BUILD)/metal
METAL_START_DB = $(METAL1_DIR)/longyan_ec_metal.odb
METAL_START_DEF = $(METAL1_DIR)/longyan_ec_metal.def
METAL_START_GDS = $(METAL1_DIR)/longyan_ec_metal.gds
METAL_BASE_NETLIST = $(METAL1_DIR)/longyan_ec_metal.v
METAL_PREREQUISITES = metal1-database metal-synth metal-patch

# Metal revision 1's files are made by a make that inherits none of this
# one's command-line settings, so that a setting meant for metal revision 2
# (SYNTH_DIR in its equivalence check, say) never reaches the databases
# below it.
# Make passes command-line settings on in the environment too, so those
# are unset by name.
METAL1_FILES = $(METAL_START_DB) $(METAL_START_DEF) $(METAL_START_GDS) $(METAL_BASE_NETLIST)
COMMAND_LINE_VARIABLES = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))

metal1-database: FORCE
	env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(addprefix -u ,$(COMMAND_LINE_VARIABLES)) \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $(METAL1_FILES)

$(METAL1_FILES): | metal1-database

.PHONY: metal1-database

# PATCH
# The change is a reset taken off, so no logic is mapped: the registers
# that eco/metal2/resets.json names keep their cells and have RESET_B tied
# high from the nearest spare cluster's tie cell. The check proves the
# patched netlist equal to the changed RTL, so a register missing from the
# list fails it.
METAL_FORMS =
METAL_RESETS = eco/metal2/resets.json
METAL_RESETS_INPUTS = scripts/metal_patch.py $(METAL_RESETS) $(METAL_BASE_NETLIST) $(SLOW_LIB) $(SRAM_LIBS)

$(METAL_DIR)/patch/inputs.sha256: FORCE | $(METAL_BASE_NETLIST) $(SRAM_LIBS)
	$(call content_stamp,$(METAL_RESETS_INPUTS),resets)

$(METAL_DIR)/patch/patch.json: $(METAL_DIR)/patch/inputs.sha256
	python3 scripts/metal_patch.py resets --base $(METAL_BASE_NETLIST) --registers $(METAL_RESETS) \
	  $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),--lib $(lib)) --patch $@
