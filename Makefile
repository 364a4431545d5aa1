.DEFAULT_GOAL := all
SHELL := bash

# The released testbench stays as it is; the patches in eco/bench/ are applied to
# a copy in build/bench/, which the top's sign-off configuration names.
BENCH_DIR := build/bench
BENCH_PATCHES := $(sort $(wildcard eco/bench/*.patch))
BENCH_TB := $(BENCH_DIR)/tb/rxbf_tb.sv

include tools/synth.mk
-include tools/layout.mk
include scripts/checks.mk

SIGNOFF ?= signoff

.PHONY: all check model-test bench bench-quad bench-quad-random bench-top bench-units synth synth-quad synth-top cells \
	early early-quad early-quad-synth early-top crossings-quad equiv equiv-quad equiv-top equiv-placed \
	signoff-quad signoff-quad-slack views views-gds views-netlist views-spef views-sdc views-check views-sdc-check \
	views-update python-packages drc-extra-quad drc-extra-top

# Every result in flow order: the partition first, its views, then the top.
all: model-test bench synth equiv layout-quad-place equiv-placed early-quad crossings-quad layout-quad-detail \
	layout-quad-views early-top layout-top-place layout-top-detail check-floorplan check-floorplan-top layout-pictures

# The steps that every landing must pass, in order; the same list runs in CI.
check: python-packages
	bash scripts/run_checks.sh model-test bench-sources bench-quad bench-quad-random bench-top bench-units gate-proofs \
	    synth-quad layout-quad-place equiv-placed \
	    early-quad crossings-quad layout-quad-views synth-top early-top check-floorplan check-floorplan-bad

# PYTHON PACKAGES
python-packages:
	python3 scripts/require.py requirements.txt

# MODEL
model-test: python-packages
	python3 -m pytest -q tests

# TESTBENCHES
bench: bench-quad bench-top

# The partition's bench passes, so its mutants run too.
bench-quad: $(BENCH_TB)
	$(SIGNOFF) run signoff/rxbf_quad.toml --only lock,design,bench,mutants --out build/signoff-rxbf_quad-bench

# The partition's bench on its RTL from all ones and from random starts, every flop and latch
# included, where the sign-off bench starts from zeros. These runs also count the record
# macros' accesses, which the sign-off bench may not see.
bench-quad-random: $(BENCH_TB)
	BENCH_FILES=tb/rxbf_quad_macro_watch.sv BENCH_PLUSARGS=+watch_macros bash tb/random_starts.sh designs/rxbf_quad.json

# The top's too, with its coverage.
bench-top: $(BENCH_TB)
	$(SIGNOFF) run signoff/rxbf.toml --only lock,design,bench,coverage,mutants --out build/signoff-rxbf-bench

# Unit benches of the bench copy, whose reset clears reach the flops through
# branches of different delay.
bench-units: $(BENCH_TB)
	bash tools/units.sh

# SYNTHESIS
synth: synth-quad synth-top

synth-quad: $(QUAD_NETLIST)

synth-top: $(TOP_NETLIST)

cells: $(QUAD_NETLIST) $(TOP_NETLIST)
	python3 scripts/cell_counts.py --top rxbf_quad $(QUAD_NETLIST) | tee $(QUAD_SYNTH_DIR)/counts.txt
	python3 scripts/cell_counts.py --top rxbf $(TOP_NETLIST) | tee $(TOP_SYNTH_DIR)/counts.txt

# EQUIVALENCE
equiv: equiv-quad equiv-top

equiv-quad: $(QUAD_EQUIV_DIR)/synth/pass

equiv-top: $(TOP_EQUIV_DIR)/synth/pass

equiv-placed: $(QUAD_EQUIV_DIR)/placed/pass

# EARLY SIGN-OFF
# The partition is judged on the layout that layout-quad-place leaves, with its taps; the top,
# which CI does not place, on its netlist, with the partition's views where layout-quad-views has
# written them.
early: early-quad early-top

early-quad:
	$(SIGNOFF) run signoff/rxbf_quad.toml --early $(QUAD_RESULTS)/3_3_place_gp.def --out build/signoff-rxbf_quad-early

early-quad-synth: $(QUAD_NETLIST)
	$(SIGNOFF) run signoff/rxbf_quad.toml --early $(QUAD_NETLIST) --out build/signoff-rxbf_quad-early-synth

early-top: $(TOP_NETLIST) $(BENCH_TB)
	$(SIGNOFF) run signoff/rxbf.toml --early $(TOP_NETLIST) -D quad_views=build/layout/views/rxbf_quad \
		--out build/signoff-rxbf-early

# CROSSINGS
# Judged on the placed partition, whose scan chains are stitched, in place of the final layout.
crossings-quad:
	$(SIGNOFF) run signoff/rxbf_quad.toml --only crossings -D final=3_3_place_gp --out build/signoff-rxbf_quad-crossings

# PARTITION SIGN-OFF
# Judged on the routed partition that layout-quad-final leaves. The whole run takes over an
# hour, most of it in the kit's extra DRC rules; between layouts, slack and electrical alone
# take a few minutes.
signoff-quad:
	$(SIGNOFF) run signoff/rxbf_quad.toml --out build/signoff-rxbf_quad

signoff-quad-slack:
	$(SIGNOFF) run signoff/rxbf_quad.toml --only slack,electrical --out build/signoff-rxbf_quad-slack

# THE KIT'S EXTRA DRC RULES
# A release over 10,000 cells leaves them out of the whole sign-off, so each level's
# final layout gets a DRC run with them of its own. They run on one core, for hours;
# the top's needs the partition's whole run.
drc-extra-quad:
	$(SIGNOFF) run signoff/rxbf_quad.drc.toml --only drc --out build/signoff-drc-extra/rxbf_quad

drc-extra-top:
	$(SIGNOFF) run signoff/rxbf.drc.toml -D quad_run=$(SIGNOFF_QUAD_OUT) --only drc --out build/signoff-drc-extra/rxbf

# HAND-OFF VIEWS
# Built into build/views/ from the routed layout, ahead of the top's whole
# sign-off run, whose rebuilt check compares the committed views in views/ with
# them. They read the flow's final results, the partition's whole sign-off run
# (SIGNOFF_QUAD_OUT) and a run of the top's parasitics check alone
# (VIEWS_TOP_RUN), which extracts the top's wires as the whole run does and
# writes its final netlists. make views-update copies the LEF, Liberty and SDC
# views into views/ for a commit.
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_TOP_RUN ?= build/signoff-views/rxbf
VIEWS_CONFIG ?= signoff/rxbf.toml
VIEWS_COMMITTED ?= views
VIEWS_TOP_LAYOUT := build/layout/results/ihp-sg13g2/rxbf/base
VIEWS_QUAD_LAYOUT := build/layout/results/ihp-sg13g2/rxbf_quad/base
# The partition's views whose reset arcs hold its clock insertion delay (make layout-quad-reset-views).
VIEWS_QUAD_ABSTRACT := build/layout/views/rxbf_quad_resets
VIEWS_RESET_ARCS ?= 1
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_SDC := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=rxbf_$(corner).%.sdc))
COMMITTED_VIEWS := rxbf.lef rxbf_quad.lef $(VIEWS_CORNERS:%=rxbf_%.lib) $(VIEWS_SDC)
# The files that the top's extraction reads, and those that the whole run
# reads besides, which must be the same files there.
VIEWS_EXTRACTED_FILES := $(VIEWS_TOP_LAYOUT)/6_final.def $(VIEWS_QUAD_ABSTRACT)/rxbf_quad.lef \
	$(VIEWS_CORNERS:%=$(VIEWS_QUAD_ABSTRACT)/rxbf_quad_%.lib)
VIEWS_LAYOUT_FILES := $(VIEWS_EXTRACTED_FILES) $(VIEWS_TOP_LAYOUT)/6_final.gds $(VIEWS_QUAD_LAYOUT)/6_final.gds

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc views-check views-sdc-check

# The top's wires extracted by sign-off alone, from the final layout and the
# partition's abstract and Liberty views.
$(VIEWS_TOP_RUN)/report.json: $(VIEWS_EXTRACTED_FILES) constraints/rxbf.func.sdc constraints/rxbf.shift.sdc \
		$(VIEWS_CONFIG) $(SIGNOFF_QUAD_OUT)/report.json
	$(SIGNOFF) run $(VIEWS_CONFIG) -D quad_run=$(SIGNOFF_QUAD_OUT) --only parasitics --out $(VIEWS_TOP_RUN)

$(VIEWS_WORK)/inputs.ok: $(VIEWS_TOP_RUN)/report.json $(SIGNOFF_QUAD_OUT)/report.json $(VIEWS_LAYOUT_FILES) \
		$(VIEWS_TOP_LAYOUT)/6_final.odb scripts/views_inputs.py
	mkdir -p $(@D)
	python3 scripts/views_inputs.py --report $(VIEWS_TOP_RUN)/report.json --only parasitics --design rxbf \
		$(VIEWS_EXTRACTED_FILES:%=--file %) --database $(VIEWS_TOP_LAYOUT)/6_final.odb $(VIEWS_TOP_LAYOUT)/6_final.def
	python3 scripts/views_inputs.py --report $(SIGNOFF_QUAD_OUT)/report.json --design rxbf_quad \
		--file $(VIEWS_QUAD_LAYOUT)/6_final.gds
	touch $@

# After the top's whole run: it passed on the files that the views were made
# from, and on the partition run that they read.
views-signed-off:
	python3 scripts/views_inputs.py --report $(SIGNOFF_TOP_OUT)/report.json --design rxbf \
		$(VIEWS_LAYOUT_FILES:%=--file %) --partition-report $(SIGNOFF_QUAD_OUT)/report.json

# The merged top with the partitions and SRAMs, as sign-off's DRC and LVS read it.
views-gds: $(VIEWS_WORK)/inputs.ok
	cp -p $(VIEWS_TOP_LAYOUT)/6_final.gds $(VIEWS_DIR)/rxbf.gds

# Each level's final netlist as gate simulation reads it, and with supply pins
# from the database that LVS compares the GDS with.
views-netlist: $(VIEWS_WORK)/inputs.ok
	for form in v pg.v; do \
		cp -p $(VIEWS_TOP_RUN)/layout/final.$$form $(VIEWS_DIR)/rxbf.$$form && \
		cp -p $(SIGNOFF_QUAD_OUT)/layout/final.$$form $(VIEWS_DIR)/rxbf_quad.$$form || exit 1; \
	done

# Sign-off's extraction of each level: max RC at slow, nominal at typical, min RC at fast.
views-spef: $(VIEWS_WORK)/inputs.ok
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		cp -p $(VIEWS_TOP_RUN)/parasitics/$${corner#*:}.spef $(VIEWS_DIR)/rxbf_$${corner%%:*}.spef && \
		cp -p $(SIGNOFF_QUAD_OUT)/parasitics/$${corner#*:}.spef $(VIEWS_DIR)/rxbf_quad_$${corner%%:*}.spef || exit 1; \
	done

# One SDC a mode and corner, since the port budgets count from a clock arrival
# that differs between corners.
views-sdc: $(VIEWS_SDC:%=$(VIEWS_DIR)/%)

$(VIEWS_DIR)/rxbf_%.func.sdc: constraints/rxbf.func.sdc $(VIEWS_WORK)/arrivals_%.func.tsv scripts/views_sdc.py
	python3 scripts/views_sdc.py --constraints $< --corner $* --arrivals $(word 2,$^) --out $@

$(VIEWS_DIR)/rxbf_%.shift.sdc: constraints/rxbf.shift.sdc $(VIEWS_WORK)/arrivals_%.shift.tsv scripts/views_sdc.py
	python3 scripts/views_sdc.py --constraints $< --corner $* --arrivals $(word 2,$^) --out $@

# The Liberty model against flat timing of both netlists on the port paths; an
# open timer times both, in the functional mode.
views-check: views-liberty views-sdc
	python3 scripts/model_check.py \
		$(foreach corner,$(VIEWS_CORNERS),--model $(corner)=$(VIEWS_DIR)/rxbf_$(corner).lib \
			--sdc $(corner)=$(VIEWS_DIR)/rxbf_$(corner).func.sdc) \
		--source rxbf=$(VIEWS_TOP_RUN) --source rxbf_quad=$(SIGNOFF_QUAD_OUT) --out $(VIEWS_WORK)/model_check \
		$(if $(VIEWS_RESET_ARCS),--reset-inputs)

# Each SDC view against the committed SDC on the port paths of the top with its
# partitions by their Liberty: inputs must time alike, outputs never better.
views-sdc-check: $(VIEWS_WORK)/sdc_check/paths.ok
	python3 scripts/sdc_check.py $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
		--pair $(mode)/$(corner)=$(VIEWS_WORK)/sdc_check/$(mode).$(corner).committed.tsv,$(VIEWS_WORK)/sdc_check/$(mode).$(corner).view.tsv))

views-update: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(COMMITTED_VIEWS:%=$(VIEWS_DIR)/%) $(VIEWS_COMMITTED)/

-include tools/views.mk

# BENCH
.PHONY: bench-sources mutant-proofs gate-proofs gate-proofs-bad

bench-sources: $(BENCH_TB)

$(BENCH_TB): $(BENCH_PATCHES) scripts/bench_sources.py $(wildcard tb/* tb/models/* tests/cases/*.hex)
	python3 scripts/bench_sources.py --out $(BENCH_DIR) $(BENCH_PATCHES)

# The top's and the partition's surviving mutants of release 1.1 against
# release 1.1's RTL, by sequential equivalence on a miter; outside CI, about
# 35 minutes, at 2bc6274. Mutant 17 over the whole top ends undecided with and
# without the streams' rule, and fails the target; its parts under the rule
# pass.
mutant-proofs:
	python3 scripts/mutant_proofs.py --jobs 2

# Each idle gate's enable (sequencer, readout, record windows)
# holds every register behind it, by a SAT proof over every state and input, in
# seconds. The bad case drops a term of the sequencer's enable and passes only
# where that proof is refuted, and it runs first.
gate-proofs: gate-proofs-bad
	python3 scripts/gate_proofs.py --jobs 2

gate-proofs-bad:
	python3 scripts/gate_proofs.py --bad --jobs 2
