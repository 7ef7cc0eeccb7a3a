# Crosstalk canceller: flow levels, CI and sign-off

include flow/common.mk
include $(sort $(wildcard flow/*/rules.mk))

.PHONY: all ci signoff

all: lane-views

# Every landing: the cheap sign-off groups, then each level through
# placement with the floorplan check and the early constraint check.
# Run one make at a time, since the levels share their stage outputs.
ci:
	signoff run signoff/xtc_lane.toml --only lock,design,bench -j 2
	$(MAKE) lane-place
	$(MAKE) lane-check
	$(MAKE) lane-early
	$(MAKE) top-place
	$(MAKE) top-early

# Outside CI: every level from a clean checkout, then the sign-off runs.
signoff:
	$(MAKE) lane-views
	$(MAKE) top-place
	signoff run signoff/xtc_lane.toml
	signoff run signoff/xtc_top.toml
