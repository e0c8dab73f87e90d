# ORFS configuration of txs

export DESIGN_NAME     = txs
export DESIGN_NICKNAME = txs
export PLATFORM        = asap7

export PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS := $(PROJECT_HOME)/flow

export NUM_CORES = 8

# DFFHQx4 and DFFLQx4 have no scan twins, yet synthesis maps flops to them unless DONT_USE_CELLS
# bars them. The platform's config.mk overwrites that list, so it must come from make's command line.
ifneq ($(words $(filter DFFHQx4% DFFLQx4%,$(DONT_USE_CELLS))),2)
  $(error DONT_USE_CELLS must be given on make's command line and name DFFHQx4 and DFFLQx4)
endif

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_HOME)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_HOME)/design.json"))["files"]))'))
export SDC_FILE      = $(PROJECT_HOME)/constraints/txs_func.sdc

# The functional constraints hold scan_en at 0 by case analysis, except in this flow, so that repair
# builds the buffer tree of its 27,000 loads. Sign-off reads the constraints without it.
export SCAN_EN_FREE = 1

# Macros, read from the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Threshold voltages: registers RVT, logic RVT and LVT. SLVT is left out of synthesis and
# loaded for the repair steps only.
export ASAP7_USE_VT = RVT LVT
SLVT_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(ADDITIONAL_LIBS)

# Synthesis
HOLD_DEPTH ?= 4
export CORNER             = WC
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = HOLD_DEPTH $(HOLD_DEPTH)
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Register arrays keep the RTL's element names (see the hook)
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_arrays.tcl

# Floorplan
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl
export TARGET_UTILIZATION   = 53
export MACRO_HALO           = 2
export MACRO_ROWS_HALO_X    = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(MACRO_HALO)
export MACRO_PLACE_HALO     = $(MACRO_HALO) $(MACRO_HALO)

# Placement
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
