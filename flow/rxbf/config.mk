export DESIGN_NAME = rxbf
export DESIGN_NICKNAME = rxbf
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../scripts)

# DESIGN INPUTS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
# The tree step reads the SDC again, when SDC_FILE is no longer set.
export DESIGN_SDC = $(TOP_SDC)

# The partitions come in as the views written from the placed partition, one
# Liberty file a corner.
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(QUAD_VIEWS)/rxbf_quad.lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(QUAD_VIEWS)/rxbf_quad_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(QUAD_VIEWS)/rxbf_quad_fast.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(QUAD_GDS)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# RUN
export NUM_CORES = 4
export OR_SEED = 1789
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline_top.tcl
export DIE_ASPECT = 1.25
export CHANNEL_WIDTH = 40
# The north strip holds the top's logic at 0.56 after the tree and its repairs,
# and the south strip the four streams' three register stages under their pins;
# the die keeps its aspect, and the west and east gaps take up the width.
export NORTH_STRIP = 400
export SOUTH_STRIP = 75.6
export OUTLINE_MARGIN = 7.56
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export MACRO_PLACE_HALO = 0 0
export SRAM_KEEPOUT = 6 12
export MACRO_ORIENTATIONS = R0 MX MY
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/anchors_top.tcl

# GRID AND SCAN
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_top_done.tcl
export SCAN_CHAINS = clk_core clk_core clk_core clk_core clk_sys clk_cfg
# Chains 0 to 3 and 5 pass through the partitions, which the RTL joins. The top's
# flops of each such chain are stitched from its scan pin to the first partition
# pin and from the last partition pin back to its scan pin.
export SCAN_TAILS = u_quad2/scan_in[0] u_quad0/scan_in[0] u_quad1/scan_in[0] u_quad3/scan_in[0] - u_quad2/scan_in[3]
export SCAN_HEADS = u_quad2/scan_out[2] u_quad0/scan_out[2] u_quad1/scan_out[2] u_quad3/scan_out[2] - u_quad3/scan_out[3]
export SCAN_BLOCK_CHAINS = $(QUAD_CHAINS)

# PLACE
# The crossing nets keep to the upper layers in every step that repairs.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/crossing_nets.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/crossing_nets.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/crossing_nets.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done_top.tcl
# The placed loads share tie cells in that hook; a separation above zero keeps
# repair_design from merging those again.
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
# meets a buffer first; it had put the clk_sys reset synchronizer on the bare
# port.
export SKIP_BUFFER_REMOVAL = 1
# Sign-off's maximum RC found up to 12% more load on the channels' long wires
# than the estimates that repair works from.
export CAP_MARGIN = 15

# CLOCK TREE
# The kit's fanout limit of eight binds the tree's leaves too. The first hook
# lays the clk_core trunk and branches and names the nets that get trees.
export CTS_CLUSTER_SIZE = 8
# Clusters of 60 um held four or five registers under each leaf buffer; at
# 100 um they fill towards the limit of eight, with fewer levels.
export CTS_CLUSTER_DIAMETER = 100
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/tree_top_prepare.tcl
# Timing is repaired once the port budgets follow the tree, in the step's last hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_top_done.tcl

# ROUTE AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_top.tcl
# About 75 gcell edges, under the stream pins in the south strip and at the
# north mouth of the vertical channel, stay a track or two over after 200
# rounds; the detailed router takes them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 200 -allow_congestion -verbose
# Decap cells break the kit's Metal1 spacing rule next to the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
