SYNTH_TOOL := gatesyn
ROUTER_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOLS := $(SYNTH_TOOL) $(ROUTER_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# SYNTHESIS
# Words: netlist, SDC, file list, folder for the inner stages.
synth_command = $(SYNTH_TOOL) tools/synth.tcl $(TOP) $(1) $(2) $(3) $(THREADS) $(4)

# LAYOUT
# The stock flow runs every stage with the router in place of OpenROAD.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
  PROJECT_ROOT=$(PROJECT_ROOT) BLOCK_NETLIST=$(NETLIST) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(ROUTER_TOOL) TREE_ARGS="$(TREE_ARGS)"

# The tree builder trades skew for slack unless it is bounded
TREE_ARGS = -max_skew 0.2

# Words: routed database in, database out, prefix of the log and reports, script. The run fails if the
# last detailed routing of the script left a violation, or if it neither routed nor said "Nothing to route".
eco_command = ODB_FILE=$(1) OUT_ODB=$(2) REPORT_PREFIX=$(3) PROJECT_ROOT=$(PROJECT_ROOT) \
  $(ROUTER_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(4) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }; \
  if grep -q "^Nothing to route" $(3).log && ! grep -q "DRT-0199" $(3).log; then :; else \
  last=$$(grep "DRT-0199" $(3).log | tail -1 | sed 's/.*= *\([0-9]*\).*/\1/'); \
  [ "$$last" = "0" ] || { echo "FAIL the ECO's routing ended with '$$last' violations"; exit 1; }; fi

# Words: database in, DEF out. The router's database is read by no other tool, so each stage also leaves a DEF.
def_command = ODB_FILE=$(1) DEF_FILE=$(2) $(ROUTER_TOOL) -exit -no_init flow/write_def.tcl

# Words: database in, netlist out, without filler cells.
netlist_command = ODB_FILE=$(1) NETLIST_FILE=$(2) $(ROUTER_TOOL) -exit -no_init flow/write_netlist.tcl

# Words: routed database, summary out, constraint check out, log. The log also keeps the SDC's warnings.
route_check_command = ODB_FILE=$(1) SUMMARY_FILE=$(2) SETUP_FILE=$(3) SPEF_FILE=$(basename $(1)).spef PROJECT_ROOT=$(PROJECT_ROOT) \
  $(ROUTER_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/check_route.tcl > $(4) 2>&1

# Words: database, report out. Latency and skew of both trees at both corners.
clock_report_command = ODB_FILE=$(1) PROJECT_ROOT=$(PROJECT_ROOT) \
  $(ROUTER_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/clock_report.tcl > $(2) 2>&1

# Words: database in, congestion report out, log. The router's GRT-9012 note sums up the overflow.
congestion_command = ODB_FILE=$(1) REPORT_FILE=$(2) PROJECT_ROOT=$(PROJECT_ROOT) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  $(ROUTER_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/congestion.tcl > $(3) 2>&1 && \
  { grep -h "GRT-9012\|GRT-0115" $(3) || echo "no congestion reported"; }

# HAND-OFF VIEWS
# Words: settings of the session, script, log. Every view script has a session of its own.
view_command = $(1) PROJECT_ROOT=$(PROJECT_ROOT) \
  $(ROUTER_TOOL) -exit -no_init -threads $(FLOW_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# EQUIVALENCE
# Words: netlist, folder of the inner stages of synthesis, work folder, file list. Only exit 0 is a proof.
equiv_command = THREADS=$(FLOW_THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4)

# SIMULATION
sim_command = $(SIM_TOOL) sim -f $(1) --top $(BENCH_TOP) --seed $(2) $(3)

# TOOL VERSIONS
tool_versions = $(SYNTH_TOOL) --version; $(ROUTER_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
