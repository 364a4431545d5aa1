# HAND-OFF VIEWS
# laypnr writes the top's abstract from its final database, its timing model
# from both levels' netlists with sign-off's parasitics, and the clock arrivals
# and port paths that the SDC views and their check need.
.PHONY: views-lef views-liberty

VIEWS_MODEL_SDC := $(VIEWS_WORK)/rxbf.func.model.sdc

define run_view
	$(1) nice $(LAYPNR) -no_init -threads 4 -exit $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $@; exit 1; }
endef

# LEF
views-lef: $(VIEWS_DIR)/rxbf.lef $(VIEWS_DIR)/rxbf_quad.lef

$(VIEWS_DIR)/rxbf.lef: $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_WORK)/inputs.ok flow/scripts/abstract_top.tcl
	$(call run_view,VIEW_ODB=$< VIEW_LEF=$@,flow/scripts/abstract_top.tcl,$(VIEWS_WORK)/rxbf.lef.log)

# The partition's abstract as the top read it, but for the tool's own first line.
$(VIEWS_DIR)/rxbf_quad.lef: $(VIEWS_QUAD_ABSTRACT)/rxbf_quad.lef $(VIEWS_WORK)/inputs.ok
	{ echo "# Copied by make views-lef from the abstract that the top was signed off with, written by flow/scripts/write_views.tcl"; \
		sed '1{/^# generated-by: laypnr/d}' $<; } > $@

# LIBERTY
views-liberty: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/rxbf_%.lib)

# The model is written without the driving cells, which would count the clock
# driver into every arc.
$(VIEWS_MODEL_SDC): constraints/rxbf.func.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_WORK)/flat_%.env: $(VIEWS_WORK)/inputs.ok scripts/flat_env.py scripts/levels.py
	python3 scripts/flat_env.py --top rxbf --corner $* --sdc constraints/rxbf.func.sdc \
		--source rxbf=$(VIEWS_TOP_RUN) --source rxbf_quad=$(SIGNOFF_QUAD_OUT) --work $(VIEWS_WORK)/levels --out $@

# VIEWS_RESET_ARCS=1 puts the clock insertion delay into the reset pin arcs, as
# release 1.2's views have it; release 1.1's are written without.
$(VIEWS_DIR)/rxbf_%.lib: $(VIEWS_WORK)/flat_%.env $(VIEWS_MODEL_SDC) flow/scripts/timing_model_top.tcl \
		flow/scripts/reset_arcs.tcl scripts/flat_load.tcl
	$(call run_view,. $< && FLAT_SDC=$(VIEWS_MODEL_SDC) VIEW_LIBERTY=$@ VIEW_LIBRARY=rxbf_$* VIEWS_RESET_ARCS=$(VIEWS_RESET_ARCS),\
		flow/scripts/timing_model_top.tcl,$(VIEWS_WORK)/rxbf_$*.lib.log)

# CLOCK ARRIVALS
# At the registers that the committed SDC counts the port budgets from, in each
# mode and corner, on the top with its partitions by their Liberty as sign-off
# times it.
$(VIEWS_WORK)/arrivals_%.func.tsv: $(VIEWS_WORK)/flat_%.env constraints/rxbf.func.sdc flow/scripts/clock_arrivals.tcl
	$(call run_view,. $< && LEVEL_SDC=constraints/rxbf.func.sdc VIEW_ARRIVALS=$@,\
		flow/scripts/clock_arrivals.tcl,$(@:.tsv=.log))

$(VIEWS_WORK)/arrivals_%.shift.tsv: $(VIEWS_WORK)/flat_%.env constraints/rxbf.shift.sdc flow/scripts/clock_arrivals.tcl
	$(call run_view,. $< && LEVEL_SDC=constraints/rxbf.shift.sdc VIEW_ARRIVALS=$@,\
		flow/scripts/clock_arrivals.tcl,$(@:.tsv=.log))

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(corner).env) \
	$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/arrivals_$(corner).$(mode).tsv))

# PORT PATHS UNDER BOTH SDCs
# Of the top with its partitions by their Liberty, at each mode and corner,
# under the committed SDC and under the view.
$(VIEWS_WORK)/sdc_check/paths.ok: $(VIEWS_SDC:%=$(VIEWS_DIR)/%) scripts/level_paths.tcl scripts/port_paths.tcl
	mkdir -p $(@D)
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
		for sdc in committed:constraints/rxbf.$$mode.sdc view:$(VIEWS_DIR)/rxbf_$$corner.$$mode.sdc; do \
			table=$(@D)/$$mode.$$corner.$${sdc%%:*}; \
			. $(VIEWS_WORK)/flat_$$corner.env && LEVEL_SDC=$${sdc#*:} PORT_NAMES= PORT_PATHS=$$table.tsv \
				nice $(LAYPNR) -no_init -threads 4 -exit scripts/level_paths.tcl > $$table.log 2>&1 \
				|| { tail -20 $$table.log; exit 1; }; \
		done; \
	done; done
	touch $@
