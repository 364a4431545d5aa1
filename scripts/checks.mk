# PROJECT CHECKS
# Each level comes from the flow's latest stage by default, or from a sign-off
# run's folder, which holds the routed netlist and its wires extracted at each corner.
CHECK_QUAD_SOURCE ?= $(QUAD_RESULTS)
CHECK_TOP_SOURCE ?= $(TOP_RESULTS)
SIGNOFF_QUAD_OUT ?= build/signoff/rxbf_quad
SIGNOFF_TOP_OUT ?= build/signoff/rxbf
# A flow folder needs the DEF of its latest stage.
STAGE_DEFS = $(if $(findstring signoff,$(CHECK_QUAD_SOURCE) $(CHECK_TOP_SOURCE)),,stage-defs)

-include tools/stage_defs.mk

.PHONY: signoff signoff-checks signoff-run-quad signoff-run-top clock-report clock-report-quad flat-timing \
	scan-shift scan-shift-quad scan-shift-top gated-flops-quad idle-power fourstate checks-bad \
	clock-doc power-doc

clock-report-quad: $(STAGE_DEFS)
	python3 scripts/clock_report.py --top rxbf_quad --source rxbf_quad=$(CHECK_QUAD_SOURCE)

clock-report: $(STAGE_DEFS)
	python3 scripts/clock_report.py --top rxbf --source rxbf=$(CHECK_TOP_SOURCE) --source rxbf_quad=$(CHECK_QUAD_SOURCE)

flat-timing: $(STAGE_DEFS)
	python3 scripts/flat_timing.py --source rxbf=$(CHECK_TOP_SOURCE) --source rxbf_quad=$(CHECK_QUAD_SOURCE)

scan-shift: scan-shift-quad scan-shift-top

scan-shift-quad: $(STAGE_DEFS)
	python3 scripts/scan_shift.py --design rxbf_quad --source $(CHECK_QUAD_SOURCE) \
		--chains $(QUAD_RESULTS)/scan_chains.json

# The top shifts flat, through the partition's own netlist in each copy.
scan-shift-top: $(STAGE_DEFS)
	python3 scripts/scan_shift.py --design rxbf --source $(CHECK_TOP_SOURCE) --chains $(TOP_RESULTS)/scan_chains.json \
		--partition-source $(CHECK_QUAD_SOURCE) --partition-chains $(QUAD_RESULTS)/scan_chains.json

gated-flops-quad:
	python3 scripts/gated_flops.py $(QUAD_RESULTS)/6_final.v

idle-power: $(BENCH_TB)
	python3 scripts/idle_power.py --netlist $(TOP_RESULTS)/6_final.v --netlist $(QUAD_RESULTS)/6_final.v \
		--bench $(BENCH_TB)

# REPORTS
# Documents generated from two whole sign-off runs that stand in their folders, named by
# RUN_NAME. The power report simulates the workload on the routed netlists twice, over six
# replayed and two idle pulse intervals, and analyses both windows at two corners: about
# 100 minutes, an hour of it building the bench.
RUN_NAME ?=

clock-doc:
	python3 scripts/clock_doc.py --source rxbf=$(SIGNOFF_TOP_OUT) --source rxbf_quad=$(SIGNOFF_QUAD_OUT) \
		--run "$(RUN_NAME)" --work build/clock-doc --doc doc/clock_report.rst

power-doc: $(BENCH_TB)
	python3 scripts/idle_power.py --source rxbf=$(SIGNOFF_TOP_OUT) --source rxbf_quad=$(SIGNOFF_QUAD_OUT) \
		--bench $(BENCH_TB) --run "$(RUN_NAME)" --work build/power/signoff --doc doc/power_report.rst

fourstate: $(BENCH_TB)
	bash tools/fourstate.sh

# Each bad case must fail its check; this target passes only if every one does.
checks-bad: python-packages
	python3 -m pytest -q tests/test_checks.py

# SIGN-OFF
# Every level from its netlist to GDS, the partition's whole sign-off run, the
# hand-off views from the layout, the top's whole run (whose rebuilt check
# compares the committed views with those just built), with both runs' figures
# recorded, then the project's own checks on what those runs extracted. All
# steps run, and any failure fails. The top is laid out while the partition's
# run goes on, and the checks that read only the layouts run beside the top's
# sign-off.
# SIGNOFF_RELEASE=--release for a release: the same checks with the release bars, and
# nothing may be open. A release compares its figures with runs/signoff.csv and
# records none.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?= $(if $(SIGNOFF_RELEASE),,--record)

signoff-run-quad:
	$(SIGNOFF) run signoff/rxbf_quad.toml $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_QUAD_OUT)

signoff-run-top:
	$(SIGNOFF) run signoff/rxbf.toml -D quad_run=$(SIGNOFF_QUAD_OUT) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(SIGNOFF_TOP_OUT)

LAYOUT_CHECKS = gated-flops-quad+check-floorplan+check-floorplan-top+fourstate+checks-bad
RUN_CHECKS = clock-report-quad+clock-report+flat-timing scan-shift-quad+scan-shift-top

signoff: python-packages
	CHECK_QUAD_SOURCE=$(SIGNOFF_QUAD_OUT) CHECK_TOP_SOURCE=$(SIGNOFF_TOP_OUT) bash scripts/run_checks.sh \
		bench-sources layout-quad-final layout-top-final+signoff-run-quad layout-quad-reset-views views \
		signoff-run-top+$(LAYOUT_CHECKS) views-signed-off+idle-power+$(RUN_CHECKS)

# The project's checks alone, on two whole runs that stand in their folders.
signoff-checks: python-packages
	CHECK_QUAD_SOURCE=$(SIGNOFF_QUAD_OUT) CHECK_TOP_SOURCE=$(SIGNOFF_TOP_OUT) bash scripts/run_checks.sh \
		bench-sources $(LAYOUT_CHECKS)+idle-power views-signed-off+$(RUN_CHECKS)
