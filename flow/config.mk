export DESIGN_NAME = image_verifier
export DESIGN_NICKNAME = image_verifier
export PLATFORM = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SIZES = 512x64 256x64 512x32 256x32
SRAM_NAMES = $(foreach size,$(SRAM_SIZES),RM_IHPSG13_1P_$(size)_c2_bm_bist)

# NETLIST AND CONSTRAINTS

export SYNTH_NETLIST_FILES = $(BLOCK_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# LIBRARIES

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# One plain flop remains, so that the floorplan can turn every register into the scan flop
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1

# FLOORPLAN
# The outline sets every other position: macros, keep-out, pins and taps scale with it.

# 1.4:1 at just under the 7 mm2 that the requirements allow, which the final cells of release 1.6 need for
# the 62% target (run record release-1.6)
export DIE_WIDTH = 3130
export DIE_HEIGHT = 2236
export CORE_INSET = 10.08
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(shell awk "BEGIN { print $(DIE_WIDTH) - $(CORE_INSET), $(DIE_HEIGHT) - $(CORE_INSET) }")

export MAKE_TRACKS = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_taps.tcl

# PLACEMENT

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/sram_read_registers.tcl
export PLACE_DENSITY = 0.60
# Timing-driven placement keeps each read register at its SRAM, whose access takes 6.8 ns of the 7.8 ns period
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/place_report.tcl

# CLOCK TREE
# Buffers only, so that the macros' gates can be moved up the tree without a change of polarity. A distance
# between buffers made the tree 25 to 35 levels deep and 3.2 ns long, so the builder picks its own.
# The tree is built without rules on its nets, and flow/clock_tree.tcl gives them after repair, because repair
# on a tree that already carries them can stop the flow.

export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -apply_ndr none \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $(TREE_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/clock_tree.tcl

# ROUTING

export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl

# The kit's SRAM views carry antenna areas, so the router's own repair covers the nets at their pins
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0

# REPORTS

export SKIP_REPORT_METRICS = 1
