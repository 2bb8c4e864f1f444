SYNTH_TOOL := gatesyn
ROUTER_TOOL := /usr/local/bin/laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOLS := $(SYNTH_TOOL) $(ROUTER_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# SYNTHESIS
# Words: netlist, SDC, file list.
synth_command = $(SYNTH_TOOL) tools/synth.tcl $(TOP) $(1) $(2) $(3) $(THREADS)

# LAYOUT
# The stock flow runs every stage with the router in place of OpenROAD.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
  PROJECT_ROOT=$(PROJECT_ROOT) BLOCK_NETLIST=$(NETLIST) NUM_CORES=$(FLOW_THREADS) \
  OPENROAD_EXE=$(ROUTER_TOOL)

# Words: database in, DEF out. The router's database is read by no other tool, so each stage also leaves a DEF.
def_command = ODB_FILE=$(1) DEF_FILE=$(2) $(ROUTER_TOOL) -exit -no_init flow/write_def.tcl

# Words: database in, congestion report out, log. The router's GRT-9012 note sums up the overflow.
congestion_command = ODB_FILE=$(1) REPORT_FILE=$(2) PROJECT_ROOT=$(PROJECT_ROOT) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  $(ROUTER_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/congestion.tcl > $(3) 2>&1 && \
  { grep -h "GRT-9012\|GRT-0115" $(3) || echo "no congestion reported"; }

# SIMULATION
sim_command = $(SIM_TOOL) sim -f $(1) --top $(BENCH_TOP) --seed $(2) $(3)

# TOOL VERSIONS
tool_versions = $(SYNTH_TOOL) --version; $(ROUTER_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version
