LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(LANE_FLOW)/../..)
include $(LANE_FLOW)/../common.mk

# DESIGN
export DESIGN_NAME     = ssb_lane
export DESIGN_NICKNAME = ssb_lane
export VERILOG_FILES  ?= $(addprefix $(PROJECT)/,$(shell grep -v '^\s*//' $(PROJECT)/rtl/ssb_lane.f))
export SDC_FILE        = $(PROJECT)/constraints/ssb_lane/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# MACROS
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# OUTLINE
# Fixed at RTL freeze. floorplan.py derives it from the measured cell area.
export LANE_WIDTH  ?= 64.80
export LANE_HEIGHT ?= 129.60
export DIE_AREA     = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA    = $(shell $(PYTHON_EXE) $(LANE_FLOW)/floorplan.py core $(LANE_WIDTH) $(LANE_HEIGHT))

# FLOORPLAN
export FLOORPLAN_PLAN      = $(LANE_FLOW)/floorplan.py
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/block_pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/place_pins.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY ?= 0.62

# SCAN CHAINS
export SCAN_CHAINS     = clk_core 0 5 clk_mem 6 11
export SCAN_MAX_LENGTH = 600

# CLOCK TREE
# Timing repair runs in the hook, once the port trees are balanced, the
# macros' clock pins are back on the tree and the constraints are read again.
# SLVT buffers: with LVT ones the lane's insertion (the midpoint of its clock
# pin's tree paths in the slow view) was 323 ps in run L4, and the top's
# 358 to 364 ps of trunk came on top of it against the 600 ps limit.
# Buffers up to BUFx16f with a BUFx16f root, and no dummy loads. In run L9
# the builder chose BUFx8 for root and leaves and levelled its leaf nets with
# dummy loads, and the lane's insertion was 306.6 ps (own check, SS). On
# L9's placement the larger buffers alone took the latest register from
# 286.4 to 271.2 ps on clk_core and 270.2 to 250.1 ps on clk_mem at the tree
# step, and trial L10t, with the gate sizes and moves of the tree scripts,
# reached 253.8 and 257.8 ps at global route (L9: 312.8 and 299.0 ps).
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# The tree builder gives the root of every gated tree double spacing. The 48
# tracker entry trees crowd the south third, and the global router took the
# rule off them one at a time, 30 rip-up passes each, for 40 minutes (run
# L3), so the tree is built without it. The lane's trees span at most
# 125 um. The repair at global route then still stops with GRT-0229, as it
# did with the rule taken off in the route step's hook.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -dont_use_dummy_load -root_buf BUFx16f_ASAP7_75t_SL \
                                -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export TIMING_SDC             = $(SDC_FILE)
export BALANCED_CLOCKS        = clk_core clk_mem

# GLOBAL ROUTE
# The repair at global route stops with GRT-0229 (run L3), so it is left out.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_SCRIPTS)/grt_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Clock gates and macro clock buffers are tapped again on global-route
# wires. In run L7 the tracker's gated registers came at most 11 ps after
# the ungated clk_mem registers in the placement estimate, but 27 ps after
# at global route and 34 ps after in the routed extraction.
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/grt_clock_gates.tcl
export GATE_SLEW               = 60
export GATE_TOLERANCE          = 10
