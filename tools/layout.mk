LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr

QUAD_NETLIST ?= $(LAYOUT_ROOT)/build/rxbf_quad/synth.v
QUAD_SDC ?= $(LAYOUT_ROOT)/constraints/rxbf_quad.func.sdc
TOP_NETLIST ?= $(LAYOUT_ROOT)/build/rxbf/synth.v
TOP_SDC ?= $(LAYOUT_ROOT)/constraints/rxbf.func.sdc

LAYOUT_WORK := $(LAYOUT_ROOT)/build/layout
QUAD_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/rxbf_quad/base
TOP_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/rxbf/base
QUAD_VIEWS := $(LAYOUT_WORK)/views/rxbf_quad
QUAD_GDS := $(QUAD_RESULTS)/6_final.gds

# laypnr's hold repair pads ends that meet the margin narrowly unless told to
# mend only the ends that miss it; the margins themselves are in the configs.
HOLD_REPAIR_ARGS := -hold_missed_only

# laypnr takes the flow's OpenROAD commands; four threads and one seed for every run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	WORK_HOME=$(LAYOUT_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=4 \
	QUAD_NETLIST=$(abspath $(QUAD_NETLIST)) QUAD_SDC=$(abspath $(QUAD_SDC)) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
	QUAD_VIEWS=$(QUAD_VIEWS) QUAD_GDS=$(QUAD_GDS) QUAD_CHAINS=$(QUAD_RESULTS)/scan_chains.json \
	HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)
ORFS_QUAD = $(ORFS) DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/rxbf_quad/config.mk \
	-o $(QUAD_RESULTS)/1_2_yosys.v -o $(QUAD_RESULTS)/1_2_yosys.sdc
# laypnr's tree builder takes the top leaves' share of the skew as its bound,
# and its own layer ranges keep the partition crossings up on TopMetal1.
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(LAYOUT_ROOT)/flow/rxbf/config.mk \
	TOP_TREE_ARGS='-max_skew 0.1' CROSSING_LAYERS_TCL=$(LAYOUT_ROOT)/tools/crossing_layers.tcl \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# DEF beside each stage's database, for sign-off and pictures.
define stage_defs
	for odb in $(1)/[1-3]_*.odb; do \
		def=$${odb%.odb}.def; \
		if [ ! -f $$def ] || [ $$odb -nt $$def ]; then \
			STAGE_ODB=$$odb STAGE_DEF=$$def $(LAYPNR) -no_init -threads 4 -exit \
				$(LAYOUT_ROOT)/flow/scripts/stage_def.tcl > $${odb%.odb}.def.log 2>&1 || exit 1; \
		fi; \
	done
endef

.PHONY: layout-quad-place layout-top-place layout-quad-detail layout-top-detail layout-quad-views layout-pictures \
	layout-quad-final layout-quad-final-views \
	layout-quad-from layout-top-from layout-top-global layout-top-final check-floorplan check-floorplan-top check-floorplan-bad

# NETLISTS
# A new netlist or SDC restarts its level from the first stage.
$(QUAD_RESULTS)/1_2_yosys.v: $(QUAD_NETLIST) $(QUAD_SDC)
	mkdir -p $(@D)
	rm -f $(QUAD_RESULTS)/[1-6]_*.odb $(QUAD_RESULTS)/[1-6]_*.def
	cp -p $(QUAD_NETLIST) $@
	cp -p $(QUAD_SDC) $(QUAD_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/[1-6]_*.odb $(TOP_RESULTS)/[1-6]_*.def
	cp -p $(TOP_NETLIST) $@
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# PARTITION THROUGH GLOBAL PLACEMENT
# The checks fail the run on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
layout-quad-place: $(QUAD_RESULTS)/1_2_yosys.v
	$(ORFS_QUAD) $(QUAD_RESULTS)/3_3_place_gp.odb
	$(call stage_defs,$(QUAD_RESULTS))
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
		CHECK_ODB=3_3_place_gp.odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
		CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(abspath $(QUAD_SDC))

# Timing after the placement's electrical repair and legalisation, and after its
# timing repair, beside the global placement that CI judges; then a trial
# global route for congestion.
layout-quad-detail: layout-quad-place
	$(ORFS_QUAD) $(QUAD_RESULTS)/3_place.odb $(QUAD_RESULTS)/3_6_place_repair_timing.odb
	$(call stage_defs,$(QUAD_RESULTS))
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_detail \
		CHECK_ODB=3_place.odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_repair \
		CHECK_ODB=3_6_place_repair_timing.odb
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
		CHECK_ODB=3_6_place_repair_timing.odb

# Restart from a stage, such as make layout-quad-from STAGE=2_4_floorplan_pdn: the
# flow's own rules then redo every later stage.
layout-quad-from:
	rm -f $(QUAD_RESULTS)/$(STAGE).odb
	$(MAKE) -f $(LAYOUT_ROOT)/tools/layout.mk layout-quad-place

# PARTITION TO GDS
# CTS_ARGS replaces the config's tree settings, so it repeats them; the skew bound
# is the partition's share of the block skew, an option of laypnr's tree builder.
QUAD_TREE = 'CTS_ARGS=-sink_clustering_enable -repair_clock_nets -sink_clustering_size $$(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) -max_skew 0.20'

# The ECO stage times the routed partition on extracted wires and repairs what
# still misses; it writes the database that the flow's final report takes.
layout-quad-final: $(QUAD_RESULTS)/1_2_yosys.v
	$(ORFS_QUAD) $(QUAD_TREE) $(QUAD_RESULTS)/5_route.odb $(QUAD_RESULTS)/5_route.sdc
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_QUAD) do-6_final.sdc do-6_report do-gds
	$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_timing.tcl RUN_LOG_NAME_STEM=route_timing \
		CHECK_ODB=6_final.odb CHECK_SDC=6_final.sdc
	$(call stage_defs,$(QUAD_RESULTS))
	$(MAKE) -f $(LAYOUT_ROOT)/tools/layout.mk layout-quad-final-views

layout-quad-final-views: $(QUAD_RESULTS)/6_final.odb
	mkdir -p $(QUAD_VIEWS)
	grep -v '^ *set_driving_cell' $(QUAD_SDC) > $(QUAD_VIEWS)/views.sdc
	for corner in slow typ fast; do \
		$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=final_views_$$corner \
			CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SDC=$(QUAD_VIEWS)/views.sdc VIEW_ODB=6_final.odb || exit 1; \
	done

# PARTITION VIEWS
# One session a corner, from an SDC without the driving cells that name the slow
# library, so that each view has its own corner's delays.
layout-quad-views: $(QUAD_RESULTS)/3_3_place_gp.odb
	mkdir -p $(QUAD_VIEWS)
	grep -v '^ *set_driving_cell' $(QUAD_SDC) > $(QUAD_VIEWS)/views.sdc
	for corner in slow typ fast; do \
		$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SDC=$(QUAD_VIEWS)/views.sdc VIEW_ODB=3_3_place_gp.odb || exit 1; \
	done

# TOP THROUGH GLOBAL PLACEMENT
layout-top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) $(TOP_RESULTS)/3_3_place_gp.odb
	$(call stage_defs,$(TOP_RESULTS))
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing \
		CHECK_ODB=3_3_place_gp.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
		CHECK_ODB=3_3_place_gp.odb CHECK_SDC=$(abspath $(TOP_SDC))

layout-top-detail:
	$(ORFS_TOP) $(TOP_RESULTS)/3_6_place_repair_timing.odb
	$(call stage_defs,$(TOP_RESULTS))
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_detail \
		CHECK_ODB=3_place.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_repair \
		CHECK_ODB=3_6_place_repair_timing.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_trial.tcl RUN_LOG_NAME_STEM=route_trial \
		CHECK_ODB=3_6_place_repair_timing.odb

layout-top-from:
	rm -f $(TOP_RESULTS)/$(STAGE).odb
	$(MAKE) -f $(LAYOUT_ROOT)/tools/layout.mk layout-top-place

# TOP TO GLOBAL ROUTE
# The clock tree step lays the clk_core trunk and branches in its first hook and
# balances the top's branches to the partitions' leaves in its last; the global
# route is then judged for overflow and timing before detailed routing.
layout-top-global: $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) $(TOP_RESULTS)/5_1_grt.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_timing.tcl RUN_LOG_NAME_STEM=global_timing \
		CHECK_ODB=5_1_grt.odb CHECK_SDC=5_1_grt.sdc

# TOP TO GDS
# Detailed routing up to TopMetal1 with diodes beside the partitions' pins and
# fillers; the clock's branches rebalanced and hold repaired on extracted wires;
# the final report and DEF, and the GDS merged with the partitions' and the
# SRAMs'; then timing on the final database.
layout-top-final: $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/clock_eco_top.tcl RUN_LOG_NAME_STEM=6_0_clock_eco
	$(ORFS_TOP) do-6_final.sdc do-6_report do-gds
	$(ORFS_TOP) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_timing.tcl RUN_LOG_NAME_STEM=final_timing \
		CHECK_ODB=6_final.odb CHECK_SDC=6_final.sdc
	$(call stage_defs,$(TOP_RESULTS))

# PICTURES
# The layout viewer draws the placed DEF; openroad's save_image wrote no file here.
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
define picture
	PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(3)" \
		klayout -zz -r $(LAYOUT_ROOT)/flow/scripts/picture.py
endef

layout-pictures:
	mkdir -p $(LAYOUT_ROOT)/runs
	$(call picture,$(QUAD_RESULTS)/3_3_place_gp.def,$(LAYOUT_ROOT)/runs/rxbf_quad-place.png,\
		$(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
	if [ -f $(QUAD_RESULTS)/6_final.def ]; then \
		PICTURE_LAYERS="OUTLINE BLOCKS Metal2 Metal3 Metal4 Metal5 TopMetal1" PICTURE_WIDTH=640 PICTURE_HEIGHT=440 \
			$(call picture,$(QUAD_RESULTS)/6_final.def,$(LAYOUT_ROOT)/runs/rxbf_quad-final.png,\
			$(PLATFORM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef); fi
	if [ -f $(TOP_RESULTS)/6_final.def ]; then \
		PICTURE_LAYERS="OUTLINE BLOCKS Metal2 Metal3 Metal4 Metal5 TopMetal1" PICTURE_WIDTH=800 PICTURE_HEIGHT=640 \
			$(call picture,$(TOP_RESULTS)/6_final.def,$(LAYOUT_ROOT)/runs/rxbf-route.png,\
			$(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(QUAD_VIEWS)/rxbf_quad.lef); fi
	if [ -f $(LAYOUT_WORK)/results/ihp-sg13g2/rxbf/saturation/6_final.def ]; then \
		PICTURE_LAYERS="OUTLINE BLOCKS Metal2 Metal3 Metal4 Metal5 TopMetal1" PICTURE_WIDTH=800 PICTURE_HEIGHT=640 \
			$(call picture,$(LAYOUT_WORK)/results/ihp-sg13g2/rxbf/saturation/6_final.def,$(LAYOUT_ROOT)/runs/rxbf_saturation-route.png,\
			$(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(QUAD_VIEWS)/rxbf_quad.lef); fi
	if [ -f $(TOP_RESULTS)/3_3_place_gp.def ]; then \
		PICTURE_LAYERS="OUTLINE CELLS BLOCKS PLACEMENT_BLK Metal3.PIN Metal4.PIN" $(call picture,$(TOP_RESULTS)/3_3_place_gp.def,$(LAYOUT_ROOT)/runs/rxbf-place.png,\
			$(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(QUAD_VIEWS)/rxbf_quad.lef); fi

# FLOORPLAN CHECK
check-floorplan:
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --level rxbf_quad \
		--def $(QUAD_RESULTS)/3_3_place_gp.def --chains $(QUAD_RESULTS)/scan_chains.json \
		--config $(LAYOUT_ROOT)/flow/rxbf_quad/config.mk --outline $(LAYOUT_WORK)/reports/ihp-sg13g2/rxbf_quad/base/outline.json

check-floorplan-top:
	python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --level rxbf \
		--def $(TOP_RESULTS)/3_3_place_gp.def --chains $(TOP_RESULTS)/scan_chains.json \
		--config $(LAYOUT_ROOT)/flow/rxbf/config.mk --outline $(LAYOUT_WORK)/reports/ihp-sg13g2/rxbf/base/outline.json \
		--lef $(QUAD_VIEWS)/rxbf_quad.lef

# The small bad case must fail the check; this target passes only if it does.
check-floorplan-bad:
	! python3 $(LAYOUT_ROOT)/scripts/check_floorplan.py --level rxbf_quad \
		--def $(LAYOUT_ROOT)/tests/cases/floorplan_bad/placed.def \
		--chains $(LAYOUT_ROOT)/tests/cases/floorplan_bad/scan_chains.json \
		--config $(LAYOUT_ROOT)/flow/rxbf_quad/config.mk \
		--outline $(LAYOUT_ROOT)/tests/cases/floorplan_bad/outline.json

# ECO RELEASE 1.2
# The patched top is built on release 1.1's routed top, whose final DEF must be
# the released one: the patch between the two netlists is copied into that
# database and routed again where it changed, the final report and GDS follow,
# and the final netlist is checked against the patched one.
# Synthesis's own name for the patched netlist, where its make file is read, so
# that make builds it.
ECO_TOP_PATCHED ?= $(or $(ECO_TOP_NETLIST),$(LAYOUT_ROOT)/build/eco/rxbf/synth.v)
ECO_VARIANT := saturation
ECO_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/rxbf/$(ECO_VARIANT)
ECO_LOGS := $(LAYOUT_WORK)/logs/ihp-sg13g2/rxbf/$(ECO_VARIANT)
ECO_CELLS := --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(QUAD_VIEWS)/rxbf_quad.lef
ORFS_ECO = $(ORFS_TOP) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: layout-eco

# eco-start, in the Makefile, checks the start against run release-1.1. The
# repair rounds on sign-off's parasitics read the partition's whole run and its
# views with reset arcs (make signoff-run-quad layout-quad-reset-views).
ECO_REPAIR_RUNS := $(LAYOUT_ROOT)/build/signoff-eco-repair

layout-eco: eco-start $(ECO_TOP_PATCHED) $(TOP_NETLIST)
	test -f $(SIGNOFF_QUAD_OUT)/report.json || { echo "layout-eco: no partition run in $(SIGNOFF_QUAD_OUT)"; exit 1; }
	test -f $(QUAD_RESET_VIEWS)/rxbf_quad.lef || { echo "layout-eco: no partition views in $(QUAD_RESET_VIEWS)"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/eco_repair_*.txt
	set -o pipefail; python3 $(LAYOUT_ROOT)/scripts/eco_patch.py --frozen $(TOP_NETLIST) --patched $(ECO_TOP_PATCHED) \
		--routed $(TOP_RESULTS)/6_final.v $(ECO_CELLS) \
		--out $(ECO_RESULTS)/eco_patch.json --tcl $(ECO_RESULTS)/eco_patch.tcl 2>&1 | tee $(ECO_LOGS)/6_0_eco_patch.log
	$(ORFS_ECO) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START_VARIANT=base ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl ECO_START_CHAINS=$(TOP_RESULTS)/scan_chains.json
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	for round in 1 2 3; do \
		$(SIGNOFF) run signoff/rxbf_saturation.toml -D quad_run=$(SIGNOFF_QUAD_OUT) --only parasitics \
			--out $(ECO_REPAIR_RUNS)/round$$round > $(ECO_LOGS)/6_0_eco_parasitics_$$round.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/6_0_eco_parasitics_$$round.log; exit 1; }; \
		$(ORFS_ECO) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/eco_signoff_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair_$$round \
			ECO_REPAIR_ROUND=$$round ECO_SIGNOFF_PARASITICS=$(abspath $(ECO_REPAIR_RUNS))/round$$round/parasitics || exit 1; \
		grep -q '^missed 0$$' $(ECO_RESULTS)/eco_repair_$$round.txt && break; \
		[ $$round -lt 3 ] || { echo "layout-eco: ECO ends still miss hold on sign-off's parasitics after 3 rounds"; exit 1; }; \
		cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && $(ORFS_ECO) do-6_report do-gds || exit 1; \
	done
	set -o pipefail; python3 $(LAYOUT_ROOT)/scripts/eco_patch.py --patched $(ECO_TOP_PATCHED) $(ECO_CELLS) \
		--layout $(ECO_RESULTS)/6_final.v 2>&1 | tee $(ECO_LOGS)/6_final_eco_check.log
	$(ORFS_ECO) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/route_timing.tcl RUN_LOG_NAME_STEM=final_timing \
		CHECK_ODB=6_final.odb CHECK_SDC=6_final.sdc
# PARTITION VIEWS WITH RESET ARCS
# For tools/layout.mk, after layout-quad-final-views. Release 1.2's top reads
# these in place of QUAD_VIEWS, whose files release 1.1 keeps. Each corner's
# Liberty is written again from the routed partition in a session of its own,
# on sign-off's parasitics where the partition's run has them (the parasitics
# check must have passed on this 6_final.def), else on the flow's. The abstract
# is the one that the top was laid out with.
QUAD_RESET_VIEWS := $(LAYOUT_WORK)/views/rxbf_quad_resets
RESET_VIEWS_SIGNOFF := $(abspath $(LAYOUT_ROOT)/$(or $(SIGNOFF_QUAD_OUT),build/signoff/rxbf_quad))

.PHONY: layout-quad-reset-views

layout-quad-reset-views: $(QUAD_RESULTS)/6_final.odb $(QUAD_VIEWS)/rxbf_quad.lef
	mkdir -p $(QUAD_RESET_VIEWS)/logs
	grep -v '^ *set_driving_cell' $(QUAD_SDC) > $(QUAD_RESET_VIEWS)/views.sdc
	if [ -f $(RESET_VIEWS_SIGNOFF)/report.json ]; then \
		cd $(LAYOUT_ROOT) && python3 scripts/views_inputs.py --report $(RESET_VIEWS_SIGNOFF)/report.json \
			--only parasitics --design rxbf_quad \
			--database $(QUAD_RESULTS:$(LAYOUT_ROOT)/%=%)/6_final.odb $(QUAD_RESULTS:$(LAYOUT_ROOT)/%=%)/6_final.def \
			|| exit 1; \
		echo "reset views: parasitics of the sign-off run in $(RESET_VIEWS_SIGNOFF)"; \
	else \
		echo "reset views: no sign-off run in $(RESET_VIEWS_SIGNOFF), so the flow's parasitics"; \
	fi
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		spef=$(RESET_VIEWS_SIGNOFF)/parasitics/$${corner#*:}.spef; \
		[ -f $(RESET_VIEWS_SIGNOFF)/report.json ] || spef=$(QUAD_RESULTS)/6_final.spef; \
		[ -f $$spef ] || { echo "reset views: missing file $$spef"; exit 1; }; \
		$(ORFS_QUAD) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/scripts/write_reset_views.tcl \
			RUN_LOG_NAME_STEM=reset_views_$${corner%%:*} LOG_DIR=$(QUAD_RESET_VIEWS)/logs \
			CORNERS=$${corner%%:*} VIEW_CORNER=$${corner%%:*} VIEW_SDC=$(QUAD_RESET_VIEWS)/views.sdc \
			RESET_VIEW_SPEF=$$spef RESET_VIEWS=$(QUAD_RESET_VIEWS) > /dev/null \
			|| { tail -20 $(QUAD_RESET_VIEWS)/logs/reset_views_$${corner%%:*}.log; exit 1; }; \
		grep '^reset arc' $(QUAD_RESET_VIEWS)/logs/reset_views_$${corner%%:*}.log; \
	done
	cp -p $(QUAD_VIEWS)/rxbf_quad.lef $(QUAD_RESET_VIEWS)/rxbf_quad.lef
