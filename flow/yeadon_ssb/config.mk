TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT  := $(abspath $(TOP_FLOW)/../..)
include $(TOP_FLOW)/../common.mk

# DESIGN
export DESIGN_NAME     = yeadon_ssb
export DESIGN_NICKNAME = yeadon_ssb
# The lane's own files stay out, since the lane is a black box from its
# Liberty. The clock gate wrapper is shared by both levels.
LANE_RTL := $(shell grep -v '^\s*//' $(PROJECT)/rtl/ssb_lane.f)
TOP_RTL  := $(filter-out $(LANE_RTL),$(shell grep -v '^\s*//' $(PROJECT)/rtl/yeadon_ssb.f)) rtl/ssb_clock_gate.sv
export VERILOG_FILES  ?= $(addprefix $(PROJECT)/,$(TOP_RTL))
export SDC_FILE        = $(PROJECT)/constraints/yeadon_ssb/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# LANE ABSTRACT
# The lanes are hardened blocks, read as the lane flow's LEF and per-corner
# Liberty. Synthesis keeps them as black boxes because their cell is in the
# Liberty.
LANE_ABSTRACT    ?= $(PROJECT)/build/flow/ssb_lane/views
export LANE_LEF  ?= $(LANE_ABSTRACT)/ssb_lane.lef
export LANE_LIB_SLOW ?= $(LANE_ABSTRACT)/ssb_lane_slow.lib
export LANE_LIB_FAST ?= $(LANE_ABSTRACT)/ssb_lane_fast.lib

# MACROS
export RAM_LEF          = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS  = $(RAM_LEF) $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_LIB_SLOW)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(LANE_LIB_FAST)

# OUTLINE
# floorplan.py derives the 2:1 die from the lane and SRAM sizes in their LEFs.
TOP_PLAN         = $(PYTHON_EXE) $(TOP_FLOW)/floorplan.py --lane-lef $(LANE_LEF) --ram-lef $(RAM_LEF)
export DIE_AREA := $(shell $(TOP_PLAN) --area die)
export CORE_AREA := $(shell $(TOP_PLAN) --area core)

# FLOORPLAN
export FOOTPRINT_TCL      = $(TOP_FLOW)/footprint.tcl
export POST_PDN_TCL       = $(TOP_FLOW)/place_clock_unit.tcl
export TAPCELL_TCL        = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY ?= 0.55

# SCAN CHAINS
# The top's chains are 96 to 127. The synchronizer and divider flops keep
# their asynchronous resets and stay out of scan. Each clock unit gate starts a
# domain of its own, because clk_ckpt and clk_mem are clk_core gated.
export SCAN_CHAINS      = pclk 96 97 clk_core 98 125 clk_ckpt 126 127
export SCAN_MAX_LENGTH  = 600
export SCAN_EXCLUDE     = u_(core|mem|ckpt|apb)_reset\.|_sync\.|u_clock_unit\.
export SCAN_CLOCK_GATES = u_clock_unit.u_top_core_gate.u_icg clk_core \
                          u_clock_unit.u_top_mem_gate.u_icg clk_mem \
                          u_clock_unit.u_ckpt_gate.u_icg clk_ckpt

# CLOCK TREE
# Clock wires are estimated as M6 (parasitics.tcl). The SRAM
# clock pins, the lane gate pairs and the memory and checkpoint gates come off
# the clock net before the tree is built. The post-tree hook feeds the gates
# from a trunk, balances every gate and SRAM with delay chains, spaces the
# tree's upper nets and reads the SDC again with port delays taken from the
# built tree. Timing repair follows in one session a corner (top.mk).
export LAYER_PARASITICS_FILE  = $(TOP_FLOW)/parasitics.tcl
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
# The tree builder uses SLVT buffers up to BUFx24 (see the trunk cells in
# post_cts.tcl). With BUFx12 alone the latest gate below the core gate came at
# 589.5 ps in run T8, and at 565.0 ps with the larger ones on the same
# placement (trial T9w).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# CLOCK_NET_RULE sets the rule of the upper tree's nets (post_cts.tcl):
# "spaced" (double spacing, routed clean in runs T4 and T11s) or "wide"
# (0.12 um on M4 and M5, 0.16 um on M6 and M7, with the square-pad vias of
# clock_vias.lef). Wide nets brought the top's registers about 150 ps earlier
# at global route (trial T11c). With the default vias they left RECTONLY
# violations. With the square-pad vias run T13's wide nets cleared in four
# detailed-route passes. Only the clk_core port's net was left with three,
# and that net now keeps the default rule (post_cts.tcl).
export CLOCK_NET_RULE        ?= spaced
ifeq ($(CLOCK_NET_RULE),wide)
export ADDITIONAL_LEFS       += $(TOP_FLOW)/clock_vias.lef
endif
export SRAM_CLOCK_LEAD_PS    ?= 50

# ROUTING
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# antenna repair is left out. It found nothing and still held global routing
# for over ten minutes on the top. After detailed routing each antenna check
# of the top takes about 40 minutes on one thread (run T4), so the repair
# loop there is left out as well and only the final check runs. Repair at
# global routing is left out too,
# because it runs with both corners loaded and would chase the false misses
# of the divided clocks (repair_corner.tcl). The lanes get routing blockages
# on their own layers before global routing.
export SKIP_ANTENNA_REPAIR     = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/lane_blockages.tcl
# The clock taps are measured again on the global route and balanced there
# (post_grt.tcl), since the tree step's placement estimate left the lanes
# 85 ps early and the east half of the top 50 to 80 ps late in run T9.
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/post_grt.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report_rc.tcl

# GDS
# The lane's layout comes from the lane flow. A trial on an abstract without
# layout sets LANE_GDS empty and lets ssb_lane stay empty by GDS_ALLOW_EMPTY.
LANE_GDS               ?= $(LANE_ABSTRACT)/ssb_lane.gds
export ADDITIONAL_GDS   = $(LANE_GDS)
