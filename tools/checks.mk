# OWN CHECKS

CHECK_DIR := build/checks
FINAL_DEF ?= build/layout/final.def
CASE_DEF ?= build/layout/placed.def
IR_DIR ?= build/signoff/image_verifier/ir
CHECK_SDC ?= constraints/func.sdc
FINAL_NETLIST := $(CHECK_DIR)/$(basename $(notdir $(FINAL_DEF))).v
CLOCK_SPEF ?= $(CHECK_DIR)/$(basename $(notdir $(FINAL_DEF))).spef
CHECK_SEED ?= 1
CHECK_CORNERS := slow typ fast

CHECK_TIMEOUT := timeout 1800
CHECK_SIM = $(CHECK_TIMEOUT) poppy sim --threads 1 --build-threads 2 --timescale 1ns/1ps --seed $(CHECK_SEED)
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_256X32 := $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
STUCK_256X32 := tests/cases/mbist_stuck_bit_256x32.v
STUCK_MACRO_BITS := 8000

OWN_CHECKS := check-scan check-reset check-mbist check-utilization check-clock-tree check-clock-trunks \
              check-supply-em check-taps

.PHONY: own-checks test-own-checks $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# INPUTS

$(FINAL_DEF):
	@echo "FAIL $@ is missing: the layout has not reached that stage"; exit 1

$(CHECK_DIR)/cells.v: $(CELL_LIBERTY)
	mkdir -p $(CHECK_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Words: DEF in, netlist out
netlist_from_def = mkdir -p $(dir $(2)) && DEF_FILE=$(1) NETLIST_FILE=$(2) openroad -exit -no_init \
  scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(FINAL_NETLIST): $(FINAL_DEF)
	$(call netlist_from_def,$<,$@)

$(CHECK_DIR)/case.v: $(CASE_DEF)
	$(call netlist_from_def,$<,$@)

$(CHECK_DIR)/$(basename $(notdir $(FINAL_DEF))).spef: $(FINAL_DEF)
	mkdir -p $(CHECK_DIR)
	DEF_FILE=$< SPEF_FILE=$@ $(CHECK_TIMEOUT) openroad -exit -no_init -threads 2 scripts/extract_spef.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# Each corner reads the extraction with the capacitance unit that sign-off gives it
CHECK_CAP_UNIT_slow := 1.12
CHECK_CAP_UNIT_typ := 1
CHECK_CAP_UNIT_fast := 0.88
CORNER_SPEF = $(basename $(CLOCK_SPEF))_$(1).spef

$(basename $(CLOCK_SPEF))_%.spef: $(CLOCK_SPEF)
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(CHECK_CAP_UNIT_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(CHECK_CAP_UNIT_$*) PF$$' $@ || { echo "FAIL $@ has no capacitance unit"; rm -f $@; exit 1; }

# Words: file list out, netlist, model of the 256x32 SRAM
netlist_files = { echo "+define+FUNCTIONAL"; echo $(CHECK_DIR)/cells.v; echo tb/models/sg13g2_slgcp_1.v; \
  for size in 512x64 256x64 512x32; do echo $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
  echo $(3); echo $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; echo $(2); } > $(1)

# Words: file list out, sed program for the list of RTL files (may be empty)
rtl_files = mkdir -p $(dir $(1)) && { echo "+define+FUNCTIONAL"; \
  for size in 512x64 256x64 512x32 256x32; do echo $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
  echo $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; echo tb/models/sg13g2_slgcp_1.v; \
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed '$(2)'; } > $(1)

# RUNS
# Each prints its own figures, and passes only with a zero exit and its PASS line.

# Words: netlist, output prefix
scan_run = python3 scripts/scan_chains.py $(1) --plusargs $(2).args > $(2).log 2>&1; chains=$$?; \
  $(call netlist_files,$(2).f,$(1),$(KIT_256X32)); \
  $(CHECK_SIM) -f $(2).f -f $(2).args scripts/scan_shift_tb.sv --top scan_shift_tb >> $(2).log 2>&1; sim=$$?; \
  grep -v "warning:" $(2).log; \
  [ $$chains -eq 0 ] && [ $$sim -eq 0 ] && grep -q "^SCAN PASS" $(2).log

# Words: file list, log
reset_run = $(CHECK_SIM) -f $(1) scripts/reset_x_tb.sv --top reset_x_tb > $(2) 2>&1; sim=$$?; \
  grep -v "warning:" $(2); [ $$sim -eq 0 ] && grep -q "^RESET PASS" $(2)

# Words: file list, log, MBIST_FAIL expected in hexadecimal
mbist_run = $(CHECK_SIM) -f $(1) scripts/mbist_tb.sv --top mbist_tb +expect_fail=$(3) > $(2) 2>&1; sim=$$?; \
  grep -v "warning:" $(2); [ $$sim -eq 0 ] && grep -q "^MBIST PASS" $(2)

# Words: DEF, SPEF, SDC, corner, log, macros expected
clock_run = CORNER=$(4) DEF_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=$(3) EXPECTED_MACROS=$(6) \
  $(CHECK_TIMEOUT) openroad -exit -no_init -threads 2 scripts/check_clock_tree.tcl > $(5) 2>&1; status=$$?; \
  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(5); \
  [ $$status -eq 0 ] && grep -q "^CLOCK PASS" $(5)

# CHECKS ON THE FINAL DATABASE

check-scan: $(FINAL_NETLIST) $(CHECK_DIR)/cells.v
	@$(call scan_run,$(FINAL_NETLIST),$(CHECK_DIR)/scan)

check-reset: $(FINAL_NETLIST) $(CHECK_DIR)/cells.v
	@$(call rtl_files,$(CHECK_DIR)/reset_rtl.f,)
	@echo "-- RTL"; $(call reset_run,$(CHECK_DIR)/reset_rtl.f,$(CHECK_DIR)/reset_rtl.log)
	@$(call netlist_files,$(CHECK_DIR)/reset_netlist.f,$(FINAL_NETLIST),$(KIT_256X32))
	@echo "-- final netlist"; $(call reset_run,$(CHECK_DIR)/reset_netlist.f,$(CHECK_DIR)/reset_netlist.log)

check-mbist: $(FINAL_NETLIST) $(CHECK_DIR)/cells.v
	@$(call netlist_files,$(CHECK_DIR)/mbist.f,$(FINAL_NETLIST),$(KIT_256X32))
	@echo "-- kit SRAM models"; $(call mbist_run,$(CHECK_DIR)/mbist.f,$(CHECK_DIR)/mbist.log,0)
	@$(call netlist_files,$(CHECK_DIR)/mbist_stuck.f,$(FINAL_NETLIST),$(STUCK_256X32))
	@echo "-- stuck bit in macro 15"; \
	  $(call mbist_run,$(CHECK_DIR)/mbist_stuck.f,$(CHECK_DIR)/mbist_stuck.log,$(STUCK_MACRO_BITS))

check-utilization: $(FINAL_DEF)
	python3 scripts/check_utilization.py $(FINAL_DEF)

check-clock-tree: $(FINAL_DEF) $(foreach corner,$(CHECK_CORNERS),$(call CORNER_SPEF,$(corner)))
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(call clock_run,$(FINAL_DEF),$(basename $(CLOCK_SPEF))_$$corner.spef,$(CHECK_SDC),$$corner,$(CHECK_DIR)/clock_$$corner.log,22) \
	    || failed=1; \
	done; \
	exit $$failed

check-clock-trunks: $(FINAL_DEF)
	python3 scripts/check_clock_trunks.py $(FINAL_DEF)

check-supply-em: $(FINAL_DEF)
	python3 scripts/check_supply_em.py $(IR_DIR) $(FINAL_DEF) --power $(IR_DIR)/../power/instances.tsv

check-taps: $(FINAL_DEF)
	python3 scripts/check_taps.py $(FINAL_DEF)

# BAD INPUTS
# The reference inputs must pass, and every bad input must fail with its own finding.

CASES := $(CHECK_DIR)/cases

# Words: case name, command, finding
expect_failure = if { $(2); } > $(CASES)/$(1).log 2>&1; then \
    echo "FAIL $(1): the check passed a bad input"; exit 1; \
  elif ! grep -qF -- "$(3)" $(CASES)/$(1).log; then \
    echo "FAIL $(1): the check did not report: $(3)"; tail -20 $(CASES)/$(1).log; exit 1; \
  else echo "ok   $(1): $(3)"; fi

# Words: case name, command
expect_pass = if { $(2); } > $(CASES)/$(1).log 2>&1; then echo "ok   $(1): passes"; \
  else echo "FAIL $(1): the check failed a good input"; tail -20 $(CASES)/$(1).log; exit 1; fi

test-own-checks: $(CHECK_DIR)/case.v $(CHECK_DIR)/cells.v
	@mkdir -p $(CASES)
	@python3 tests/cases/scan_chain_cut.py $(CHECK_DIR)/case.v $(CASES)/scan_cut.v
	@$(call expect_failure,scan_chain_cut,$(call scan_run,$(CASES)/scan_cut.v,$(CASES)/scan_cut),SCAN FAIL 1 of 16 chains)
	@sed -f tests/cases/camera_ready_without_reset.sed rtl/alignment_buffer.sv > $(CASES)/alignment_buffer.sv
	@! cmp -s rtl/alignment_buffer.sv $(CASES)/alignment_buffer.sv \
	  || { echo "FAIL camera_ready_without_reset: the RTL no longer has that reset"; exit 1; }
	@$(call rtl_files,$(CASES)/reset_removed.f,s|^rtl/alignment_buffer.sv$$|$(CASES)/alignment_buffer.sv|)
	@$(call expect_failure,camera_ready_without_reset,$(call reset_run,$(CASES)/reset_removed.f,$(CASES)/reset_removed.run),UNKNOWN camera_ready)
	@$(call netlist_files,$(CASES)/mbist_stuck.f,$(CHECK_DIR)/case.v,$(STUCK_256X32))
	@$(call expect_failure,mbist_stuck_bit_256x32,$(call mbist_run,$(CASES)/mbist_stuck.f,$(CASES)/mbist_stuck.run,0),MBIST_FAIL is 00008000)
	@$(call expect_pass,utilization_reference,python3 scripts/check_utilization.py tests/cases/utilization_reference.def)
	@$(call expect_failure,utilization_over_target,python3 scripts/check_utilization.py tests/cases/utilization_over_target.def,is outside 61% to 63%)
	@sed -f tests/cases/utilization_under_target.sed tests/cases/utilization_reference.def > $(CASES)/utilization_under_target.def
	@$(call expect_failure,utilization_under_target,python3 scripts/check_utilization.py $(CASES)/utilization_under_target.def,utilization 60.75% is outside 61% to 63%)
	@$(call expect_pass,clock_reference,$(call clock_run,tests/cases/clock_trunk_reference.def,tests/cases/clock_reference.spef,tests/cases/clock_small.sdc,slow,$(CASES)/clock_reference.run,0))
	@$(call expect_failure,clock_long_leaf,$(call clock_run,tests/cases/clock_trunk_reference.def,tests/cases/clock_long_leaf.spef,tests/cases/clock_small.sdc,slow,$(CASES)/clock_long_leaf.run,0),clk at slow: skew)
	@$(call expect_pass,clock_trunk_reference,python3 scripts/check_clock_trunks.py tests/cases/clock_trunk_reference.def)
	@$(call expect_failure,clock_trunk_without_rule,python3 scripts/check_clock_trunks.py tests/cases/clock_trunk_without_rule.def,1 trunk nets: no rule)
	@$(call expect_failure,clock_trunk_weak_rule,python3 scripts/check_clock_trunks.py tests/cases/clock_trunk_weak_rule.def,1 trunk nets: weak rule)
	@touch tests/cases/em_*/*.current.csv tests/cases/em_*/instances.tsv
	@$(call expect_pass,em_reference,python3 scripts/check_supply_em.py tests/cases/em_reference tests/cases/em_grid.def)
	@$(call expect_failure,em_over_limit,python3 scripts/check_supply_em.py tests/cases/em_over_limit tests/cases/em_grid.def,items on Metal5 are over the limit)
	@$(call expect_pass,em_strap_over_via,python3 scripts/check_supply_em.py tests/cases/em_strap_over_via tests/cases/em_grid.def)
	@$(call expect_pass,em_finger_under_rail,python3 scripts/check_supply_em.py tests/cases/em_finger_under_rail tests/cases/em_finger.def)
	@$(call expect_failure,em_narrow_finger,python3 scripts/check_supply_em.py tests/cases/em_narrow_finger tests/cases/em_finger.def,items on Metal1 are over the limit)
	@$(call expect_pass,em_rail_link,python3 scripts/check_supply_em.py tests/cases/em_rail_link tests/cases/em_link.def --power tests/cases/em_rail_link/instances.tsv)
	@$(call expect_failure,em_rail_link_cell,python3 scripts/check_supply_em.py tests/cases/em_rail_link_cell tests/cases/em_link.def --power tests/cases/em_rail_link_cell/instances.tsv,2 items on Metal1 are over the limit)
	@$(call expect_failure,em_rail_link_without_power,python3 scripts/check_supply_em.py tests/cases/em_rail_link tests/cases/em_link.def,2 items on Metal1 are over the limit)
	@$(call expect_failure,em_power_missing,python3 scripts/check_supply_em.py tests/cases/em_rail_link tests/cases/em_link.def --power tests/cases/em_rail_link/missing.tsv,no instance power table)
	@$(call expect_pass,taps_reference,python3 scripts/check_taps.py tests/cases/taps_reference.def)
	@$(call expect_failure,taps_vdd_north_moved,python3 scripts/check_taps.py tests/cases/taps_vdd_north_moved.def,north taps at 0.500 of the width do not cover the same stretch)
	@$(call expect_failure,taps_vdd_north_short,python3 scripts/check_taps.py tests/cases/taps_vdd_north_short.def,VDD has no tap over 0.250 of the width (782.50 um) on the north edge)
	@$(call expect_failure,taps_split_moved,python3 scripts/check_taps.py tests/cases/taps_split_moved.def,south pairs at 0.500 and 0.833 of the width part at 2146.67 um)
