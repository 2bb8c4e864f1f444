# SUPPLY GRID ESTIMATE
# Static drop and supply current density of a database at a stated peak power, fed only at its taps. A power
# file from the sign-off run (power/instances.tsv) gives each instance its own share.

GRID_DB ?= $(LAYOUT_DIR)/final.odb
GRID_DIR ?= build/grid/estimate
GRID_POWER_MW ?= 275.5
GRID_POWER_FILE ?=

.PHONY: grid-estimate

grid-estimate:
	mkdir -p $(GRID_DIR)
	GRID_DB=$(GRID_DB) GRID_DIR=$(GRID_DIR) GRID_POWER_MW=$(GRID_POWER_MW) GRID_POWER_FILE=$(GRID_POWER_FILE) \
	  $(ROUTER_TOOL) -exit -no_init -threads 4 flow/grid_estimate.tcl > $(GRID_DIR)/estimate.log 2>&1 \
	  || { tail -20 $(GRID_DIR)/estimate.log; exit 1; }
	sed -n '/^at /,$$p' $(GRID_DIR)/summary.txt
