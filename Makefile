# Crosstalk canceller: flow levels, CI and sign-off

include flow/common.mk
include $(sort $(wildcard flow/*/rules.mk))

.PHONY: all ci signoff

all: lane-views

# Every landing: the model's and units' own tests, the testbench and the
# mutants in signoff, the lane through global placement with its floorplan
# and early constraint checks, and the top's netlist with its early check.
# The top is synthesized on the stand-in of the lane outline here, because
# the lane's views need the lane placed in full.
CI_JOBS ?= 12

ci:
	python3 -m unittest discover -s tests/model
	tests/unit/run_link.sh
	tests/unit/run_top.sh
	scripts/signoff/xstate.sh
	signoff run signoff/xtc_lane.toml --only lock,design,bench --out build/ci/lane -j $(CI_JOBS)
	signoff run signoff/xtc_top.toml --only lock,design,bench,mutants --out build/ci/top -j $(CI_JOBS)
	$(MAKE) lane-gpl
	$(MAKE) lane-check-gpl
	$(MAKE) lane-early-gpl
	$(MAKE) top-synth TOP_STANDIN=1
	signoff run signoff/xtc_top.toml --early build/xtc_top/results/1_2_yosys.v \
	  -D lane_views=build/xtc_top/lane_placeholder --out build/ci/top_early

# Outside CI: every level from a clean checkout, then the sign-off runs.
signoff:
	$(MAKE) lane-views
	$(MAKE) top-place
	signoff run signoff/xtc_lane.toml
	signoff run signoff/xtc_top.toml
	scripts/signoff/xstate.sh
	scripts/signoff/bench_figures.sh
	scripts/signoff/flat_timing.sh
	DESIGN=build/xtc_lane/placed.odb openroad -exit -no_init -threads 2 scripts/signoff/slvt_share.tcl
	DESIGN=build/xtc_top/placed.odb openroad -exit -no_init -threads 2 scripts/signoff/slvt_share.tcl
