# xtc_top stages, included by the root Makefile after flow/common.mk

TOP_DIR := $(PROJECT_ROOT)/flow/xtc_top
TOP_BUILD := $(PROJECT_ROOT)/build/xtc_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_THREADS ?= 6

# lane views
# The lane flow's views are built first where its views rule exists. Without the lane flow,
# a stand-in of the planned outline is generated, and every figure on it is an estimate.
TOP_PLACEHOLDER := $(TOP_BUILD)/lane_placeholder
# TOP_STANDIN=1 keeps the stand-in even where the lane flow exists, for the CI's early check.
# LANE_VIEWS_DIR=FOLDER takes the views from that folder as they are, and no top rule then
# depends on the lane flow, so a top build never starts a lane build.
ifneq ($(LANE_VIEWS_DIR),)
TOP_LANE_VIEWS := $(abspath $(LANE_VIEWS_DIR))
TOP_LANE_DONE := $(TOP_LANE_VIEWS)/xtc_lane.lef
else ifneq ($(and $(LANE_VIEWS_STAMP),$(if $(TOP_STANDIN),,yes)),)
TOP_LANE_VIEWS := $(LANE_BUILD)/views
TOP_LANE_DONE := $(LANE_BUILD)/views.done
else
TOP_LANE_VIEWS := $(TOP_PLACEHOLDER)
TOP_LANE_DONE := $(TOP_PLACEHOLDER)/xtc_lane.lef
endif
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/xtc_lane.lef

# Views of a placed lane come from a lane without a clock tree. Their clock-tree latency is
# that of the unbuffered clock net while their output arcs start at an ideal clock, so the
# tree builder must balance the lane pins themselves. Views of a lane with its tree hold
# the tree's latency in both, and the top's flops are balanced to the lane's flops.
TOP_CTS_LANE_ARGS := $(if $(filter %lane_views_placed,$(TOP_LANE_VIEWS)),-no_insertion_delay)
TOP_LANE_LIB := $(TOP_LANE_VIEWS)/xtc_lane_SS.lib

# The routed lane's layout, merged into the top's GDS where it exists. The views folder
# holds the layout its views were written from.
TOP_LANE_GDS := $(firstword $(wildcard $(TOP_LANE_VIEWS)/xtc_lane.gds \
  $(PROJECT_ROOT)/build/xtc_lane/results/asap7/xtc_lane/base/6_final.gds))

# The synthesized database holds the lane master it was built with, so a switch between the
# stand-in and the lane's views must redo synthesis. Synthesis records the views folder it
# read, and only a different folder forces it again. The record is read here and written
# only by synthesis, because every make parses this file, a lane build included.
TOP_SYNTH_VIEWS := $(TOP_BUILD)/synth_lane_views.txt
TOP_VIEWS_CHOICE := $(if $(filter $(TOP_LANE_VIEWS),$(shell cat $(TOP_SYNTH_VIEWS) 2>/dev/null)),,top-views-switch)

.PHONY: top-views-switch
top-views-switch:

KIT_DIR := $(FLOW_HOME)/platforms/asap7

# DONT_USE_CELLS goes on make's command line, because the platform overwrites the value
# that config.mk would set. DFFHQx4 and DFFLQx4 have no scan twin. Synthesis maps to LVT
# alone, so SLVT comes in only where repair needs it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk NUM_CORES=$(TOP_THREADS) \
  LOG_DIR=$(TOP_BUILD)/logs OBJECTS_DIR=$(TOP_BUILD)/objects \
  REPORTS_DIR=$(TOP_BUILD)/reports RESULTS_DIR=$(TOP_RESULTS) \
  LANE_VIEWS=$(TOP_LANE_VIEWS) LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) \
  LANE_GDS=$(TOP_LANE_GDS) CTS_LANE_ARGS="$(TOP_CTS_LANE_ARGS)"

TOP_SYNTH_INPUTS = rtl/xtc_pkg.sv $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/top/*.sv) constraints/xtc_top.func.sdc \
  flow/xtc_top/flow.sdc flow/xtc_top/config.mk flow/xtc_top/scan_flops.v flow/xtc_top/scan_flops.tcl \
  flow/xtc_top/synth_keep.tcl
TOP_FLOORPLAN_INPUTS = flow/xtc_top/floorplan.tcl flow/xtc_top/pins.tcl \
  flow/xtc_top/pdn.tcl flow/xtc_top/tapcell.tcl
TOP_PLACE_INPUTS = flow/xtc_top/place_report.tcl flow/xtc_top/congestion.tcl flow/xtc_top/scan_chain.tcl \
  flow/xtc_top/place_hold.tcl
TOP_CTS_INPUTS = flow/xtc_top/cts_prepare.tcl flow/xtc_top/cts_repair.tcl flow/xtc_top/scan_reorder.tcl \
  constraints/xtc_top.func.sdc
TOP_ROUTE_INPUTS = flow/xtc_top/decap.tcl
TOP_FINAL_INPUTS = flow/xtc_top/upper_layers.tcl
TOP_ECO_INPUTS = flow/xtc_top/eco.tcl flow/xtc_top/eco_check.tcl flow/xtc_top/clock_balance.tcl flow/xtc_top/flow.sdc flow/xtc_top/upper_layers.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-early top-image top-lane-placeholder

top-lane-placeholder: $(TOP_PLACEHOLDER)/xtc_lane.lef

$(TOP_PLACEHOLDER)/xtc_lane.lef: $(call content_stamp,top-placeholder,rtl/lane/xtc_lane.sv flow/xtc_top/lane_placeholder.tcl)
	tclsh $(TOP_DIR)/lane_placeholder.tcl $(PROJECT_ROOT)/rtl/lane/xtc_lane.sv $(TOP_PLACEHOLDER) 122.112 48.87

# synthesis
# ORFS maps to plain flops, scan_flops.tcl swaps them for SDFH/SDFL in place of the netlist,
# and only then is the netlist read into the database.
top-synth: $(TOP_BUILD)/synth.done

$(TOP_BUILD)/synth.done: $(call content_stamp,top-synth,$(TOP_SYNTH_INPUTS)) $(TOP_LANE_DONE) $(TOP_VIEWS_CHOICE)
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	mv $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys_plain.v
	cd $(PROJECT_ROOT) && DESIGN_NAME=xtc_top \
	  SCAN_LIBERTY="$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*) $(TOP_LANE_LIB) $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	  TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L" \
	  SCAN_NETLIST_IN=$(TOP_RESULTS)/1_2_yosys_plain.v SCAN_NETLIST_OUT=$(TOP_RESULTS)/1_2_yosys.v \
	  yosys -q -l $(TOP_BUILD)/logs/1_3_scan_flops.log -c $(TOP_DIR)/scan_flops.tcl
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-1_synth
	echo $(TOP_LANE_VIEWS) > $(TOP_SYNTH_VIEWS)
	touch $@

# floorplan, macros, taps and power grid
top-floorplan: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/synth.done $(call content_stamp,top-floorplan,$(TOP_FLOORPLAN_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan
	touch $@

# global placement, detailed placement, setup repair, then a global route for congestion
top-place: $(TOP_BUILD)/place.done

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done $(call content_stamp,top-place,$(TOP_PLACE_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/placed.odb
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	  RUN_SCRIPT=$(TOP_DIR)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	cd $(PROJECT_ROOT) && TOP_ODB=$(TOP_BUILD)/placed.odb TOP_CONGESTION=$(TOP_BUILD)/reports/3_7_congestion.rpt \
	  openroad -exit -no_init -threads 2 $(TOP_DIR)/congestion.tcl > $(TOP_BUILD)/logs/3_7_congestion.log
	grep -A12 "Final congestion report" $(TOP_BUILD)/logs/3_7_congestion.log
	touch $@

# clock tree, then repair on the built tree
# ORFS hands the tree builder the database from before the placement's timing repair, so
# the repaired one is put in its place first.
top-cts: $(TOP_BUILD)/cts.done

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(call content_stamp,top-cts,$(TOP_CTS_INPUTS))
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-4_1_cts do-4_cts
	touch $@

# global route with repair, decap, detailed route and fill
top-route: $(TOP_BUILD)/route.done

$(TOP_BUILD)/route.done: $(TOP_BUILD)/cts.done $(call content_stamp,top-route,$(TOP_ROUTE_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final report with extraction, netlist and the merged GDS
# ORFS's do-final stops at the report, so the GDS with the lane's layout is streamed after it.
top-final: $(TOP_BUILD)/final.done

$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done $(call content_stamp,top-final,$(TOP_FINAL_INPUTS))
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-final
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds
	touch $@

# ECO on the routed top with extracted parasitics, written as the fill stage of a results
# folder of its own, whose final report and GDS then follow as in the base flow. The hold
# margin covers the few ps between this extraction and sign-off's, and between the lanes'
# timing views and flat timing.
TOP_ECO_BUILD := $(TOP_BUILD)/eco
TOP_ECO_RESULTS := $(TOP_ECO_BUILD)/results
# The stage's own routing moves hold by several ps: in top record 37 a command port path
# repaired to +8.0 ps read -0.1 ps routed, where the tree stage had left more to this stage.
TOP_ECO_HOLD_MARGIN ?= 12
# Flops below a clock buffer whose own flops got a chain of delay cells are repaired with this
# much more hold uncertainty, since that buffer's net is routed anew: in top record 24 one of
# them read +15.4 ps at the repair and -0.4 ps routed, 15.8 ps apart against the margin of 8.
TOP_ECO_MIXED_HOLD_EXTRA ?= 10
# Flops that capture from the data input ports take this much more, see eco.tcl.
TOP_ECO_PORT_HOLD_EXTRA ?= 10
# Endpoints that the stage's repair leaves below its margin get up to TOP_ECO_DELAY_CELLS_MAX
# of these delay cells in front of the pin, each only while the pin has more than
# TOP_ECO_DELAY_SETUP_KEEP ps of setup at SS, which covers one cell's delay there (79 ps for
# HB4xp67 in top record 39). On the release build of 1.2 one HB4xp67 before cmd_data[40]'s
# flop gave 20.6 ps of hold for 53 ps of setup, HB3xp67 11.6 for 35 (top record 41).
TOP_ECO_DELAY_CELL ?= HB4xp67_ASAP7_75t_L
TOP_ECO_DELAY_CELLS_MAX ?= 2
TOP_ECO_DELAY_SETUP_KEEP ?= 100
# The clock balance delays the top's flops to no earlier than this before the block's latest
# flop as the lanes' timing models give it. Flat timing reads the lanes' flops 13 to 27 ps
# later than the models (top records 23 and 24), so the block skew limit of 100 ps keeps about 10 ps
# for the delay cells' steps.
TOP_CLOCK_BALANCE_BUDGET ?= 72
# The clock balance: 1 runs it. Its delay cells make the stage route the whole top again.
TOP_CLOCK_BALANCE ?= 1

top-eco: $(TOP_BUILD)/eco.done

TOP_ECO_SETTINGS = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_MIXED_HOLD_EXTRA=$(TOP_ECO_MIXED_HOLD_EXTRA) \
  ECO_PORT_HOLD_EXTRA=$(TOP_ECO_PORT_HOLD_EXTRA) \
  ECO_DELAY_CELL=$(TOP_ECO_DELAY_CELL) ECO_DELAY_CELLS_MAX=$(TOP_ECO_DELAY_CELLS_MAX) \
  ECO_DELAY_SETUP_KEEP=$(TOP_ECO_DELAY_SETUP_KEEP) \
  CLOCK_BALANCE=$(TOP_CLOCK_BALANCE) CLOCK_BALANCE_BUDGET=$(TOP_CLOCK_BALANCE_BUDGET)

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/final.done $(call content_stamp,top-eco,$(TOP_ECO_INPUTS),$(TOP_ECO_SETTINGS))
	rm -rf $(TOP_ECO_BUILD)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_BUILD)/logs $(TOP_ECO_BUILD)/reports
	TOP_ECO_RESULTS=$(TOP_ECO_RESULTS) $(TOP_ECO_SETTINGS) \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" REPORTS_DIR=$(TOP_ECO_BUILD)/reports \
	  run RUN_SCRIPT=$(TOP_DIR)/eco.tcl RUN_LOG_NAME_STEM=7_eco
	# Where the stage changed the top, the flow's route step routes it in a session of its own,
	# without the decap step that ran ahead of the first routing.
	if [ -f $(TOP_ECO_RESULTS)/5_1_grt.odb ]; then \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" PRE_DETAIL_ROUTE_TCL= RESULTS_DIR=$(TOP_ECO_RESULTS) \
	    LOG_DIR=$(TOP_ECO_BUILD)/logs REPORTS_DIR=$(TOP_ECO_BUILD)/reports \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc && \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" RESULTS_DIR=$(TOP_ECO_RESULTS) \
	    LOG_DIR=$(TOP_ECO_BUILD)/logs REPORTS_DIR=$(TOP_ECO_BUILD)/reports \
	    run RUN_SCRIPT=$(TOP_DIR)/eco_check.tcl RUN_LOG_NAME_STEM=7_eco_check || exit 1; \
	fi
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" RESULTS_DIR=$(TOP_ECO_RESULTS) \
	  LOG_DIR=$(TOP_ECO_BUILD)/logs REPORTS_DIR=$(TOP_ECO_BUILD)/reports do-6_report do-gds
	touch $@

# hand-off views
# The views are written from TOP_HANDOFF_DB, the ECO's final database, and its folder's GDS,
# netlist and SPEF go with it.
TOP_HANDOFF_DB := $(TOP_ECO_RESULTS)/6_final.odb
TOP_HANDOFF_SOURCE := $(basename $(TOP_HANDOFF_DB))
TOP_HANDOFF := $(TOP_BUILD)/handoff

.PHONY: top-handoff

top-handoff: $(TOP_BUILD)/handoff.done

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_BUILD)/eco.done ;

# Each corner's Liberty is written in a session of its own, and the SS session also writes
# the LEF. ASAP7 has one set of extraction rules, so one SPEF serves every corner. The SDC of
# each mode and corner is written from the same database by flow/handoff_sdc.tcl.
$(TOP_BUILD)/handoff.done: $(TOP_HANDOFF_DB) $(call content_stamp,top-handoff,flow/xtc_top/handoff.tcl \
  flow/handoff_sdc.tcl flow/kit_liberty.tcl constraints/xtc_top.func.sdc constraints/xtc_top.shift.sdc)
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cd $(PROJECT_ROOT) && for corner in SS TT FF; do \
	  TOP_HANDOFF_CORNER=$$corner TOP_HANDOFF_DB=$(TOP_HANDOFF_DB) TOP_HANDOFF_DIR=$(TOP_HANDOFF) \
	  LANE_VIEWS=$(TOP_LANE_VIEWS) openroad -exit -no_init -threads 2 $(TOP_DIR)/handoff.tcl \
	    > $(TOP_HANDOFF)/handoff_$$corner.log 2>&1 || { tail -3 $(TOP_HANDOFF)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(TOP_HANDOFF_SOURCE).gds $(TOP_HANDOFF)/xtc_top.gds
	cp $(TOP_HANDOFF_SOURCE).v $(TOP_HANDOFF)/xtc_top.v
	cp $(TOP_HANDOFF_SOURCE).spef $(TOP_HANDOFF)/xtc_top.spef
	rm -rf $(TOP_BUILD)/handoff_sdc
	mkdir -p $(TOP_BUILD)/handoff_sdc
	cd $(PROJECT_ROOT) && for mode in func shift; do for corner in SS TT FF; do \
	  HANDOFF_LEVEL=xtc_top HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner LANE_VIEWS=$(TOP_LANE_VIEWS) \
	  HANDOFF_DB=$(TOP_HANDOFF_DB) HANDOFF_SDC=$(TOP_HANDOFF)/xtc_top.$$mode.$$corner.sdc \
	  HANDOFF_WORK=$(TOP_BUILD)/handoff_sdc openroad -exit -no_init -threads 2 $(PROJECT_ROOT)/flow/handoff_sdc.tcl \
	    > $(TOP_BUILD)/handoff_sdc/$$mode.$$corner.log 2>&1 \
	    || { tail -3 $(TOP_BUILD)/handoff_sdc/$$mode.$$corner.log; exit 1; }; \
	done; done
	grep -h "^reference" $(TOP_BUILD)/handoff_sdc/*.log
	echo "$$(date -u '+%Y-%m-%d %H:%M UTC') $(TOP_HANDOFF_DB)" > $(TOP_HANDOFF)/READY
	touch $@

# constraints and taps of the placed top, before routing
top-early: $(TOP_BUILD)/place.done
	cd $(PROJECT_ROOT) && signoff run signoff/xtc_top.toml --early $(TOP_BUILD)/placed.odb \
	  $(if $(LANE_VIEWS_STAMP),,-D lane_views=build/xtc_top/lane_placeholder) \
	  --out $(PROJECT_ROOT)/build/signoff_early_top

# picture of the placed top for the run records
top-image: $(TOP_BUILD)/place.done
	cd $(PROJECT_ROOT) && TOP_ODB=$(TOP_BUILD)/placed.odb TOP_PNG=$(TOP_BUILD)/placed.png \
	  xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -exit $(TOP_DIR)/layout_image.tcl

# hold classes
# The endpoints that the tree stage's hold repair sees (its snapshot before the repair), and
# the routed top's estimated slack against its extracted slack, which sets that repair's margin.
TOP_HOLD_DIR := $(TOP_BUILD)/hold_classes
TOP_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(TOP_DIR)/config.mk)
TOP_HOLD_DUMP = $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" LOG_DIR=$(TOP_HOLD_DIR) run \
  RUN_SCRIPT=$(PROJECT_ROOT)/scripts/flow/hold_dump.tcl

.PHONY: top-hold-classes

top-hold-classes: $(TOP_BUILD)/final.done
	mkdir -p $(TOP_HOLD_DIR)
	HOLD_DUMP_DB=4_1_cts_before_hold.odb HOLD_DUMP_SDC=3_place.sdc HOLD_DUMP_SPEF= HOLD_DUMP_LIMIT=30 \
	  HOLD_DUMP_OUT=$(TOP_HOLD_DIR)/tree $(TOP_HOLD_DUMP) RUN_LOG_NAME_STEM=tree
	HOLD_DUMP_DB=6_final.odb HOLD_DUMP_SDC=6_final.sdc HOLD_DUMP_SPEF= HOLD_DUMP_LIMIT=60 \
	  HOLD_DUMP_OUT=$(TOP_HOLD_DIR)/routed_estimated $(TOP_HOLD_DUMP) RUN_LOG_NAME_STEM=routed_estimated
	HOLD_DUMP_DB=6_final.odb HOLD_DUMP_SDC=6_final.sdc HOLD_DUMP_SPEF=$(TOP_RESULTS)/6_final.spef HOLD_DUMP_LIMIT=60 \
	  HOLD_DUMP_OUT=$(TOP_HOLD_DIR)/routed_extracted $(TOP_HOLD_DUMP) RUN_LOG_NAME_STEM=routed_extracted
	{ scripts/flow/hold_classes.py $(TOP_HOLD_DIR)/tree 25 && \
	  scripts/flow/hold_classes.py $(TOP_HOLD_DIR)/tree $(TOP_HOLD_MARGIN) && \
	  scripts/flow/hold_classes.py $(TOP_HOLD_DIR)/routed_estimated 40 --against $(TOP_HOLD_DIR)/routed_extracted; } \
	  | tee $(TOP_HOLD_DIR)/hold_classes.txt

# cell classes
# The ECO stage's final database, its placed cells by the step that made them (synthesis,
# clock tree, clock balance, hold repair, other repair, scan), with count and area.
.PHONY: top-cell-classes

top-cell-classes: $(TOP_BUILD)/eco.done
	cd $(PROJECT_ROOT) && CELL_CLASSES_DB=$(TOP_ECO_RESULTS)/6_final.odb \
	  openroad -exit -no_init -threads 2 scripts/flow/cell_classes.tcl > $(TOP_BUILD)/cell_classes.txt \
	  || { cat $(TOP_BUILD)/cell_classes.txt; exit 1; }
	cat $(TOP_BUILD)/cell_classes.txt
