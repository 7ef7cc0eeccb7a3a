# xtc_top on ASAP7, read by the ORFS Makefile as DESIGN_CONFIG

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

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
export ADDITIONAL_LIBS = $(LANE_LIB) \
                         $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeram.* fakeregfile.* xtc_lane

# synthesis
# The lane is read from its Liberty only, which makes it a black box to slang as well.
export SYNTH_HDL_FRONTEND = slang

# Modules of over 1,000 gate equivalents keep their boundary, so that every cell of a slice
# carries its g_lane[k].u_slice name and floorplan.tcl can put it in the slice's region.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/xtc_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/xtc_top.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export ABC_AREA = 0

# floorplan
export DIE_AREA = 0 0 530.064 215.1
export CORE_AREA = 1.08 1.08 528.984 214.02
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl

# Rows are cut 5 um around every macro, so the 10 um channels between lanes stay empty
# and the RAMs keep a clear band for their pin escapes and hold buffers.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 5 2

# placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/release_regions.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement diverged with the slice regions (GPL-0307) and the spine is far
# from full, so placement is timing-driven only.
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 0
