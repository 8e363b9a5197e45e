# LANE FLOW
# Run from the project's root. Each target asks ORFS for the result file of
# its stage, so an interrupted run starts again at the first stage whose
# result is missing. A changed outline or plan needs lane-clean first.
NUM_CORES    ?= 4
LANE_CONFIG  ?= flow/ssb_lane/config.mk
LANE_WORK    ?= build/flow/ssb_lane
LANE_RESULTS  = $(LANE_WORK)/results/asap7/ssb_lane/base
LANE_REPORTS  = $(LANE_WORK)/reports/asap7/ssb_lane/base

# The platform bars SDF* and ICG*, which the scan swap and the RTL's clock
# gates need, and lets Yosys map flops to DFFHQx4, which has no scan twin.
# The platform overwrites a value from the environment, so the list goes on
# make's command line.
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)'

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-check lane-clean

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place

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
