# LANE FLOW
# Run from the project's root. Each target asks ORFS for the result file of
# its stage, so an interrupted run starts again at the first stage whose
# result is missing. A changed outline or plan needs lane-clean first.
NUM_CORES    ?= 4
LANE_CONFIG  ?= flow/ssb_lane/config.mk
LANE_WORK    ?= build/flow/ssb_lane
LANE_RESULTS  = $(LANE_WORK)/results/asap7/ssb_lane/base
LANE_REPORTS  = $(LANE_WORK)/reports/asap7/ssb_lane/base
LANE_LOGS     = $(LANE_WORK)/logs/asap7/ssb_lane/base

# The platform bars SDF* and ICG*, which the scan swap and the RTL's clock
# gates need, and lets Yosys map flops to DFFHQx4, which has no scan twin.
# The platform overwrites a value from the environment, so the list goes on
# make's command line.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-report lane-check lane-clean

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place

lane-cts: lane-place
	$(LANE_ORFS) cts

# Detailed routing starts only from a global route without overflow (global
# routing stops on overflow) whose setup and hold are within these limits (ps).
GRT_SETUP_LIMIT ?= -30
GRT_HOLD_LIMIT  ?= -5
# GRT_JUDGE = report lets detailed routing start past the limits, for the
# release run, which takes every level to GDS so that signoff sees it whole.
GRT_JUDGE ?= stop
GRT_JUDGE_FLAGS = $(if $(filter report,$(GRT_JUDGE)),--report-only,)

lane-grt: lane-cts
	$(LANE_ORFS) grt
	$(PYTHON_EXE) flow/scripts/judge_global_route.py $(LANE_LOGS)/5_1_grt_balanced.json \
	  --setup-limit $(GRT_SETUP_LIMIT) --hold-limit $(GRT_HOLD_LIMIT) $(GRT_JUDGE_FLAGS)

lane-route: lane-grt
	$(LANE_ORFS) route

# Fill, final report and GDS
lane-final: lane-route
	$(LANE_ORFS) finish

# Slack, area, counts and the worst paths of the placed lane
lane-report: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	@cat $(LANE_REPORTS)/placed_summary.rpt

# Floorplan, pin, layer and scan rules on the placed lane and its settings
lane-check: lane-place
	openroad -python -exit -no_splash flow/scripts/check_floorplan.py -- \
	  --odb $(LANE_RESULTS)/3_place.odb --config $(LANE_CONFIG)

lane-clean:
	rm -rf $(LANE_WORK)

# Abstract of the placed lane for the top's early stages: LEF and one Liberty
# view per corner, each written in a session of its own, because with several
# corners loaded the fast view gets the slow corner's delays.
LANE_VIEWS = $(LANE_WORK)/views

.PHONY: lane-abstract
lane-abstract: lane-place
	mkdir -p $(LANE_VIEWS)
	for corner in slow fast typical; do \
	  $(LANE_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=$$corner || exit 1; \
	  cp $(LANE_RESULTS)/ssb_lane_$$corner.lib $(LANE_VIEWS)/ssb_lane_$$corner.lib; \
	done
	cp $(LANE_RESULTS)/ssb_lane.lef $(LANE_VIEWS)/ssb_lane.lef

# Hand-off views of the routed lane after its ECO in views_final: GDS,
# netlist, SPEF, SDC, the LEF abstract and one Liberty view per corner, each
# view written in a session of its own from views.sdc, which has no driving
# cell.
LANE_FINAL_VIEWS = $(LANE_WORK)/views_final

.PHONY: lane-views
lane-views: lane-eco
	mkdir -p $(LANE_FINAL_VIEWS)
	for corner in slow fast typical; do \
	  $(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DIR=$(abspath $(LANE_FINAL_VIEWS)) \
	    VIEWS_SDC=$(CURDIR)/constraints/ssb_lane/views.sdc || exit 1; \
	done
	cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_FINAL_VIEWS)/ssb_lane.gds
	cp $(LANE_ECO_RESULTS)/6_final.v $(LANE_FINAL_VIEWS)/ssb_lane.v
	cp $(LANE_ECO_RESULTS)/6_final.spef $(LANE_FINAL_VIEWS)/ssb_lane.spef
	cp $(LANE_ECO_RESULTS)/6_final.sdc $(LANE_FINAL_VIEWS)/ssb_lane.sdc

# Views of the lane after its tree, for the top's tree while the lane is
# being routed. The same script as the hand-off views, with estimated wires.
.PHONY: lane-views-cts
lane-views-cts: lane-cts
	mkdir -p $(LANE_WORK)/views_cts
	for corner in slow fast typical; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_cts_$$corner \
	    CORNERS=$$corner VIEWS_STAGE=4_cts VIEWS_DIR=$(abspath $(LANE_WORK)/views_cts) \
	    VIEWS_SDC=$(CURDIR)/constraints/ssb_lane/views.sdc || exit 1; \
	done

# Insertion, skew, macro clock lead and crossing offset at both corners, each
# in a session of its own (REPORT_STAGE=4_cts, 5_1_grt or 6_final)
REPORT_STAGE ?= 6_final

.PHONY: lane-clock-report
lane-clock-report:
	for corner in slow fast; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_$$corner \
	    CORNERS=$$corner REPORT_STAGE=$(REPORT_STAGE) || exit 1; \
	done
	@cat $(LANE_REPORTS)/clock_tree_$(REPORT_STAGE)_slow.rpt $(LANE_REPORTS)/clock_tree_$(REPORT_STAGE)_fast.rpt

# Timing and slew ECO on the routed lane, in the variant LANE_ECO_VARIANT,
# one corner a session: SS repairs slew, setup and hold, FF repairs hold and
# routes the lane again with the unchanged nets in their own guides, and the
# routed result is then extracted and judged again at SS (slew, setup) and at
# FF (hold), with one more repair and route for a miss. A last session fills
# and writes that variant's 6_1_fill.odb and .sdc, from which the flow's
# final report and GDS follow. ECO_GATE_SLEW (ps) is the output slew at SS
# above which a tree's clock gate is sized up. Hold
# stays at 15 ps: before run L8's FF repair, 356 endpoints were under 15 ps
# and 2,602 under 20 ps, and a 25 ps margin stopped the repair after 2,181
# buffers (RSZ-0060). The checks after routing aim lower (ECO_CHECK_*),
# because they see the routed wires.
LANE_ECO_VARIANT ?= eco
LANE_ECO_RESULTS  = $(LANE_WORK)/results/asap7/ssb_lane/$(LANE_ECO_VARIANT)
ECO_GATE_SLEW    ?= 60
ECO_SLEW_MARGIN  ?= 25
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN  ?= 15
ECO_CHECK_SLEW_MARGIN ?= 10
ECO_CHECK_HOLD_MARGIN ?= 5
ECO_CHECK_SETUP_MARGIN ?= 10
ECO_STEPS = repair:slow repair:fast check:slow check:fast check2:slow check2:fast check3:slow check3:fast fill:fast

.PHONY: lane-eco
lane-eco: lane-route
	for session in $(ECO_STEPS); do \
	  step=$${session%:*}; corner=$${session#*:}; \
	  $(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_lane.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$${step}_$$corner ECO_STEP=$$step CORNERS=$$corner \
	    ECO_SOURCE=$(abspath $(LANE_RESULTS))/5_route.odb ECO_GATE_SLEW=$(ECO_GATE_SLEW) \
	    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) \
	    HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_CHECK_SLEW_MARGIN=$(ECO_CHECK_SLEW_MARGIN) \
	    ECO_CHECK_HOLD_MARGIN=$(ECO_CHECK_HOLD_MARGIN) ECO_CHECK_SETUP_MARGIN=$(ECO_CHECK_SETUP_MARGIN) || exit 1; \
	done
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc
	$(LANE_ORFS) FLOW_VARIANT=$(LANE_ECO_VARIANT) do-6_report do-gds
