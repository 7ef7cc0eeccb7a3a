# xtc_top on ASAP7, read by the ORFS Makefile as DESIGN_CONFIG

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = xtc_top
export DESIGN_NICKNAME = xtc_top
export PLATFORM = asap7

# ORFS sets LOG_DIR, OBJECTS_DIR, REPORTS_DIR and RESULTS_DIR after this file, so
# rules.mk gives them on make's command line, all under build/xtc_top.
export WORK_HOME = $(PROJECT_ROOT)/build/xtc_top

export NUM_CORES ?= 6

# lane views
# The lane flow writes these; until it has, rules.mk generates a stand-in of the same outline.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/xtc_lane/views
export LANE_LEF ?= $(LANE_VIEWS)/xtc_lane.lef
export LANE_LIB ?= $(LANE_VIEWS)/xtc_lane_SS.lib

KIT_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(LANE_LEF) \
                         $(KIT_DIR)/lef/fakeram_256x128.lef \
                         $(KIT_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(LANE_LIB) $(SRAM_LIBS)

# The lane's GDS is merged once the lane is routed. The kit's SRAMs ship no layout.
export LANE_GDS ?=
export ADDITIONAL_GDS = $(LANE_GDS)
# ORFS reads GDS_ALLOW_EMPTY as one regular expression.
ifneq ($(LANE_GDS),)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|xtc_lane
endif

# timing corners
# Repair sees the slow and the fast corner together, with the lane's own view at each. The
# SRAMs have a typical view only, which the constraints derate.
export LANE_FAST_LIB ?= $(LANE_VIEWS)/xtc_lane_FF.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(SRAM_LIBS)

# synthesis
# The lane is read from its Liberty only, which makes it a black box to slang as well.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# Modules of over 1,000 gate equivalents keep their boundary, so that every cell of a slice
# carries its g_lane[k].u_slice name for the reports and the layout picture.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/xtc_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export ABC_AREA = 0

# floorplan
# The die follows the lane outline: four lanes and three 10 um channels across, and two
# lanes with the 100.44 um spine between them up (the trace RAM is 84 um tall). The lane
# pitch and the lanes' x are rounded to the M5 track as floorplan.tcl rounds them, and the
# core's right edge up to the next 0.054 um site.
# Below the lower lanes and above the upper ones the core keeps a strip of 12 rows
# (CONV_STRIP), of which the rows' 2 um halo round the lanes leaves four, so that the
# converter ports' input buffers stand at the ports. Without it the buffers were placed
# beyond the lanes and the ports' wires reached 438 ps of slew against 320 (top record 12).
CORE_MARGIN = 1.08
export CONV_STRIP = 3.24
export CORE_AREA := $(shell awk -v margin=$(CORE_MARGIN) -v strip=$(CONV_STRIP) '$$1 == "SIZE" { \
  pitch = int(($$2 + 10.0) / 0.048 + 0.5) * 0.048; \
  last = int((margin + 3 * pitch) / 0.048 + 0.5) * 0.048; \
  sites = int((last + $$2 - margin) / 0.054 + 0.999); \
  printf "%.3f %.3f %.3f %.3f", margin, margin, margin + sites * 0.054, margin + 2 * $$4 + 100.44 + 2 * strip; \
  exit }' $(LANE_LEF))
export DIE_AREA := $(shell echo $(CORE_AREA) | awk -v margin=$(CORE_MARGIN) '{ \
  printf "0 0 %.3f %.3f", $$3 + margin, $$4 + margin }')
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# Rows are cut 5 um around every macro, so the 10 um channels between lanes stay empty
# and the RAMs keep a clear band for their pin escapes and hold buffers.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 5 2

# placement
# Repair keeps slews a quarter under the 320 ps limit. On the routed top the scan enable's
# buffers, sized to the estimates, reached 383 ps at up to 86 flops each (top record 14).
export SLEW_MARGIN = 25
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_chain.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW_DIR)/place_hold.tcl

# clock tree
# The SRAM clock pins leave the tree builder's macro tree and join the register tree after
# it, and repair waits for the built tree so that the port budgets count from its arrival.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" $(CTS_LANE_ARGS)
# rules.mk sets -no_insertion_delay for lane views without a clock tree (see there).
export CTS_LANE_ARGS ?=
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
# Hold is repaired with the estimate's error against extraction to spare, and the ECO stage
# repairs what remains on its extraction (cts_repair.tcl, top record 34). A margin of 25 ps
# for every endpoint put 13,978 buffers mostly on scan hops that held +16 ps.
export HOLD_SLACK_MARGIN = 5
export SRAM_HOLD_EXTRA = 20
export MIN_CLK_ROUTING_LAYER = M5

# routing
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/decap.tcl
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/upper_layers.tcl

# reports
export SKIP_REPORT_METRICS = 1
