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
export STAMP_DIR ?= build/stamps

include tools/tools.mk
include flow/eco.mk
include flow/grid.mk
.DEFAULT_GOAL := all
-include tools/checks.mk

# Re-runs a stage when the content of its inputs changed or its output is missing:
# $(call stage,NAME,INPUTS,RECIPE TARGET,OUTPUT)
define stage
	@if [ -f $(4) ] && flow/stamp.sh check $(1) $(2); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  $(MAKE) --no-print-directory $(3) && flow/stamp.sh save $(1) $(2); \
	fi
endef

.PHONY: power-reports all synth sim floorplan place cts route eco advance final picture congestion clock-report print-tools check-floorplan check-route \
        equivalence views test-checks early signoff ci ci-function ci-layout versions clean

all: place

# SYNTHESIS

SYNTH_INPUTS = $(shell cat $(FILE_LIST) 2>/dev/null) tools/synth.tcl constraints/image_verifier.sdc constraints/flow.sdc

$(SYNTH_DIR)/files.txt: design.json
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

synth: $(FILE_LIST)
	$(call stage,synth,$(SYNTH_INPUTS) $(FILE_LIST),synth-run,$(NETLIST))

.PHONY: synth-run
synth-run:
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_command,$(NETLIST),constraints/flow.sdc,$(FILE_LIST),$(SYNTH_DIR)/stages) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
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
                   flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_edges.tcl flow/supply_taps.tcl
PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/sram_read_registers.tcl flow/place_report.tcl

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),floorplan-run,$(LAYOUT_DIR)/floorplan.odb)

.PHONY: floorplan-run
floorplan-run:
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(LAYOUT_DIR)/floorplan.odb
	$(call def_command,$(LAYOUT_DIR)/floorplan.odb,$(LAYOUT_DIR)/floorplan.def)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),place-run,$(LAYOUT_DIR)/placed.odb)

.PHONY: place-run
place-run:
	$(FLOW_MAKE) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	cp $(RESULTS)/3_6_place_repair_timing.odb $(LAYOUT_DIR)/placed.odb
	$(call def_command,$(LAYOUT_DIR)/placed.odb,$(LAYOUT_DIR)/placed.def)

CTS_INPUTS = $(LAYOUT_DIR)/placed.odb $(FLOW_COMMON) flow/clock_tree.tcl flow/clock_nets.tcl flow/sram_clock.tcl flow/clock_arrivals.tcl
ROUTE_INPUTS = $(LAYOUT_DIR)/cts.odb $(FLOW_COMMON) flow/global_route.tcl flow/clock_nets.tcl
ECO_INPUTS = $(LAYOUT_DIR)/routed.odb $(FLOW_COMMON) flow/eco.mk tools/eco.tcl scripts/scale_rules.py flow/clock_nets.tcl flow/via_resistance.tcl flow/sram_clock_routed.tcl flow/sram_outputs.tcl flow/sram_clock_report.tcl flow/clock_arrivals.tcl flow/fastroute.tcl flow/corners.tcl flow/clock_parasitics.tcl flow/clock_detours_routed.tcl flow/clock_balance_routed.tcl flow/sram_trim_cleanup.tcl scripts/extract_spef.tcl
ADVANCE_INPUTS = $(LAYOUT_DIR)/eco.odb $(FLOW_COMMON) flow/eco.mk flow/sram_advance.tcl flow/corners.tcl flow/via_resistance.tcl \
                 flow/fastroute.tcl flow/clock_arrivals.tcl flow/clock_parasitics.tcl flow/sram_trim_cleanup.tcl \
                 flow/sram_clock_report.tcl flow/setup_touchup.tcl flow/clock_detours_routed.tcl scripts/extract_spef.tcl
FINAL_INPUTS = $(LAYOUT_DIR)/advance.odb $(FLOW_COMMON)

cts: place
	$(call stage,cts,$(CTS_INPUTS),cts-run,$(LAYOUT_DIR)/cts.odb)

.PHONY: cts-run
cts-run:
	$(FLOW_MAKE) do-cts
	cp $(RESULTS)/4_cts.odb $(LAYOUT_DIR)/cts.odb
	$(call def_command,$(LAYOUT_DIR)/cts.odb,$(LAYOUT_DIR)/cts.def)
	$(call clock_report_command,$(LAYOUT_DIR)/cts.odb,$(LAYOUT_DIR)/clock_report.txt)

route: cts
	$(call stage,route,$(ROUTE_INPUTS),route-run,$(LAYOUT_DIR)/routed.odb)

.PHONY: route-run
route-run:
	$(FLOW_MAKE) do-route
	cp $(RESULTS)/5_route.odb $(LAYOUT_DIR)/routed.odb
	$(call def_command,$(LAYOUT_DIR)/routed.odb,$(LAYOUT_DIR)/routed.def)
	$(call netlist_command,$(LAYOUT_DIR)/routed.odb,$(LAYOUT_DIR)/routed.v)

# Last repairs of slack and limits on extracted wires; the result replaces the routed database for the last stage
eco: route
	$(call stage,eco,$(ECO_INPUTS),eco-run,$(LAYOUT_DIR)/eco.odb)

.PHONY: eco-run
eco-run:
	python3 scripts/scale_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $(ECO_RULES) $(ECO_CAP_SCALE)
	$(call eco_command,$(LAYOUT_DIR)/routed.odb,$(LAYOUT_DIR)/eco.odb,$(LAYOUT_DIR)/eco,tools/eco.tcl)
	grep "^before:\|^after:" $(LAYOUT_DIR)/eco.log

# SRAM clock advances read again after the ECO's data repair, and mended by one step where they left the range
advance: eco
	$(call stage,advance,$(ADVANCE_INPUTS),advance-run,$(LAYOUT_DIR)/advance.odb)

.PHONY: advance-run
advance-run:
	$(call eco_command,$(LAYOUT_DIR)/eco.odb,$(LAYOUT_DIR)/advance.odb,$(LAYOUT_DIR)/advance,flow/sram_advance.tcl)
	grep "^u_.*A_CLK: advance\|^SRAM advance edits\|^Tree of clk\|^Setup touch-up\|^  u_.*: setup" $(LAYOUT_DIR)/advance.log
	cp $(LAYOUT_DIR)/advance.odb $(RESULTS)/5_route.odb
	$(call netlist_command,$(LAYOUT_DIR)/advance.odb,$(LAYOUT_DIR)/advance.v)

final: advance
	$(call stage,final,$(FINAL_INPUTS),final-run,$(LAYOUT_DIR)/final.gds)

.PHONY: final-run
final-run:
	$(FLOW_MAKE) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds

# HAND-OFF VIEWS

VIEWS_DIR := build/views
VIEW_WORK = $(VIEWS_DIR)_work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift mbist
VIEW_SESSION = ODB_FILE=$(LAYOUT_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views-only check-views test-view-checks

# Sign-off extracts the kit's rules in OpenROAD and reads the result at 1.12, 1.00 and 0.88 times its
# capacitance at the slow, typical and fast corners. The views take the same extraction with the same units.
# The router's own extraction reads wire and via resistance far lower (flow/clock_parasitics.tcl), so it
# makes no view.
VIEW_CAP_UNIT_slow := 1.12
VIEW_CAP_UNIT_typ := 1
VIEW_CAP_UNIT_fast := 0.88

views: final
	$(MAKE) --no-print-directory views-only

# The views of the layout that LAYOUT_DIR holds, which is not rebuilt, and their read-back
views-only:
	@for file in final.odb final.gds final.def; do \
	  [ -f $(LAYOUT_DIR)/$$file ] || { echo "FAIL $(LAYOUT_DIR)/$$file is missing: the layout has not reached that stage"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR) $(VIEW_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/image_verifier.gds
	$(call view_command,$(VIEW_SESSION),flow/view_abstract.tcl,$(VIEW_WORK)/abstract.log)
	DEF_FILE=$(LAYOUT_DIR)/final.def SPEF_FILE=$(VIEW_WORK)/extracted.spef openroad -exit -no_init -threads $(FLOW_THREADS) \
	  scripts/extract_spef.tcl > $(VIEW_WORK)/extraction.log 2>&1 || { tail -5 $(VIEW_WORK)/extraction.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do $(MAKE) --no-print-directory view-corner-$$corner || exit 1; done
	for mode in $(VIEW_MODES); do \
	  $(call view_command,$(VIEW_SESSION) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/image_verifier_slow.spef VIEW_FILE=$(VIEWS_DIR)/image_verifier_$$mode.sdc,flow/views.tcl,$(VIEW_WORK)/$$mode.log); \
	done
	cp doc/hand_off.rst $(VIEWS_DIR)/README.rst
	ls -l $(VIEWS_DIR)
	$(MAKE) --no-print-directory check-views

# Parasitics of one corner, then a timing model for each mode on them
view-corner-%:
	sed '0,/^\*C_UNIT /s/^\*C_UNIT .*/*C_UNIT $(VIEW_CAP_UNIT_$*) PF/' $(VIEW_WORK)/extracted.spef > $(VIEWS_DIR)/image_verifier_$*.spef
	grep -q '^\*C_UNIT $(VIEW_CAP_UNIT_$*) PF$$' $(VIEWS_DIR)/image_verifier_$*.spef \
	  || { echo "FAIL image_verifier_$*.spef has no capacitance unit"; exit 1; }
	for mode in $(VIEW_MODES); do \
	  $(call view_command,$(VIEW_SESSION) VIEW_CORNER=$* VIEW_MODE=$$mode VIEW_SDC=constraints/views.sdc \
	    VIEW_SPEF=$(VIEWS_DIR)/image_verifier_$*.spef VIEW_FILE=$(VIEWS_DIR)/image_verifier_$${mode}_$*.lib,flow/views.tcl,$(VIEW_WORK)/$${mode}_$*.log); \
	done

# READ-BACK OF THE VIEWS
# Each view is read by the tool that consumes it. readback.txt keeps what was read and what matched.

# Words: LEF, netlist
lef_check = LEF_FILE=$(1) NETLIST_FILE=$(2) DEF_FILE=$(LAYOUT_DIR)/final.def openroad -no_init -exit scripts/check_view_lef.tcl
# Words: Liberty, netlist, SDC, corner
liberty_check = LIBERTY_FILE=$(1) NETLIST_FILE=$(2) SDC_FILE=$(3) VIEW_CORNER=$(4) sta -no_init -exit scripts/check_view_liberty.tcl
# Words: SPEF, netlist, corner
spef_check = SPEF_FILE=$(1) NETLIST_FILE=$(2) VIEW_CORNER=$(3) sta -no_init -exit scripts/check_view_spef.tcl

# Words: name, command. A check passes with a zero exit and its PASS line, and its own lines go to the record.
view_readback = echo "== $(1)" >> $(VIEWS_DIR)/readback.txt; \
  { $(2); } > $(VIEW_WORK)/read_$(1).log 2>&1 && grep -q "^PASS" $(VIEW_WORK)/read_$(1).log || failed="$$failed $(1)"; \
  grep "^\(read\|match\|note\|FAIL\|PASS\)" $(VIEW_WORK)/read_$(1).log >> $(VIEWS_DIR)/readback.txt; \
  tail -1 $(VIEW_WORK)/read_$(1).log

check-views:
	@mkdir -p $(VIEW_WORK)
	@{ echo "Read-back of the views in $(VIEWS_DIR), from $(LAYOUT_DIR)"; openroad -version | sed 's/^/openroad /'; \
	  sta -version | sed 's/^/sta /'; } > $(VIEWS_DIR)/readback.txt
	@failed=""; \
	$(call view_readback,gds,cmp $(VIEWS_DIR)/image_verifier.gds $(LAYOUT_DIR)/final.gds && \
	  echo "match image_verifier.gds equals $(LAYOUT_DIR)/final.gds (sha256 $$(sha256sum < $(VIEWS_DIR)/image_verifier.gds | cut -d' ' -f1))" && \
	  echo "PASS GDS $(VIEWS_DIR)/image_verifier.gds"); \
	$(call view_readback,lef,$(call lef_check,$(VIEWS_DIR)/image_verifier.lef,$(VIEWS_DIR)/image_verifier.v)); \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    $(call view_readback,liberty_$${mode}_$$corner,$(call liberty_check,$(VIEWS_DIR)/image_verifier_$${mode}_$$corner.lib,$(VIEWS_DIR)/image_verifier.v,$(VIEWS_DIR)/image_verifier_$$mode.sdc,$$corner)); \
	  done; \
	  $(call view_readback,spef_$$corner,$(call spef_check,$(VIEWS_DIR)/image_verifier_$$corner.spef,$(VIEWS_DIR)/image_verifier.v,$$corner)); \
	done; \
	if [ -n "$$failed" ]; then echo "VIEWS FAIL:$$failed" | tee -a $(VIEWS_DIR)/readback.txt; exit 1; fi; \
	echo "VIEWS PASS" | tee -a $(VIEWS_DIR)/readback.txt

# Every broken copy of a view must fail its read-back with its own finding; check-views passes the views themselves
VIEW_CASES = $(CASES)/views

# Words: case name, view, copy. The copy must differ from the view.
view_case = sed -f tests/cases/$(1).sed $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "FAIL $(1): the case does not change $(2)"; exit 1; }

test-view-checks:
	@mkdir -p $(VIEW_CASES)
	@for case in view_lef_pin_removed view_lef_direction_flipped view_lef_tap_moved view_lef_metal3_open view_lef_top_metal_blocked; do \
	  $(call view_case,$$case,$(VIEWS_DIR)/image_verifier.lef,$(VIEW_CASES)/$$case.lef); \
	done
	@$(call expect_failure,view_lef_pin_removed,$(call lef_check,$(VIEW_CASES)/view_lef_pin_removed.lef,$(VIEWS_DIR)/image_verifier.v),port camera_data[0] of the netlist has no pin)
	@$(call expect_failure,view_lef_direction_flipped,$(call lef_check,$(VIEW_CASES)/view_lef_direction_flipped.lef,$(VIEWS_DIR)/image_verifier.v),pin defect_valid is INPUT in the LEF and OUTPUT in the netlist)
	@$(call expect_failure,view_lef_tap_moved,$(call lef_check,$(VIEW_CASES)/view_lef_tap_moved.lef,$(VIEWS_DIR)/image_verifier.v),on TopMetal2 has 0 pin shapes in the LEF)
	@$(call expect_failure,view_lef_metal3_open,$(call lef_check,$(VIEW_CASES)/view_lef_metal3_open.lef,$(VIEWS_DIR)/image_verifier.v),Metal3 is open over)
	@$(call expect_failure,view_lef_top_metal_blocked,$(call lef_check,$(VIEW_CASES)/view_lef_top_metal_blocked.lef,$(VIEWS_DIR)/image_verifier.v),10 supply taps lie under a TopMetal2 obstruction)
	@for case in view_lib_port_renamed view_lib_direction_flipped view_lib_arcs_removed; do \
	  $(call view_case,$$case,$(VIEWS_DIR)/image_verifier_func_slow.lib,$(VIEW_CASES)/$$case.lib); \
	done
	@$(call expect_failure,view_lib_port_renamed,$(call liberty_check,$(VIEW_CASES)/view_lib_port_renamed.lib,$(VIEWS_DIR)/image_verifier.v,$(VIEWS_DIR)/image_verifier_func.sdc,slow),port defect_valid of the netlist is missing from the model)
	@$(call expect_failure,view_lib_direction_flipped,$(call liberty_check,$(VIEW_CASES)/view_lib_direction_flipped.lib,$(VIEWS_DIR)/image_verifier.v,$(VIEWS_DIR)/image_verifier_func.sdc,slow),port camera_valid is output in the model and input in the netlist)
	@$(call expect_failure,view_lib_arcs_removed,$(call liberty_check,$(VIEW_CASES)/view_lib_arcs_removed.lib,$(VIEWS_DIR)/image_verifier.v,$(VIEWS_DIR)/image_verifier_func.sdc,slow),port camera_data[0] has no hold or setup arc)
	@python3 tests/cases/view_spef_net_removed.py $(VIEWS_DIR)/image_verifier_slow.spef $(VIEW_CASES)/view_spef_net_removed.spef
	@$(call expect_failure,view_spef_net_removed,$(call spef_check,$(VIEW_CASES)/view_spef_net_removed.spef,$(VIEWS_DIR)/image_verifier.v,slow),1 drivers of loaded nets are not annotated)
	@rm -f $(VIEW_CASES)/view_spef_net_removed.spef

# Supply figures of the last sign-off run, the own current density and clock trunk reports, for the hand-off.
# The own checks judge the last two; here their reports are kept with their verdicts.
SIGNOFF_RUN := build/signoff/image_verifier

power-reports:
	@[ -f $(SIGNOFF_RUN)/report.json ] || { echo "FAIL $(SIGNOFF_RUN)/report.json is missing: run the sign-off first"; exit 1; }
	mkdir -p $(VIEWS_DIR)/power
	python3 scripts/power_summary.py $(SIGNOFF_RUN)/report.json > $(VIEWS_DIR)/power/summary.txt
	cp $(SIGNOFF_RUN)/ir/VDD.log $(SIGNOFF_RUN)/ir/VSS.log $(VIEWS_DIR)/power/
	python3 scripts/check_supply_em.py $(SIGNOFF_RUN)/ir $(LAYOUT_DIR)/final.def --power $(SIGNOFF_RUN)/power/instances.tsv > $(VIEWS_DIR)/power/current_density.txt 2>&1 \
	  && echo "current density: pass" >> $(VIEWS_DIR)/power/summary.txt \
	  || echo "current density: FAIL, see current_density.txt" >> $(VIEWS_DIR)/power/summary.txt
	python3 scripts/check_clock_trunks.py $(LAYOUT_DIR)/final.def > $(VIEWS_DIR)/power/clock_trunks.txt 2>&1 \
	  && echo "clock trunk rule: pass" >> $(VIEWS_DIR)/power/summary.txt \
	  || echo "clock trunk rule: FAIL, see clock_trunks.txt" >> $(VIEWS_DIR)/power/summary.txt
	cat $(VIEWS_DIR)/power/summary.txt

# LAYOUT CHECKS

REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/$(TOP)/base

picture: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(LAYOUT_DIR)/placed.png openroad -exit -no_init flow/picture.tcl

congestion: $(LAYOUT_DIR)/placed.odb
	$(call congestion_command,$<,$(LAYOUT_DIR)/placed_congestion.rpt,$(LAYOUT_DIR)/placed_congestion.log)

clock-report: $(LAYOUT_DIR)/cts.odb
	$(call clock_report_command,$<,$(LAYOUT_DIR)/clock_report.txt)
	grep -A7 "^CORNER" $(LAYOUT_DIR)/clock_report.txt | grep "CORNER\|^Clock\|latency$$\|skew$$"

check-floorplan:
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/placed.def

# Macros, supplies, wires, router violations, constraints and slack of the routed layout
check-route: advance
	$(call route_check_command,$(LAYOUT_DIR)/advance.odb,$(LAYOUT_DIR)/route_check.txt,$(LAYOUT_DIR)/route_setup.txt,$(LAYOUT_DIR)/route_check.log)
	python3 flow/check_route.py --summary $(LAYOUT_DIR)/route_check.txt --setup $(LAYOUT_DIR)/route_setup.txt \
	  --log $(LAYOUT_DIR)/route_check.log --drc $(REPORTS)/5_route_drc.rpt

# The last repaired netlist against the synthesized netlist register by register, and that against the RTL
equivalence: advance
	SYNTHESIZED=$(NETLIST) $(call equiv_command,$(LAYOUT_DIR)/advance.v,$(SYNTH_DIR)/stages,build/equivalence,$(FILE_LIST))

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
	python3 flow/check_route.py --summary tests/cases/routed_reference.txt --setup tests/cases/routed_quiet.txt \
	  --log tests/cases/routed_quiet.txt --drc tests/cases/routed_quiet.txt $(ROUTED_CHECK_OPTIONS) \
	  > build/check_routed_reference.log || { cat build/check_routed_reference.log; exit 1; }
	@for case in routed_hold_miss routed_setup_beyond; do \
	  if python3 flow/check_route.py --summary tests/cases/$$case.txt --setup tests/cases/routed_quiet.txt \
	       --log tests/cases/routed_quiet.txt --drc tests/cases/routed_quiet.txt $(ROUTED_CHECK_OPTIONS) \
	       > build/check_case.log 2>&1; then \
	    echo "FAIL $$case: the routed check passed a slack miss that signoff/pending does not list"; exit 1; \
	  elif ! grep -q "^FAIL image_verifier:slack:" build/check_case.log; then \
	    echo "FAIL $$case: the routed check did not report the slack miss"; cat build/check_case.log; exit 1; \
	  else \
	    echo "ok   $$case: $$(grep '^FAIL image_verifier:slack:' build/check_case.log | head -1)"; \
	  fi; \
	done

early: $(LAYOUT_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# SIGN-OFF
# Every stage is rebuilt from the sources, so the layout cannot be older than the RTL.

# SIGNOFF_ARGS passes options to the sign-off command, such as --record -j 8 for a release run.
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR)
	$(MAKE) --no-print-directory final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks run beside the layout. Once placed, the layout's checks run on two cores beside the
# routing on eight. Each layout step is made with -j 1, since the stock flow's steps must not run side by side.
CI_FUNCTION_THREADS ?= 5
CI_FLOW_THREADS ?= 8
CI_CHECK_THREADS ?= 2
CI_ROUTE_STEP = $(MAKE) --no-print-directory -j 1 FLOW_THREADS=$(CI_FLOW_THREADS)
CI_CHECK_STEP = $(MAKE) --no-print-directory -j 1 FLOW_THREADS=$(CI_CHECK_THREADS)

.PHONY: ci-placed ci-routed ci-early check-routed equivalence-synth equivalence-routed release-checks

ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out build/ci/function

ci-layout:
	$(CI_ROUTE_STEP) place
	$(MAKE) --no-print-directory -j 2 ci-placed ci-routed

ci-placed:
	$(CI_CHECK_STEP) equivalence-synth
	$(CI_CHECK_STEP) check-floorplan
	$(CI_CHECK_STEP) test-checks
	$(CI_CHECK_STEP) test-own-checks
	$(CI_CHECK_STEP) ci-early

ci-routed:
	$(CI_ROUTE_STEP) route
	$(CI_ROUTE_STEP) check-routed
	$(CI_ROUTE_STEP) equivalence-routed

# The early run starts a timing session for every mode and corner unless -j bounds it
ci-early: $(LAYOUT_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(FLOW_THREADS)

# The routed layout before the ECO. Its setup slack is the ECO's to mend, so a setup miss down to the figure of
# the pending row routed-slack, less the margin, counts under that row. A hold miss fails.
ROUTED_SETUP_MARGIN = 0.1
ROUTED_CHECK_OPTIONS = --setup-pending routed-slack --setup-margin $(ROUTED_SETUP_MARGIN)

check-routed: route
	$(call route_check_command,$(LAYOUT_DIR)/routed.odb,$(LAYOUT_DIR)/routed_check.txt,$(LAYOUT_DIR)/routed_setup.txt,$(LAYOUT_DIR)/routed_check.log)
	python3 flow/check_route.py --summary $(LAYOUT_DIR)/routed_check.txt --setup $(LAYOUT_DIR)/routed_setup.txt \
	  --log $(LAYOUT_DIR)/routed_check.log --drc $(REPORTS)/5_route_drc.rpt $(ROUTED_CHECK_OPTIONS)

# The synthesized netlist against the RTL, and the routed netlist through it, scan held off
equivalence-synth: synth
	$(call equiv_command,$(NETLIST),$(SYNTH_DIR)/stages,build/equivalence_synth,$(FILE_LIST))

equivalence-routed: route
	SYNTHESIZED=$(NETLIST) $(call equiv_command,$(LAYOUT_DIR)/routed.v,$(SYNTH_DIR)/stages,build/equivalence_routed,$(FILE_LIST))

# The layout after the ECO, checked before a release
release-checks:
	$(MAKE) --no-print-directory -j 1 check-route; status=$$?; \
	$(MAKE) --no-print-directory -j 1 equivalence || status=1; \
	exit $$status

versions:
	@$(tool_versions)

print-tools:
	@echo $(TOOLS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR)
