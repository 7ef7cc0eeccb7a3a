# Crosstalk canceller: flow levels, CI and sign-off

include flow/common.mk
include $(sort $(wildcard flow/*/rules.mk))

.PHONY: all ci signoff

all: lane-views

# Every landing: the model's and units' own tests, the testbench, coverage
# and the mutants in signoff, the lane through global placement with its floorplan
# and early constraint checks, and the top's netlist with its early check.
# The top is synthesized on the stand-in of the lane outline here, because
# the lane's views need the lane placed in full.
CI_JOBS ?= 12

ci:
	python3 -m unittest discover -s tests/model
	tests/unit/run_link.sh
	tests/unit/run_top.sh
	scripts/signoff/xstate.sh
	signoff run signoff/xtc_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/lane -j $(CI_JOBS)
	signoff run signoff/xtc_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top -j $(CI_JOBS)
	$(MAKE) lane-gpl
	$(MAKE) lane-check-gpl
	$(MAKE) lane-early-gpl
	$(MAKE) top-synth TOP_STANDIN=1
	signoff run signoff/xtc_top.toml --early build/xtc_top/results/1_2_yosys.v \
	  -D lane_views=build/xtc_top/lane_placeholder --out build/ci/top_early

# Outside CI: every level from a clean checkout to GDS and the top's hand-off
# views, sign-off on each, then the project's own scripts. Every step runs even
# when one before it fails, and the target fails if any did. The lane's
# sign-off comes before the top's flow, because the top's levels check reads
# its verdict. The hand-off SDC check compares with sign-off's port slacks, so
# it follows the top's sign-off. The lane's outline is judged on its placed
# database, since the 58% utilization sizes it before the clock tree and hold
# buffers.
SIGNOFF_JOBS ?= 4

signoff:
	@status=0; \
	run() { echo "== $$*"; "$$@" || { echo "== failed: $$*"; status=1; }; }; \
	run $(MAKE) lane-views; \
	run signoff run signoff/xtc_lane.toml -j $(SIGNOFF_JOBS); \
	run $(MAKE) top-eco; \
	run $(MAKE) top-handoff; \
	run signoff run signoff/xtc_top.toml -j $(SIGNOFF_JOBS); \
	run scripts/signoff/handoff_sdc.sh; \
	run scripts/flow/check_floorplan xtc_lane build/xtc_lane/placed.odb; \
	run scripts/flow/check_floorplan xtc_top build/xtc_top/eco/results/6_final.odb build/xtc_lane/placed.odb; \
	run scripts/signoff/xstate.sh; \
	run scripts/signoff/bench_figures.sh; \
	run scripts/signoff/scan_shift.sh; \
	run scripts/signoff/flat_timing.sh; \
	for level in xtc_lane/results/asap7/xtc_lane/eco xtc_top/eco/results; do \
	  run env DESIGN=build/$$level/6_final.odb openroad -exit -no_init -threads 2 scripts/signoff/slvt_share.tcl; \
	done; \
	exit $$status
