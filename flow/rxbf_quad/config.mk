export DESIGN_NAME = rxbf_quad
export DESIGN_NICKNAME = rxbf_quad
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

# DESIGN INPUTS
export SYNTH_NETLIST_FILES = $(QUAD_NETLIST)
export SDC_FILE = $(QUAD_SDC)
# The tree step reads the SDC again, when SDC_FILE is no longer set.
export DESIGN_SDC = $(QUAD_SDC)

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# RUN
export NUM_CORES = 4
export OR_SEED = 1789
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline_quad.tcl
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_ASPECT = 0.68
export OUTLINE_MARGIN = 7.56
# Release 1.0's core, which the outline keeps; the utilization and aspect above
# sized it.
export OUTLINE_CORE = 1605.12 1092.42
# Synthesis buffered for its own estimate of the wires; placement buffers again
# from real distances, and the floorplan skips a slow repair of the old buffers.
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_quad.tcl
export MACRO_PLACE_HALO = 0 0
export SRAM_KEEPOUT = 6 12
export MACRO_ORIENTATIONS = R0 MX
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/anchors_quad.tcl

# GRID AND SCAN
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_quad.tcl
export SCAN_CHAINS = clk_core clk_core clk_core clk_cfg

# PLACE
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
# The placed loads share tie cells in the last hook; a separation above zero
# keeps repair_design from merging those again.
export TIE_SEPARATION = 1
# The SDC's hold uncertainty is the specification's 50 ps. The repair margins
# cover only what a stage's wires miss against sign-off's extraction: some on
# the placed estimate of the tree step, a little on the routed and extracted
# design. The global route step mends only ends that miss, since the routed
# repair follows it.
export TREE_HOLD_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = -0.001
export ROUTED_HOLD_SLACK_MARGIN = 0.03
# Setup repair keeps every buffer, so that each switching input port still
# meets a buffer first; it had put the reset synchronizer on the bare port.
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# The kit's fanout limit of eight binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
# Clusters of 60 um held four or five registers under each leaf buffer; at
# 100 um they fill towards the limit of eight, with fewer levels.
export CTS_CLUSTER_DIAMETER = 100
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tree_prepare.tcl
# The SRAMs are clocked this far ahead of the mean of the flops.
export SRAM_CLOCK_LEAD = 0.10
# Timing is repaired once the port budgets follow the tree, in the step's last hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_done.tcl

# ROUTE AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_quad.tcl
# Decap cells break the kit's Metal1 spacing rule next to the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
