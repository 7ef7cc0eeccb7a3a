# xtc_lane stages: synthesis, floorplan, placement and the views for the top

LANE_BUILD := $(PROJECT_ROOT)/build/xtc_lane
LANE_RESULTS := $(LANE_BUILD)/results/asap7/xtc_lane/base
LANE_REPORTS := $(LANE_BUILD)/reports/asap7/xtc_lane/base
LANE_ECO_RESULTS := $(LANE_BUILD)/results/asap7/xtc_lane/eco
LANE_FLOW_DIR := $(PROJECT_ROOT)/flow/xtc_lane

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin. Synthesis also stays off SLVT.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
LANE_THREADS ?= 8
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_FLOW_DIR)/config.mk WORK_HOME=$(LANE_BUILD) NUM_CORES=$(LANE_THREADS)

# content stamps
LANE_SYNTH_STAMP := $(call content_stamp,xtc_lane.synth,rtl/xtc_pkg.sv rtl/common/*.sv rtl/lane/*.sv \
  constraints/xtc_lane.func.sdc flow/xtc_lane/flow.sdc flow/xtc_lane/config.mk \
  flow/xtc_lane/synth.tcl flow/xtc_lane/scan_flops.v)
LANE_FLOORPLAN_STAMP := $(call content_stamp,xtc_lane.floorplan,flow/xtc_lane/config.mk \
  flow/xtc_lane/floorplan.tcl flow/xtc_lane/pins.tcl flow/xtc_lane/scan_chain.tcl \
  flow/xtc_lane/capture_region.tcl flow/xtc_lane/pdn.tcl)
LANE_GPL_STAMP := $(call content_stamp,xtc_lane.gpl,flow/xtc_lane/config.mk \
  flow/xtc_lane/scan_chain.tcl)
LANE_PLACE_STAMP := $(call content_stamp,xtc_lane.place,flow/xtc_lane/config.mk \
  flow/xtc_lane/report.tcl)
LANE_CTS_STAMP := $(call content_stamp,xtc_lane.cts,flow/xtc_lane/config.mk \
  flow/xtc_lane/clock_gates.tcl flow/xtc_lane/clock_tree.tcl flow/xtc_lane/scan_enable.tcl \
  flow/xtc_lane/cts_repair.tcl flow/xtc_lane/flow.sdc)
LANE_ROUTE_STAMP := $(call content_stamp,xtc_lane.route,flow/xtc_lane/config.mk \
  flow/xtc_lane/decap.tcl)
LANE_ECO_STAMP := $(call content_stamp,xtc_lane.eco,flow/xtc_lane/eco.tcl)
LANE_VIEWS_STAMP := $(call content_stamp,xtc_lane.views,flow/xtc_lane/views.tcl \
  constraints/xtc_lane.func.sdc)
LANE_HANDOFF_SDC_STAMP := $(call content_stamp,xtc_lane.handoff_sdc,flow/handoff_sdc.tcl \
  flow/kit_liberty.tcl constraints/xtc_lane.func.sdc constraints/xtc_lane.shift.sdc)

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-views lane-check lane-early lane-image
.PHONY: lane-check-gpl lane-early-gpl lane-cts lane-grt lane-route lane-final lane-image-routed lane-eco

lane-synth: $(LANE_BUILD)/synth.done
lane-floorplan: $(LANE_BUILD)/floorplan.done
lane-gpl: $(LANE_BUILD)/gpl.done
lane-place: $(LANE_BUILD)/place.done
lane-views: $(LANE_BUILD)/views.done $(LANE_BUILD)/handoff_sdc.done
lane-cts: $(LANE_BUILD)/cts.done
lane-grt: $(LANE_BUILD)/grt.done
lane-route: $(LANE_BUILD)/route.done
lane-final: $(LANE_BUILD)/final.done
lane-eco: $(LANE_BUILD)/eco.done

$(LANE_BUILD)/synth.done: $(LANE_SYNTH_STAMP)
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE) *_ASAP7_75t_SL' \
	  do-yosys-canonicalize do-yosys do-1_synth
	grep -E "Number of cells|Chip area" $(LANE_REPORTS)/synth_stat.txt | tail -2
	touch $@

$(LANE_BUILD)/floorplan.done: $(LANE_BUILD)/synth.done $(LANE_FLOORPLAN_STAMP)
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' do-floorplan
	touch $@

# Global placement is timing driven, and the scan chain is stitched by
# location after it. CI stops here.
$(LANE_BUILD)/gpl.done: $(LANE_BUILD)/floorplan.done $(LANE_GPL_STAMP)
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_BUILD)/gpl.odb
	touch $@

# Then repair_design, detailed placement and one round of repair_timing,
# with the report at the slow corner.
$(LANE_BUILD)/place.done: $(LANE_BUILD)/gpl.done $(LANE_PLACE_STAMP)
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_BUILD)/placed.odb
	cd $(PROJECT_ROOT) && openroad -exit -no_init -threads 2 $(LANE_FLOW_DIR)/report.tcl \
	  | tee $(LANE_BUILD)/placed_timing.txt
	touch $@

# Clock tree, then timing repair on it. ORFS hands the tree builder the
# database from before the placement's timing repair, so the repaired one is
# put in its place first.
$(LANE_BUILD)/cts.done: $(LANE_BUILD)/place.done $(LANE_CTS_STAMP)
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' do-4_1_cts do-4_cts
	cp $(LANE_RESULTS)/4_cts.odb $(LANE_BUILD)/cts.odb
	cd $(PROJECT_ROOT) && LANE_REPORT_DB=$(LANE_BUILD)/cts.odb \
	  openroad -exit -no_init -threads 2 $(LANE_FLOW_DIR)/report.tcl | tee $(LANE_BUILD)/cts_timing.txt
	touch $@

# global route
$(LANE_BUILD)/grt.done: $(LANE_BUILD)/cts.done
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' do-5_1_grt
	cp $(LANE_RESULTS)/5_1_grt.odb $(LANE_BUILD)/grt.odb
	touch $@

# Decap cells, detailed routing on M2 to M6, filler cells
$(LANE_BUILD)/route.done: $(LANE_BUILD)/grt.done $(LANE_ROUTE_STAMP)
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_RESULTS)/5_route.odb $(LANE_BUILD)/route.odb
	touch $@

# Final database, netlist, extraction and GDS, then timing at both corners
# on the extracted parasitics
$(LANE_BUILD)/final.done: $(LANE_BUILD)/route.done
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cd $(PROJECT_ROOT) && for corner in SS FF; do \
	  LANE_REPORT_DB=$(LANE_RESULTS)/6_final.odb LANE_REPORT_SPEF=$(LANE_RESULTS)/6_final.spef \
	  LANE_REPORT_CORNER=$$corner openroad -exit -no_init -threads 2 $(LANE_FLOW_DIR)/report.tcl \
	    > $(LANE_BUILD)/final_timing_$$corner.txt || exit 1; \
	done
	grep -hE "^corner|^wns|^tns|^worst slack|^core_clk (insertion|skew)|^cells|^utilization|^slvt" \
	  $(LANE_BUILD)/final_timing_SS.txt $(LANE_BUILD)/final_timing_FF.txt
	touch $@

# ECO on the routed lane, written as the fill stage of the eco variant,
# whose final stage and GDS then follow as in the base flow
$(LANE_BUILD)/eco.done: $(LANE_BUILD)/final.done $(LANE_ECO_STAMP)
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' run \
	  RUN_SCRIPT=$(LANE_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(LANE_ORFS) DONT_USE_CELLS='$(LANE_DONT_USE)' FLOW_VARIANT=eco do-6_report do-gds
	cd $(PROJECT_ROOT) && for corner in SS FF; do \
	  LANE_REPORT_DB=$(LANE_ECO_RESULTS)/6_final.odb \
	  LANE_REPORT_SPEF=$(LANE_ECO_RESULTS)/6_final.spef \
	  LANE_REPORT_CORNER=$$corner openroad -exit -no_init -threads 2 $(LANE_FLOW_DIR)/report.tcl \
	    > $(LANE_BUILD)/eco_timing_$$corner.txt || exit 1; \
	done
	grep -hE "^corner|^wns|^tns|^worst slack|^core_clk (insertion|skew)|^cells|^utilization|^slvt" \
	  $(LANE_BUILD)/eco_timing_SS.txt $(LANE_BUILD)/eco_timing_FF.txt
	touch $@

# floorplan targets and early sign-off, after global placement and placed
lane-check-gpl: $(LANE_BUILD)/gpl.done
	cd $(PROJECT_ROOT) && scripts/flow/check_floorplan xtc_lane $(LANE_BUILD)/gpl.odb

lane-early-gpl: $(LANE_BUILD)/gpl.done
	cd $(PROJECT_ROOT) && signoff run signoff/xtc_lane.toml --early $(LANE_BUILD)/gpl.odb \
	  --out $(LANE_BUILD)/early_gpl

lane-check: $(LANE_BUILD)/place.done
	cd $(PROJECT_ROOT) && scripts/flow/check_floorplan xtc_lane $(LANE_BUILD)/placed.odb

lane-early: $(LANE_BUILD)/place.done
	cd $(PROJECT_ROOT) && signoff run signoff/xtc_lane.toml --early $(LANE_BUILD)/placed.odb \
	  --out $(LANE_BUILD)/early

# Views for the top from the routed lane after its ECO. Each corner's
# Liberty is written in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output. READY names the database
# they came from.
$(LANE_BUILD)/views.done: $(LANE_BUILD)/eco.done $(LANE_VIEWS_STAMP)
	rm -rf $(LANE_BUILD)/views
	mkdir -p $(LANE_BUILD)/views
	cd $(PROJECT_ROOT) && for corner in SS TT FF; do \
	  LANE_VIEW_CORNER=$$corner openroad -exit -no_init -threads 2 $(LANE_FLOW_DIR)/views.tcl \
	    > $(LANE_BUILD)/views/views_$$corner.log || exit 1; \
	done
	cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_BUILD)/views/xtc_lane.v
	cp $(LANE_ECO_RESULTS)/6_final.spef $(LANE_BUILD)/views/xtc_lane.spef
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_BUILD)/views/xtc_lane.gds
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') $(LANE_ECO_RESULTS)/6_final.odb" > $(LANE_BUILD)/views/READY
	touch $@

# Hand-off SDC of each mode and corner, written from the same database into the views
# folder. It has a rule of its own, because rewriting the views starts the top's flow again.
$(LANE_BUILD)/handoff_sdc.done: $(LANE_BUILD)/views.done $(LANE_HANDOFF_SDC_STAMP)
	rm -rf $(LANE_BUILD)/handoff_sdc $(LANE_BUILD)/views/xtc_lane.*.sdc
	mkdir -p $(LANE_BUILD)/handoff_sdc
	cd $(PROJECT_ROOT) && for mode in func shift; do for corner in SS TT FF; do \
	  HANDOFF_LEVEL=xtc_lane HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	  HANDOFF_DB=$(LANE_ECO_RESULTS)/6_final.odb HANDOFF_SDC=$(LANE_BUILD)/views/xtc_lane.$$mode.$$corner.sdc \
	  HANDOFF_WORK=$(LANE_BUILD)/handoff_sdc openroad -exit -no_init -threads 2 $(PROJECT_ROOT)/flow/handoff_sdc.tcl \
	    > $(LANE_BUILD)/handoff_sdc/$$mode.$$corner.log 2>&1 \
	    || { tail -3 $(LANE_BUILD)/handoff_sdc/$$mode.$$corner.log; exit 1; }; \
	done; done
	grep -h "^reference" $(LANE_BUILD)/handoff_sdc/*.log
	touch $@

# picture of the placed lane
lane-image: $(LANE_BUILD)/place.done
	cd $(PROJECT_ROOT) && LANE_ODB=$(LANE_BUILD)/placed.odb LANE_PNG=$(LANE_BUILD)/placed.png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -exit $(LANE_FLOW_DIR)/layout_image.tcl

# picture of the routed lane
lane-image-routed: $(LANE_BUILD)/final.done
	cd $(PROJECT_ROOT) && LANE_ODB=$(LANE_RESULTS)/6_final.odb LANE_PNG=$(LANE_BUILD)/routed.png LANE_ROUTED=1 \
	  xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -exit $(LANE_FLOW_DIR)/layout_image.tcl
