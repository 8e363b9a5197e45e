# PLATFORM
export PLATFORM = asap7

# SYNTHESIS
# Synthesis maps at SS. The first Vt gives the flops and clock buffers.
export CORNER                = WC
export ASAP7_USE_VT         ?= LVT SLVT
export SYNTH_HDL_FRONTEND    = slang
export ADDER_MAP_FILE        =
export SYNTH_ARGS           ?= -noabc
export ABC_AREA             ?= 0

# TIMING CORNERS
# Every OpenROAD stage loads both corners, so repair sees SS setup and FF hold.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# Only the lane abstract loads the typical corner, in a session of its own.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# FLOORPLAN
export HOLD_SLACK_MARGIN  ?= 10
export SETUP_SLACK_MARGIN ?= 0
export TNS_END_PERCENT    ?= 100

# PLACEMENT
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# HOOKS
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts
export POST_FLOORPLAN_TCL     ?= $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL  ?= $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  ?= $(FLOW_SCRIPTS)/supply_connect.tcl

# The fakeregfile and fakeram views have no layout.
export GDS_ALLOW_EMPTY = fake.*
