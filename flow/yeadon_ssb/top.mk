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
# Hold repair there keeps setup slack above these guards (ps), at SS and at
# FF (repair_corner.tcl gives the reasons).
HOLD_SETUP_GUARD_SLOW ?= 100
HOLD_SETUP_GUARD_FAST ?= 450
TOP_REPAIR = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/yeadon_ssb/repair_corner.tcl \
	HOLD_SETUP_GUARD_SLOW=$(HOLD_SETUP_GUARD_SLOW) HOLD_SETUP_GUARD_FAST=$(HOLD_SETUP_GUARD_FAST)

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

# The judge times the balanced global route in one session a corner
# (judge_corner.tcl), as sign-off does: with both corners loaded the divided
# clocks' latency mixes the corners.
# Both sessions run side by side, each on half the cores (each routes the
# top again: about 15 minutes on three threads in a trial on T18).
TOP_JUDGE = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/yeadon_ssb/judge_corner.tcl
TOP_JUDGE_CORES = $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

top-grt: top-cts
	$(TOP_ORFS) grt
	@if [ -e $(TOP_LOGS)/5_1_grt_slow.json ] && [ ! $(TOP_LOGS)/5_1_grt_slow.json -ot $(TOP_RESULTS)/5_1_grt.odb ] && \
	    [ -e $(TOP_LOGS)/5_1_grt_fast.json ] && [ ! $(TOP_LOGS)/5_1_grt_fast.json -ot $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  echo "global-route judge: both corners were judged after this global route"; \
	else \
	  rm -f $(TOP_LOGS)/5_1_grt_slow.json $(TOP_LOGS)/5_1_grt_fast.json; \
	  $(TOP_JUDGE) RUN_LOG_NAME_STEM=5_1_grt_judge_slow CORNERS=slow NUM_CORES=$(TOP_JUDGE_CORES) & slow=$$!; \
	  $(TOP_JUDGE) RUN_LOG_NAME_STEM=5_1_grt_judge_fast CORNERS=fast NUM_CORES=$(TOP_JUDGE_CORES) & fast=$$!; \
	  wait $$slow && wait $$fast; \
	fi
	$(PYTHON_EXE) flow/scripts/judge_global_route.py $(TOP_LOGS)/5_1_grt_balanced.json \
	  --corner $(TOP_LOGS)/5_1_grt_slow.json --corner $(TOP_LOGS)/5_1_grt_fast.json \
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

# ECO ON THE ROUTED TOP
# In the variant TOP_ECO_VARIANT, one corner a session (eco_top.tcl): the
# routed top is extracted, its clock taps are measured at FF and balanced at
# both corners in the SS session, which then repairs slew, setup and hold;
# the FF session repairs hold and routes the changed nets again, while
# every other net keeps its wires. The routed result is extracted and judged at SS
# and FF; a mending round (eco_mend.tcl) repairs what that check finds, at SS
# and then at FF, and routes the changed nets again; the mended result is
# extracted and judged once more, then filled, and the flow's final report
# and GDS follow. A session whose result exists is not run again.
TOP_ECO_VARIANT       ?= eco
TOP_ECO_RESULTS        = $(TOP_WORK)/results/asap7/yeadon_ssb/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS        = $(TOP_WORK)/reports/asap7/yeadon_ssb/$(TOP_ECO_VARIANT)
TOP_ECO_GATE_SLEW     ?= 60
TOP_ECO_SLEW_MARGIN   ?= 20
TOP_ECO_SETUP_MARGIN  ?= 5
TOP_ECO_HOLD_MARGIN   ?= 10
TOP_ECO_FAST_SETUP_GUARD ?= 400
TOP_ECO_STEPS = extract:slow:5_4_eco_routed.spef measure:fast:eco_taps_measure_fast.txt \
	clock:slow:5_4_eco_slow.odb repair:fast:5_4_eco_route.odb check:slow:eco_taps_check_slow.txt \
	check:fast:eco_taps_check_fast.txt mend:slow:5_4_eco_mend_slow.odb mend:fast:5_4_eco_mend.odb \
	final:slow:eco_taps_final_slow.txt final:fast:eco_taps_final_fast.txt fill:fast:6_1_fill.odb

.PHONY: top-eco
top-eco: top-route
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	for session in $(TOP_ECO_STEPS); do \
	  IFS=: read -r step corner result <<< "$$session"; \
	  if [ -e $(TOP_ECO_RESULTS)/$$result ] || [ -e $(TOP_ECO_REPORTS)/$$result ]; then continue; fi; \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/yeadon_ssb/eco_top.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_$${step}_$$corner ECO_STEP=$$step CORNERS=$$corner \
	    ECO_SOURCE=$(abspath $(TOP_RESULTS))/5_route.odb TIMING_SDC=$(CURDIR)/constraints/yeadon_ssb/flow.sdc \
	    ECO_GATE_SLEW=$(TOP_ECO_GATE_SLEW) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	    SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_FAST_SETUP_GUARD=$(TOP_ECO_FAST_SETUP_GUARD) || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report do-gds
