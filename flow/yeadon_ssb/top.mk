# TOP FLOW
# Run from the project's root after the lane abstract exists (LANE_ABSTRACT
# points elsewhere for a trial). Each target asks ORFS for its stage's result,
# so an interrupted run starts again at the first missing stage.
NUM_CORES   ?= 4
TOP_CONFIG  ?= flow/yeadon_ssb/config.mk
TOP_WORK    ?= build/flow/yeadon_ssb
TOP_RESULTS  = $(TOP_WORK)/results/asap7/yeadon_ssb/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/yeadon_ssb/base

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)'

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report top-check top-clean

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# The stages from the clock tree on need the routed lane's views, for its
# clock latency and its layout: LANE_ABSTRACT=build/flow/ssb_lane/views_final
# (make lane-views).
# Repair after the tree runs in one session a corner (repair_corner.tcl).
TOP_REPAIR = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/yeadon_ssb/repair_corner.tcl

top-cts: top-place
	@if [ ! -e $(TOP_RESULTS)/4_cts.odb ]; then \
	  $(TOP_ORFS) do-4_1_cts && \
	  $(TOP_REPAIR) RUN_LOG_NAME_STEM=4_1_repair_slow CORNERS=slow && \
	  $(TOP_REPAIR) RUN_LOG_NAME_STEM=4_1_repair_fast CORNERS=fast && \
	  $(TOP_ORFS) do-4_cts; \
	fi

# Detailed routing starts only from a global route without overflow (global
# routing stops on overflow) whose setup and hold are within these limits (ps).
TOP_GRT_SETUP_LIMIT ?= -30
TOP_GRT_HOLD_LIMIT  ?= -5
TOP_LOGS             = $(TOP_WORK)/logs/asap7/yeadon_ssb/base

top-grt: top-cts
	$(TOP_ORFS) grt
	$(PYTHON_EXE) flow/scripts/judge_global_route.py $(TOP_LOGS)/5_1_grt_balanced.json \
	  --setup-limit $(TOP_GRT_SETUP_LIMIT) --hold-limit $(TOP_GRT_HOLD_LIMIT) $(GRT_JUDGE_FLAGS)

top-route: top-grt
	$(TOP_ORFS) route

# Fill, final report and GDS
top-final: top-route
	$(TOP_ORFS) finish

# Slack, area, counts and the worst paths of the placed top
top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	@cat $(TOP_REPORTS)/placed_summary.rpt

# Outline, lane row, macro places, pin sides and layers of the placed top
top-check: top-place
	openroad -python -exit -no_splash flow/yeadon_ssb/check_floorplan_top.py -- \
	  --odb $(TOP_RESULTS)/3_place.odb --config $(TOP_CONFIG)

top-clean:
	rm -rf $(TOP_WORK)
