# Synthesized cells and area per unit of both levels: make -f scripts/flow/unit_size.mk

# The top reads the lane as a macro, from the stand-in of the lane outline unless
# LANE_VIEWS_DIR names the lane's views, so that no lane build starts here.
TOP_STANDIN ?= 1
UNIT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(UNIT_MAKEFILE))../../flow/common.mk
include $(sort $(wildcard $(PROJECT_ROOT)/flow/*/rules.mk))

UNIT_BUILD := $(PROJECT_ROOT)/build/unit_size
UNIT_THREADS ?= 1
UNIT_LIBERTY = $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*))
UNIT_MACRO_LIBERTY = $(TOP_LANE_LIB) $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Each level is synthesized twice with the flow's own libraries, DONT_USE and ABC settings,
# once as the flow does it and once with each unit kept as a module.
UNIT_KEEP = SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=1000000000 \
  SYNTH_CANONICALIZE_TCL=$(PROJECT_ROOT)/scripts/flow/unit_size_keep.tcl

# Wrappers, clock gates and the multipliers' carry-save modules go into the unit that holds them.
LANE_UNITS = capture elastic_buffer deframer crosstalk_mac coefficient_file integrator \
  gradient_unit lane_control
TOP_UNITS = spine_slice reference_reader accumulator update_sequencer shot_queue result_queue \
  command_decoder result_arbiter reset_control

.PHONY: unit-size
.DEFAULT_GOAL := unit-size
.SECONDARY:

unit-size: $(UNIT_BUILD)/lane_flow.stat $(UNIT_BUILD)/lane_units.stat \
           $(UNIT_BUILD)/top_flow.stat $(UNIT_BUILD)/top_units.stat
	python3 $(PROJECT_ROOT)/scripts/flow/unit_size.py $^

# lane, flat as in the flow and with its units kept
$(UNIT_BUILD)/lane_%/netlist.v:
	UNIT_MODULES="$(LANE_UNITS)" $(LANE_ORFS) WORK_HOME=$(UNIT_BUILD)/lane_$* NUM_CORES=$(UNIT_THREADS) \
	  DONT_USE_CELLS='$(LANE_DONT_USE) *_ASAP7_75t_SL' $(if $(filter units,$*),$(UNIT_KEEP)) \
	  do-yosys-canonicalize do-yosys
	cp $(UNIT_BUILD)/lane_$*/results/asap7/xtc_lane/base/1_2_yosys.v $@

# top, with the modules the flow keeps and with the units kept, after the flow's own
# canonicalize step
$(UNIT_BUILD)/top_%/netlist.v: $(TOP_LANE_DONE)
	UNIT_MODULES="$(TOP_UNITS)" UNIT_CANONICALIZE_TCL=$(TOP_DIR)/synth_keep.tcl \
	$(TOP_ORFS) NUM_CORES=$(UNIT_THREADS) WORK_HOME=$(UNIT_BUILD)/top_$* \
	  LOG_DIR=$(UNIT_BUILD)/top_$*/logs OBJECTS_DIR=$(UNIT_BUILD)/top_$*/objects \
	  REPORTS_DIR=$(UNIT_BUILD)/top_$*/reports RESULTS_DIR=$(UNIT_BUILD)/top_$*/results \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" $(if $(filter units,$*),$(UNIT_KEEP)) \
	  do-yosys-canonicalize do-yosys
	cp $(UNIT_BUILD)/top_$*/results/1_2_yosys.v $@

# Counted after the swap to scan flops, as the flow's netlist is. The lanes and the SRAMs get
# no Liberty here, so their area stays out of the module totals.
$(UNIT_BUILD)/%.stat: $(UNIT_BUILD)/%/netlist.v
	yosys -q -l $(UNIT_BUILD)/$*.log -p "\
	  $(foreach liberty,$(UNIT_LIBERTY),read_liberty -lib $(liberty);) \
	  $(foreach liberty,$(UNIT_MACRO_LIBERTY),read_liberty -lib $(liberty);) \
	  read_verilog $<; \
	  hierarchy -top $(if $(filter lane_%,$*),xtc_lane,xtc_top); \
	  techmap -map $(PROJECT_ROOT)/flow/xtc_top/scan_flops.v; \
	  tee -q -o $@ stat $(foreach liberty,$(UNIT_LIBERTY),-liberty $(liberty))"
