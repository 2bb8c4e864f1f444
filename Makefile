PROJECT_ROOT := $(CURDIR)
TOP := image_verifier
THREADS ?= 2
FLOW_THREADS ?= 8

SIGNOFF_CONFIG := signoff/image_verifier.toml
SYNTH_DIR := build/synth
LAYOUT_DIR := $(PROJECT_ROOT)/build/layout
NETLIST := $(PROJECT_ROOT)/$(SYNTH_DIR)/image_verifier.v
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(TOP)/base
FILE_LIST ?= $(SYNTH_DIR)/files.txt
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_DIR := build/sim

include tools/tools.mk

# Re-runs a stage only when the content of its inputs changed: $(call stage,NAME,INPUTS,RECIPE TARGET)
define stage
	@if flow/stamp.sh check $(1) $(2); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  $(MAKE) --no-print-directory $(3) && flow/stamp.sh save $(1) $(2); \
	fi
endef

.PHONY: all synth sim floorplan place picture congestion print-tools check-floorplan test-checks early ci versions clean

all: place

# SYNTHESIS

SYNTH_INPUTS = $(shell cat $(FILE_LIST) 2>/dev/null) tools/synth.tcl constraints/image_verifier.sdc constraints/flow.sdc

$(SYNTH_DIR)/files.txt: design.json
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

synth: $(FILE_LIST)
	$(call stage,synth,$(SYNTH_INPUTS) $(FILE_LIST),synth-run)

.PHONY: synth-run
synth-run:
	mkdir -p $(SYNTH_DIR)
	$(call synth_command,$(NETLIST),constraints/flow.sdc,$(FILE_LIST)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -A3 "^cells" $(SYNTH_DIR)/synth.log

# SIMULATION

TEST ?= workload
SEED ?= 1
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

$(SIM_DIR)/files.f: design.json
	mkdir -p $(SIM_DIR)
	{ echo "+define+FUNCTIONAL"; \
	  for size in 512x64 256x64 512x32 256x32; do echo "$(SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v"; done; \
	  echo "$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  printf '%s\n' $(RTL_FILES) $(BENCH_FILES); } > $@

sim: $(SIM_DIR)/files.f
	$(call sim_command,$<,$(SEED),+test=$(TEST) +period_ns=7.8125) 2>&1 | tee $(SIM_DIR)/$(TEST).log | tail -20
	grep -q "^BENCH PASS" $(SIM_DIR)/$(TEST).log

# LAYOUT

FLOW_COMMON = flow/config.mk constraints/image_verifier.sdc constraints/flow.sdc
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_COMMON) flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_taps.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/place_report.tcl

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),floorplan-run)

.PHONY: floorplan-run
floorplan-run:
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(LAYOUT_DIR)/floorplan.odb
	$(call def_command,$(LAYOUT_DIR)/floorplan.odb,$(LAYOUT_DIR)/floorplan.def)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),place-run)

.PHONY: place-run
place-run:
	$(FLOW_MAKE) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_DIR)/placed.odb
	$(call def_command,$(LAYOUT_DIR)/placed.odb,$(LAYOUT_DIR)/placed.def)

# LAYOUT CHECKS

picture: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(LAYOUT_DIR)/placed.png openroad -exit -no_init flow/picture.tcl

congestion: $(LAYOUT_DIR)/placed.odb
	$(call congestion_command,$<,$(LAYOUT_DIR)/placed_congestion.rpt,$(LAYOUT_DIR)/placed_congestion.log)

check-floorplan:
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def

# The reference layout must pass, and each broken copy must fail with its own finding
test-checks:
	python3 scripts/check_floorplan.py tests/cases/floorplan_reference.def > build/check_reference.log || { cat build/check_reference.log; exit 1; }
	@while IFS='|' read -r case finding; do \
	  if python3 scripts/check_floorplan.py tests/cases/$$case > build/check_case.log 2>&1; then \
	    echo "FAIL $$case: the check passed a broken layout"; exit 1; \
	  elif ! grep -qF "$$finding" build/check_case.log; then \
	    echo "FAIL $$case: the check did not report: $$finding"; cat build/check_case.log; exit 1; \
	  else \
	    echo "ok   $$case: $$finding"; \
	  fi; \
	done < tests/cases/floorplan_cases.txt

early: $(LAYOUT_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# CONTINUOUS INTEGRATION

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory test-checks

versions:
	@$(tool_versions)

print-tools:
	@echo $(TOOLS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) build/stamps
