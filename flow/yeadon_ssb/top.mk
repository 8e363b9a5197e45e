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

.PHONY: top-synth top-floorplan top-place top-report top-check top-clean

top-synth:
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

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
