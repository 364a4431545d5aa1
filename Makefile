.DEFAULT_GOAL := all
SHELL := bash

include tools/synth.mk
-include tools/layout.mk
include scripts/checks.mk

SIGNOFF ?= signoff

.PHONY: all check model-test bench bench-quad bench-quad-random bench-top synth synth-quad synth-top cells \
	early early-quad early-quad-synth early-top crossings-quad equiv equiv-quad equiv-top equiv-placed \
	signoff-quad signoff-quad-slack

# Every result in flow order: the partition first, its views, then the top.
all: model-test bench synth equiv layout-quad-place equiv-placed early-quad crossings-quad layout-quad-detail \
	layout-quad-views early-top layout-top-place layout-top-detail check-floorplan check-floorplan-top layout-pictures

# The steps that every landing must pass, in order; the same list runs in CI.
check:
	bash scripts/run_checks.sh model-test bench-quad bench-quad-random bench-top synth-quad layout-quad-place equiv-placed \
	    early-quad crossings-quad layout-quad-views synth-top early-top check-floorplan check-floorplan-bad

# MODEL
model-test:
	python3 -m pytest -q tests

# TESTBENCHES
bench: bench-quad bench-top

# The partition's bench passes, so its mutants run too.
bench-quad:
	$(SIGNOFF) run signoff/rxbf_quad.toml --only lock,design,bench,mutants --out build/signoff-rxbf_quad-bench

# The partition's bench on its RTL from all ones and from random starts, every flop and latch
# included, where the sign-off bench starts from zeros.
bench-quad-random:
	bash tb/random_starts.sh designs/rxbf_quad.json

# The top's too, with its coverage.
bench-top:
	$(SIGNOFF) run signoff/rxbf.toml --only lock,design,bench,coverage,mutants --out build/signoff-rxbf-bench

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

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/rxbf.toml --early $(TOP_NETLIST) --out build/signoff-rxbf-early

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
