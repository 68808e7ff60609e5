# SYNTHESIS (gatesyn)

# Threads change the run time only: the netlist is the same at any count.
SYNTH_THREADS ?= 8

SYNTH_SETTINGS = out $(SYNTH_DIR) lanes $(LANES) threads $(SYNTH_THREADS) \
    units {$(UNITS)} rtl {$(RTL)} sdc $(SDC) \
    slow_lib $(SLOW_LIB) sram_libs {$(SRAM_LIBS)} \
    tech_lef $(TECH_LEF) cell_lef $(CELL_LEF) sram_lefs {$(SRAM_LEFS)} \
    $(if $(SYNTH_DONT_USE),dont_use {$(SYNTH_DONT_USE)})

SYNTH_INPUTS = tools/synth.tcl $(RTL) $(SDC) /opt/signoff/sdc.tcl $(SLOW_LIB) $(SRAM_LIBS) \
    $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(SRAM_LIBS)
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl '$(SYNTH_SETTINGS)' > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001|Warning|ERROR' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/units.rpt

# EQUIVALENCE (eqcheck)

# The check runs in a real folder, with its inputs one folder below, because
# eqcheck refuses paths through a link (build is one) and inputs beside it.
EQ_DIR = $(SYNTH_DIR)/eqcheck
EQ_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_THREADS ?= 8
EQ_BUDGET_S ?= 3600

# Scan outputs are tied low in the RTL and driven by the chains in layout.
EQ_DROPPED_OUTPUTS = scan_out

EQ_LIBS = $(SLOW_LIB) $(SRAM_LIBS)
comma := ,
EQ_LIB_LIST = $(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))'))
EQ_SETTINGS = LANES=$(LANES) threads=$(EQ_THREADS) budget=$(EQ_BUDGET_S) dropped=$(EQ_DROPPED_OUTPUTS)

$(EQ_DIR)/inputs.sha256: FORCE | $(EQ_NETLIST)
	$(call content_stamp,tools/tools.mk tools/drop_outputs.tcl $(RTL) $(EQ_NETLIST) $(EQ_LIBS),$(EQ_SETTINGS))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256 | $(SRAM_LIBS)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/eqcheck.log $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    $(foreach port,$(EQ_DROPPED_OUTPUTS),--remove-port $(port)) \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 30 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_DROPPED_OUTPUTS)
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(EQ_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'aclk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(EQ_THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" \
	    "log_file: 'eqcheck.log'" \
	    "report_json: 'report.json'" \
	    > $(EQ_DIR)/job.yaml
	cd $(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	    || { tail -n 5 eqcheck.out; exit 1; }
	@grep 'Verdict' $(EQ_DIR)/eqcheck.log
	touch $@

# FOUR-STATE SIMULATION (Poppy)

# Every variable starts at X, and an $error makes the run exit 1.
XPROP_SIM = poppy sim --top $(XPROP_TOP) --timescale 1ns/1ps $(XPROP_FILES)

# SCAN SHIFT SIMULATION (Poppy)

# The routed netlist runs on the kit's functional cell models without timing.
SCAN_THREADS ?= 4
SCAN_SIM = poppy sim --top $(SCAN_TOP) --timescale 1ns/1ps --threads $(SCAN_THREADS) \
    -nospecify -DFUNCTIONAL -DUNIT_DELAY= $(SCAN_FILES)

# LAYOUT (laypnr)

# The stock flow runs every layout stage with laypnr in place of openroad.
OPENROAD_EXE ?= /usr/local/bin/laypnr

# COMMANDS THAT THE BUILD NEEDS
TEAM_TOOLS = gatesyn laypnr poppy eqcheck
