# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
STDCELL_SLOW_LIB := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
QUAD_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
sram_slow_lib = $(PLATFORM_LIB)/$(1)_slow_1p08V_125C.lib

# SOURCES
json_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
QUAD_RTL := $(call json_files,designs/rxbf_quad.json)
TOP_RTL := $(call json_files,design.json)
QUAD_SDC := constraints/rxbf_quad.func.sdc
TOP_SDC := constraints/rxbf.func.sdc

# SYNTHESIS
QUAD_SYNTH_DIR := build/rxbf_quad/synth
TOP_SYNTH_DIR := build/rxbf/synth
QUAD_NETLIST := build/rxbf_quad/synth.v
TOP_NETLIST := build/rxbf/synth.v

$(QUAD_NETLIST): tools/synth.tcl $(QUAD_RTL) $(QUAD_SDC)
	rm -rf $(QUAD_SYNTH_DIR)
	mkdir -p $(QUAD_SYNTH_DIR)
	SYNTH_TOP=rxbf_quad SYNTH_OUT=$(QUAD_SYNTH_DIR) SYNTH_MACROS="$(QUAD_SRAM)" SYNTH_BLACKBOXES="" \
	SYNTH_FILES="$(QUAD_RTL)" SYNTH_SDC=$(QUAD_SDC) \
	gatesyn tools/synth.tcl > $(QUAD_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(QUAD_SYNTH_DIR)/synth.log; exit 1)
	cp $(QUAD_SYNTH_DIR)/synth.v $@
	grep -h "FLOW-04[012]" $(QUAD_SYNTH_DIR)/synth.log

# The partitions stay black boxes at the top; their netlist comes from their own level.
$(TOP_NETLIST): tools/synth.tcl $(TOP_RTL) $(TOP_SDC)
	rm -rf $(TOP_SYNTH_DIR)
	mkdir -p $(TOP_SYNTH_DIR)
	SYNTH_TOP=rxbf SYNTH_OUT=$(TOP_SYNTH_DIR) SYNTH_MACROS="$(TOP_SRAM)" SYNTH_BLACKBOXES="rxbf_quad" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	gatesyn tools/synth.tcl > $(TOP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1)
	cp $(TOP_SYNTH_DIR)/synth.v $@
	grep -h "FLOW-04[012]" $(TOP_SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so each job runs in the
# real folder with its inputs one level down. Scan outputs are taken off both sides, since the RTL ties
# them low and a stitched netlist drives them from the chains.
QUAD_EQUIV_DIR := build/rxbf_quad/equiv
TOP_EQUIV_DIR := build/rxbf/equiv

# equiv_job: level, netlist, stages folder, run folder, black boxes, macro, RTL (the level's by default)
define equiv_job
	rm -rf $(4)
	mkdir -p $(4)/in
	gatesyn ref --top $(1) --lib $(STDCELL_SLOW_LIB) --lib $(call sram_slow_lib,$(6)) \
	    $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
	    --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(or $(7),$(if $(5),$(TOP_RTL),$(QUAD_RTL))) > $(4)/ref.log 2>&1 \
	    || (tail -20 $(4)/ref.log; exit 1)
	python3 tools/drop_ports.py --top $(1) --port scan_out $(2) > $(4)/in/net.v
	cp -r $(3) $(4)/in/stages
	sed -e 's|@STDCELL_LIB@|$(abspath $(STDCELL_SLOW_LIB))|' -e 's|@SRAM_LIB@|$(abspath $(call sram_slow_lib,$(6)))|' \
	    tools/equiv.$(1).yaml > $(4)/job.yaml
	cd $$(realpath $(4)) && eqcheck --config job.yaml > equiv.log 2>&1 || (tail -30 equiv.log; exit 1)
	tail -3 $(4)/equiv.log
endef

$(QUAD_EQUIV_DIR)/synth/pass: $(QUAD_NETLIST) tools/equiv.rxbf_quad.yaml tools/drop_ports.py
	$(call equiv_job,rxbf_quad,$(QUAD_NETLIST),$(QUAD_SYNTH_DIR)/stages,$(QUAD_EQUIV_DIR)/synth,,$(QUAD_SRAM))
	touch $@

$(TOP_EQUIV_DIR)/synth/pass: $(TOP_NETLIST) tools/equiv.rxbf.yaml tools/drop_ports.py
	$(call equiv_job,rxbf,$(TOP_NETLIST),$(TOP_SYNTH_DIR)/stages,$(TOP_EQUIV_DIR)/synth,rxbf_quad,$(TOP_SRAM))
	touch $@

# The netlist through global placement, with scan flops and chains, against the RTL. QUAD_RESULTS comes
# from the layout's include, which is read after this one.
.SECONDEXPANSION:
QUAD_PLACED_NETLIST := $(QUAD_EQUIV_DIR)/placed.v

$(QUAD_PLACED_NETLIST): $$(QUAD_RESULTS)/3_3_place_gp.odb tools/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST=$@ laypnr -no_init -threads 4 -exit tools/write_netlist.tcl > $@.log 2>&1 \
	    || (tail -20 $@.log; exit 1)

$(QUAD_EQUIV_DIR)/placed/pass: $(QUAD_PLACED_NETLIST) $(QUAD_NETLIST) tools/equiv.rxbf_quad.yaml tools/drop_ports.py
	$(call equiv_job,rxbf_quad,$(QUAD_PLACED_NETLIST),$(QUAD_SYNTH_DIR)/stages,$(QUAD_EQUIV_DIR)/placed,,$(QUAD_SRAM))
	touch $@

# ECO RELEASE 1.2
# The patched top, synthesized from the patched copy of the sources as the frozen top was.
ECO_TOP_SYNTH_DIR := build/eco/rxbf/synth
ECO_TOP_NETLIST := build/eco/rxbf/synth.v
ECO_TOP_RTL = $(call json_files,build/eco/design.json)

.PHONY: eco-synth
eco-synth: $(ECO_TOP_NETLIST)

$(ECO_TOP_NETLIST): tools/synth.tcl build/eco/design.json $(TOP_SDC)
	rm -rf $(ECO_TOP_SYNTH_DIR)
	mkdir -p $(ECO_TOP_SYNTH_DIR)
	SYNTH_TOP=rxbf SYNTH_OUT=$(ECO_TOP_SYNTH_DIR) SYNTH_MACROS="$(TOP_SRAM)" SYNTH_BLACKBOXES="rxbf_quad" \
	SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	gatesyn tools/synth.tcl > $(ECO_TOP_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_TOP_SYNTH_DIR)/synth.log; exit 1)
	cp $(ECO_TOP_SYNTH_DIR)/synth.v $@
	grep -h "FLOW-04[012]" $(ECO_TOP_SYNTH_DIR)/synth.log

# The patched netlist against the patched RTL, in full.
ECO_EQUIV_DIR := build/eco/rxbf/equiv

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/synth/pass

$(ECO_EQUIV_DIR)/synth/pass: $(ECO_TOP_NETLIST) tools/equiv.rxbf.yaml tools/drop_ports.py
	$(call equiv_job,rxbf,$(ECO_TOP_NETLIST),$(ECO_TOP_SYNTH_DIR)/stages,$(ECO_EQUIV_DIR)/synth,rxbf_quad,$(TOP_SRAM),$(ECO_TOP_RTL))
	touch $@
