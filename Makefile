# SETTINGS

DESIGN = longyan_ec
LANES ?= 4
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
VIEWS_DIR ?= $(BUILD)/views

# PRODUCT
# The four-lane design is the default. PRODUCT=lanes2 builds the two-lane
# derivative, which `make lanes2-TARGET` does in build/lanes2.
PRODUCT ?= longyan_ec

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL = $(sort $(wildcard rtl/*.sv))
SDC = constraints/$(DESIGN).sdc
UNITS = ec_frame_ctrl ec_analysis ec_lane ec_norm ec_synthesis ec_regs

# KIT VIEWS

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lef/$(master).lef)
SRAM_KIT_LIBS = $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT)/lib/$(master)_TT_1p8V_25C.lib)
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(VIEWS_DIR)/$(master)_TT_1p8V_25C.lib)
SRAM_PIN_SLEW = 0.15

ifeq ($(PRODUCT),lanes2)
include flow/lanes2.mk
include flow/lanes2_sources.mk
endif

lanes2-%: FORCE
	$(MAKE) --no-print-directory PRODUCT=lanes2 BUILD=$(BUILD)/lanes2 $*

# METAL REVISION
# METAL_REVISION=2 gives the metal targets metal revision 2's settings,
# which `make metal2`, `make metal2-checks` and the other metal2 targets
# below pass on.
ifeq ($(METAL_REVISION),2)
include flow/metal2.mk
endif

.PHONY: all synth equivalence bench clean FORCE
all: synth

# CONTENT STAMPS

# A stamp is rewritten only when the hash of its files and words changes, so
# a stage reruns after an edit but not after a checkout or a touch.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SRAM VIEWS

$(VIEWS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,scripts/relax_sram_liberty.tcl $(SRAM_KIT_LIBS),$(SRAM_PIN_SLEW))

$(SRAM_LIBS) &: $(VIEWS_DIR)/inputs.sha256
	$(foreach master,$(SRAM_MASTERS),tclsh scripts/relax_sram_liberty.tcl $(SRAM_KIT)/lib/$(master)_TT_1p8V_25C.lib $(VIEWS_DIR)/$(master)_TT_1p8V_25C.lib $(SRAM_PIN_SLEW) &&) true

# SYNTHESIS AND EQUIVALENCE

# The tool commands are in tools/; see tools/README.rst.
include tools/tools.mk

synth: $(SYNTH_DIR)/$(DESIGN).v

equivalence: $(EQ_DIR)/passed

# LAYOUT

LAYOUT_NETLIST = $(abspath $(SYNTH_DIR)/$(DESIGN).v)

include flow/flow.mk
include flow/kit_update.mk
include flow/views.mk
include flow/eco.mk
include flow/budget.mk
include flow/spares.mk
include flow/metal_sources.mk
include tools/metal.mk
include flow/metal.mk

# The floorplan's input stamp reads the netlist, so from an empty build
# folder synthesis runs first.
$(LAYOUT_DIR)/floorplan.inputs: $(SYNTH_DIR)/$(DESIGN).v

# TESTBENCH AND SIGN-OFF

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= $(BUILD)/signoff-runs
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Each signoff run gets a folder of its own, because a run empties it.
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

model-check:
	python3 model/test_model.py

# The metal revision's testbench, coverage and mutants, on its changed RTL.
# Its configuration names the updated kit's views, which are made first.
METAL_FUNCTION_OUT ?= $(SIGNOFF_OUT)/metal-function

metal-function: metal-sources kit-update $(ECO_BANNED_LIB)
	signoff run $(METAL_SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(METAL_FUNCTION_OUT)

# The kit's SRAM models print every access, so the four-state check runs
# copies with the messages turned off.
XPROP_DIR = $(BUILD)/xprop
XPROP_TOP = xprop_tb
XPROP_MODELS = $(foreach master,$(SRAM_MASTERS),$(XPROP_DIR)/$(master).v)
XPROP_FILES = $(RTL) $(XPROP_MODELS) tb/models/sky130_fd_sc_hd__sdlclkp_4.v tests/xprop/xprop_tb.sv

$(XPROP_MODELS): $(XPROP_DIR)/%.v: $(SRAM_KIT)/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

.PHONY: xprop
xprop: $(XPROP_MODELS)
	$(XPROP_SIM) > $(XPROP_DIR)/xprop.log 2>&1 || { grep -v warning $(XPROP_DIR)/xprop.log | tail -n 20; exit 1; }
	@grep XPROP $(XPROP_DIR)/xprop.log

# SCAN SHIFT
# Shift mode through every chain of the routed netlist. The lengths that
# placement stitched come from its logs, where they lie beside the netlist.
SCAN_DIR = $(BUILD)/scan
SCAN_TOP = scan_shift_tb
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
SCAN_SEED ?= 1
SCAN_LOG_DIR ?= $(subst /results/,/logs/,$(dir $(abspath $(SCAN_NETLIST))))
SCAN_LOGS = $(wildcard $(SCAN_LOG_DIR)*.log)
SCAN_LENGTHS = $(if $(SCAN_LOGS),$(shell sed -n 's/^Scan: chain \([0-9]*\) has \([0-9]*\) flops$$/+layout_length\1=\2/p' $(SCAN_LOGS)))
CELL_VERILOG_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_FILES = $(CELL_VERILOG_DIR)/primitives.v $(CELL_VERILOG_DIR)/sky130_fd_sc_hd.v \
    $(SCAN_NETLIST) $(wildcard tests/scan/*.sv)

# The routed netlist is written with the final DEF.
$(LAYOUT_RESULTS)/6_final.v: $(LAYOUT_FINAL_DEF) ;

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(SCAN_SIM) +seed=$(SCAN_SEED) $(SCAN_LENGTHS) $(SCAN_OPTIONS) > $(SCAN_DIR)/scan_shift.log 2>&1 || { grep -v warning $(SCAN_DIR)/scan_shift.log | tail -n 20; exit 1; }
	@grep SCAN $(SCAN_DIR)/scan_shift.log

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_PLACED_DEF) --out $(SIGNOFF_OUT)/early

# OWN CHECKS
# The floorplan checks' results are judged against signoff/pending, where a
# miss of our own stands under a key without a colon.
FLOORPLAN_CHECKS = util,outline,macro orientation,SRAM positions,keep-outs,pin sides,routing layers,SRAM neighbours,scan chains

own-checks: place
	mkdir -p $(SIGNOFF_OUT)
	-$(MAKE) --no-print-directory check-floorplan > $(SIGNOFF_OUT)/floorplan.log 2>&1
	cat $(SIGNOFF_OUT)/floorplan.log
	python3 scripts/own_checks.py --expect "$(FLOORPLAN_CHECKS)" $(if $(OWN_CHECKS_PREFIX),--prefix $(OWN_CHECKS_PREFIX)) \
	  signoff/pending $(SIGNOFF_OUT)/floorplan.log

# LAYOUT CHECKS
# The routed design against sign-off's layout and timing groups: an illegal
# macro, an open supply, an unrouted net, a router violation, negative slack,
# an unconstrained endpoint or a constraint that matches nothing fails here
# unless signoff/pending lists it.
LAYOUT_CHECKS ?= placement,macros,grid,routing,slack,sdc,constrained,exceptions

layout-checks: finish
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) --out $(SIGNOFF_OUT)/layout

# EQUIVALENCE OF THE ROUTED NETLIST
# The last netlist of the flow against the RTL, with scan held off.
equivalence-final: finish
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_RESULTS)/6_final.v EQ_DIR=$(BUILD)/equivalence-final

.PHONY: equivalence-final

# DESIGN REVIEW RUNS
# Measured slew at every SRAM address and mask pin of the routed design at
# ss, against the 0.15 ns that the layout repairs to, and the count of the
# cells that the kit update bans.
SRAM_SLEW_LIMIT ?= 0.15
SRAM_SLEW_LIBS = $(SLOW_LIB) $(foreach master,$(SRAM_MASTERS),$(LAYOUT_VIEWS)/$(master)_TT_1p8V_25C.lib)

sram-slew: finish
	mkdir -p $(SIGNOFF_OUT)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" SLEW_LIBS="$(SRAM_SLEW_LIBS)" LAYOUT_DEF=$(LAYOUT_FINAL_DEF) \
	  LAYOUT_SPEF=$(LAYOUT_RESULTS)/6_final.spef LAYOUT_SDC=$(SDC) SLEW_LIMIT_NS=$(SRAM_SLEW_LIMIT) \
	  $(LAYOUT_CHECK_EXE) -no_init -exit scripts/sram_pin_slew.tcl > $(SIGNOFF_OUT)/sram_slew.log 2>&1; \
	  status=$$?; grep -E '^(SRAM|PASS|FAIL|  )' $(SIGNOFF_OUT)/sram_slew.log; exit $$status

banned-cells: finish
	python3 scripts/banned_cells.py $(LAYOUT_FINAL_DEF)

.PHONY: sram-slew banned-cells

# SIGN-OFF
# The whole sign-off of the frozen design and of its ECO, each followed by
# our own checks. Only SIGNOFF PASS of both with every own check passing
# signs the design off.
# The ECO database's own checks: no banned cell and the change budget, the
# kit update's views against the kit, the scan shift through its netlist
# (the chains as placement stitched them), and its timing model.
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco.toml

eco-checks: eco
	status=0; \
	for check in kit-update-check eco-count check-model-eco; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) \
	  SCAN_LOG_DIR=$(subst /results/,/logs/,$(LAYOUT_RESULTS))/ SCAN_DIR=$(BUILD)/scan-eco \
	  || { echo "FAIL scan-shift of the ECO netlist"; status=1; }; \
	$(MAKE) --no-print-directory spares SPARES_DEF=$(ECO_DEF) SPARES_BASE=$(LAYOUT_FINAL_DEF) \
	  || { echo "FAIL spares of the ECO"; status=1; }; \
	exit $$status

# The metal revision's own checks: the spares that it used and left, the
# layers that it changed, the scan shift through its chains and the changed
# model's tests.
METAL_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_metal.toml
METAL_SCAN_LOG_DIR = $(METAL_DIR)/layout/scan/

metal-checks: metal
	status=0; \
	for check in metal-layers metal-model-check; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory spares SPARES_DEF=$(METAL_DEF) SPARES_BASE=$(METAL_START_DEF) \
	  || { echo "FAIL spares of the metal revision"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_NETLIST) \
	  SCAN_LOG_DIR=$(METAL_SCAN_LOG_DIR) SCAN_DIR=$(BUILD)/scan-$(notdir $(METAL_DIR)) \
	  || { echo "FAIL scan-shift of the metal netlist"; status=1; }; \
	exit $$status

# Metal revision 2's targets, each the metal target of the same name
# with its settings (flow/metal2.mk).
METAL2_TARGETS = metal2 metal2-sources metal2-synth metal2-patch metal2-patch-check metal2-patch-check-fault \
  metal2-function metal2-checks metal2-views metal2-layers metal2-model-check metal2-picture

$(METAL2_TARGETS): FORCE
	$(MAKE) --no-print-directory METAL_REVISION=2 $(subst metal2,metal,$@)

.PHONY: $(METAL2_TARGETS)

# Every part runs even after one fails, and the target fails at the end.
# The metal revision is built after the other two are signed off, so that
# a failure in its build leaves their verdicts standing.
# The two-lane derivative is signed off last, in its own build folder.
ifneq ($(PRODUCT),lanes2)
signoff: finish eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -v || status=1; \
	for check in own-checks scan-shift xprop sram-slew check-model spares; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	signoff run $(ECO_SIGNOFF_CONFIG) -v || status=1; \
	$(MAKE) --no-print-directory eco-checks || { echo "FAIL eco-checks"; status=1; }; \
	if $(MAKE) --no-print-directory metal-sources metal; then \
	  signoff run $(METAL_SIGNOFF_CONFIG) -v || status=1; \
	  $(MAKE) --no-print-directory metal-checks || { echo "FAIL metal-checks"; status=1; }; \
	else \
	  echo "FAIL metal: the metal revision was not built"; status=1; \
	fi; \
	if $(MAKE) --no-print-directory metal2-sources metal2; then \
	  signoff run signoff/$(DESIGN)_metal2.toml -v || status=1; \
	  $(MAKE) --no-print-directory metal2-checks || { echo "FAIL metal2-checks"; status=1; }; \
	else \
	  echo "FAIL metal2: metal revision 2 was not built"; status=1; \
	fi; \
	$(MAKE) --no-print-directory lanes2-signoff || { echo "FAIL lanes2-signoff"; status=1; }; \
	exit $$status
endif

.PHONY: signoff eco-checks metal-checks

# TOOLS PRESENT
tools-present:
	@for tool in signoff verilator openroad klayout $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

.PHONY: tools-present

# CONTINUOUS INTEGRATION
# The model, the testbench, coverage and mutants under signoff, the same
# for the metal revision's changed RTL and model, synthesis and its
# equivalence, the layout through detailed routing with its checks
# and the equivalence of the routed netlist, the early sign-off of the
# placed design, the scan shift through every chain, the four-state reset
# check, our own floorplan and scan checks, and the kit update's views with
# the ECO and its count. The derivative's own list (flow/lanes2.mk) runs
# beside it, each with its own log, and either failing fails the target.
ci-main: tools-present model-check bench metal-model-check metal-function metal2-function synth equivalence early own-checks layout-checks equivalence-final scan-shift xprop sram-slew kit-update-check eco-count

ifneq ($(PRODUCT),lanes2)
ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory ci-main > $(BUILD)/ci-main.log 2>&1 & main=$$!; \
	$(MAKE) --no-print-directory lanes2-ci > $(BUILD)/ci-lanes2.log 2>&1 & lanes2=$$!; \
	wait $$main; main_status=$$?; wait $$lanes2; lanes2_status=$$?; \
	tail -n 40 $(BUILD)/ci-main.log; tail -n 40 $(BUILD)/ci-lanes2.log; \
	echo "four-lane steps: exit $$main_status; derivative steps: exit $$lanes2_status"; \
	test $$main_status -eq 0 -a $$lanes2_status -eq 0
endif

.PHONY: bench model-check metal-function early own-checks layout-checks ci ci-main

# CLEAN

CLEAN_DIRS += $(SYNTH_DIR) $(VIEWS_DIR)

clean:
	rm -rf $(CLEAN_DIRS)
