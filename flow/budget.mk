# ROUTING BUDGET
# Tracks, the grid's share of them and the global router's capacity and
# demand in the band, the gaps, the channels and the strips, routed afresh
# on the clock tree's database with the flow's own layer adjustments.
BUDGET_DB ?= $(LAYOUT_RESULTS)/4_cts.odb
BUDGET_DIR ?= $(BUILD)/routing-budget
BUDGET_THREADS ?= 4

# The database is read as it stands and never rebuilt here. OpenROAD cannot
# read the databases that the router writes, so the router runs the script.
routing-budget:
	mkdir -p $(BUDGET_DIR)
	rm -f $(BUDGET_DIR)/routing_budget.txt
	LAYOUT_DB=$(BUDGET_DB) HOOK_DIR=$(CURDIR)/flow FLOORPLAN_TARGETS=$(LAYOUT_TARGETS) THREADS=$(BUDGET_THREADS) \
	  BUDGET_REPORT=$(BUDGET_DIR)/routing_budget.txt BUDGET_MAP=$(BUDGET_DIR)/gcells.csv \
	  $(if $(OPENROAD_EXE),$(OPENROAD_EXE),openroad) -no_init -exit $(CURDIR)/flow/routing_budget.tcl \
	  > $(BUDGET_DIR)/routing_budget.log 2>&1 || { tail -n 20 $(BUDGET_DIR)/routing_budget.log; exit 1; }
	python3 $(CURDIR)/scripts/congestion_map.py $(BUDGET_DIR)/gcells.csv $(BUDGET_DIR)/congestion.png
	cat $(BUDGET_DIR)/routing_budget.txt

.PHONY: routing-budget
