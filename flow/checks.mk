# OWN CHECKS
# Figures that signoff does not give for a hardened hierarchy, judged on the
# final results of both levels. Each target prints one verdict line and
# writes its figures to $(CHECKS)/NAME.rpt. ESTIMATE (placed parasitics,
# ideal clocks or an unrouted database) fails like FAIL. The SPEF of each
# corner can also be a signoff run's parasitics (LANE_SPEF_ss, LANE_SPEF_ff).
# Before routing, point the inputs at a placed database, for example:
#   make parasitics-estimate ESTIMATE_DB=build/flow/own_lane/results/asap7/ssb_lane/base/3_place.odb
#   make own-checks-lane LANE_NETLIST=build/checks/estimate/ssb_lane.v \
#     LANE_SPEF=build/checks/estimate/ssb_lane.spef LANE_CLOCK_TREE=0 LANE_FINAL_ODB=...
CHECKS        ?= build/checks
CHECK_VT      ?= LVT SLVT
CHECK_THREADS ?= 3
CHECK_LIBS     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_COPIES    = 8

# LANE INPUTS
LANE_FINAL_ODB  ?= $(LANE_ECO_RESULTS)/6_final.odb
LANE_NETLIST    ?= $(LANE_ECO_RESULTS)/6_final.v
LANE_SPEF       ?= $(LANE_ECO_RESULTS)/6_final.spef
LANE_SPEF_ss    ?= $(LANE_SPEF)
LANE_SPEF_ff    ?= $(LANE_SPEF)
LANE_CHAINS     ?= $(LANE_REPORTS)/scan_chains.rpt
LANE_CLOCK_TREE ?= 1
LANE_MACRO_LIBS  = $(CHECK_LIBS)/fakeregfile_128x64.lib

# TOP INPUTS
TOP_FINAL_ODB  ?= $(TOP_ECO_RESULTS)/6_final.odb
TOP_NETLIST    ?= $(TOP_ECO_RESULTS)/6_final.v
TOP_SPEF       ?= $(TOP_ECO_RESULTS)/6_final.spef
TOP_SPEF_ss    ?= $(TOP_SPEF)
TOP_SPEF_ff    ?= $(TOP_SPEF)
TOP_CHAINS     ?= $(TOP_REPORTS)/scan_chains.rpt
TOP_CLOCK_TREE ?= 1
TOP_MACRO_LIBS  = $(CHECK_LIBS)/fakeregfile_128x64.lib $(CHECK_LIBS)/fakeram_256x128.lib

.PHONY: parasitics-estimate own-checks own-checks-lane own-checks-top own-tests check-inputs-changed
.DELETE_ON_ERROR:

# PLACEMENT ESTIMATE
ESTIMATE_DB    ?= $(LANE_RESULTS)/3_place.odb
ESTIMATE_LEVEL ?= ssb_lane

parasitics-estimate:
	@mkdir -p $(CHECKS)
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_OUT=$(CHECKS)/estimate/$(ESTIMATE_LEVEL) CHECK_VT="$(CHECK_VT)" \
	  CHECK_MACRO_LIBS="$(if $(filter yeadon_ssb,$(ESTIMATE_LEVEL)),$(TOP_MACRO_LIBS),$(LANE_MACRO_LIBS))" \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) \
	  scripts/checks/estimate_parasitics.tcl > $(CHECKS)/estimate_$(ESTIMATE_LEVEL).log 2>&1 \
	  || { tail -n 3 $(CHECKS)/estimate_$(ESTIMATE_LEVEL).log; exit 1; }
	@tail -n 1 $(CHECKS)/estimate_$(ESTIMATE_LEVEL).log

# LANE VIEWS
# The lane's Liberty at each corner, which sign-off reads for every lane at the
# top.
LANE_LIB_ss ?= $(LANE_FINAL_VIEWS)/ssb_lane_slow.lib
LANE_LIB_ff ?= $(LANE_FINAL_VIEWS)/ssb_lane_fast.lib

# FLAT SESSIONS
# One sta session for each level, mode and corner, with the lane's netlist
# and SPEF read under every lane instance at the top. The session files are
# kept until an input changes, so that the clock checks read the session
# that timed the design. The .inputs file changes with any setting, so that
# pointing a session at other files runs it again.
# Ahead of it, an openroad session times the level as sign-off does, from its
# final database with the lanes and macros by their Liberty, and writes the
# committed SDC as resolved. The flat session reads that copy, so that its
# port delays count from the register that sign-off's mean clock arrival
# picks. Sign-off's mean leaves out the registers of blocks, which it finds
# in the database, and a flat session without one would count every lane
# register.
# $(1) level, $(2) mode, $(3) corner, $(4) netlists, $(5) SPEF, $(6) block SPEF,
# $(7) macro views, $(8) clock tree built, $(9) database, $(10) block views
check-inputs-changed: ;

# Each mode reads the SDC files that sign-off's mode of the same name reads:
# func holds scan_en low by test_controls.sdc, which the layout flow leaves out.
MODE_SDC_func  = func.sdc test_controls.sdc
MODE_SDC_shift = shift.sdc

define flat_session
$(CHECKS)/flat/$(1)/$(2)_$(3).inputs: check-inputs-changed
	@mkdir -p $$(@D)
	@echo "$(4) | $(5) | $(6) | $(7) | $(8) | $(9) | $(10) | $(CHECK_VT)" > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(CHECKS)/reference/$(1)/$(2)_$(3)/done: $(CHECKS)/flat/$(1)/$(2)_$(3).inputs $(5) $(9) $(10) \
    $(wildcard constraints/$(1)/*.sdc) scripts/checks/port_reference.tcl scripts/checks/constraint_record.tcl \
    scripts/checks/clock_gates.tcl scripts/checks/libraries.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC="$(addprefix constraints/$(1)/,$(MODE_SDC_$(2)))" \
	  CHECK_ODB=$(strip $(9)) CHECK_SPEF=$(5) CHECK_VT="$(CHECK_VT)" CHECK_MACRO_LIBS="$(7) $(10)" \
	  CHECK_CLOCK_TREE_BUILT=$(8) CHECK_OUT=$$(@D) \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/checks/port_reference.tcl > $$(@D)/session.log 2>&1 \
	  || { grep -E '^(\[ERROR|Error)' $$(@D)/session.log | tail -n 3; echo "port reference $(1) $(2) $(3): FAIL, see $$(@D)/session.log"; exit 1; }
	touch $$@

$(CHECKS)/flat/$(1)/$(2)_$(3)/done: $(CHECKS)/flat/$(1)/$(2)_$(3).inputs $(CHECKS)/reference/$(1)/$(2)_$(3)/done \
    $(4) $(5) $(6) scripts/checks/flat_session.tcl scripts/checks/constraint_record.tcl scripts/checks/clock_gates.tcl \
    scripts/checks/libraries.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(CHECKS)/reference/$(1)/$(2)_$(3)/resolved.sdc \
	  CHECK_REFERENCE=$(CHECKS)/reference/$(1)/$(2)_$(3) \
	  CHECK_NETLISTS="$(4)" CHECK_SPEF=$(5) CHECK_BLOCK=$(if $(6),ssb_lane) CHECK_BLOCK_SPEF=$(6) \
	  CHECK_BLOCK_COPIES=$(LANE_COPIES) CHECK_VT="$(CHECK_VT)" CHECK_MACRO_LIBS="$(7)" \
	  CHECK_CLOCK_TREE_BUILT=$(8) CHECK_OUT=$$(@D) \
	  sta -no_splash -exit -threads $(CHECK_THREADS) scripts/checks/flat_session.tcl > $$(@D)/session.log 2>&1 \
	  || { grep -E '^Error' $$(@D)/session.log | tail -n 3; echo "flat session $(1) $(2) $(3): FAIL, see $$(@D)/session.log"; exit 1; }
	touch $$@
endef

CHECK_MODES   = func shift
CHECK_CORNERS = ss ff
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,ssb_lane,$(mode),$(corner),\
  $(LANE_NETLIST),$(LANE_SPEF_$(corner)),,$(LANE_MACRO_LIBS),$(LANE_CLOCK_TREE),$(LANE_FINAL_ODB),))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,yeadon_ssb,$(mode),$(corner),\
  $(LANE_NETLIST) $(TOP_NETLIST),$(TOP_SPEF_$(corner)),$(LANE_SPEF_$(corner)),$(TOP_MACRO_LIBS),$(TOP_CLOCK_TREE),\
  $(TOP_FINAL_ODB),$(LANE_LIB_$(corner))))))

check_sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS)/flat/$(1)/$(mode)_$(corner)/done))
check_session_args = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),--session $(CHECKS)/flat/$(1)/$(mode)_$(corner)))

# TIMING AND CLOCK CHECKS
# $(1) level, $(2) target suffix, $(3) clocks, $(4) crossing groups
define clock_checks
.PHONY: flat-timing-$(2) clock-skew-$(2) insertion-delay-$(2) crossing-offset-$(2)
flat-timing-$(2): $(call check_sessions,$(1))
	python3 scripts/checks/flat_timing.py --level $(1) $(call check_session_args,$(1)) --report $(CHECKS)/flat_timing_$(1).rpt

clock-skew-$(2): $(call check_sessions,$(1))
	python3 scripts/checks/clock_skew.py --level $(1) $(call check_session_args,$(1)) --clocks $(3) \
	  --report $(CHECKS)/clock_skew_$(1).rpt

insertion-delay-$(2): $(call check_sessions,$(1))
	python3 scripts/checks/insertion_delay.py --level $(1) $(call check_session_args,$(1)) --clocks $(3) \
	  --report $(CHECKS)/insertion_delay_$(1).rpt

crossing-offset-$(2): $(call check_sessions,$(1))
	python3 scripts/checks/crossing_offset.py --level $(1) $(call check_session_args,$(1)) --groups $(4) \
	  --report $(CHECKS)/crossing_offset_$(1).rpt
endef

$(eval $(call clock_checks,ssb_lane,lane,clk_core clk_mem,ssb_lane))
$(eval $(call clock_checks,yeadon_ssb,top,clk_core clk_mem clk_ckpt pclk,$(addprefix u_lane_,0 1 2 3 4 5 6 7)))

# FLOORPLAN AND VT MIX
ODB_PYTHON = openroad -python -exit -no_splash

.PHONY: floorplan-final-lane floorplan-final-top slvt-share-lane slvt-share-top
floorplan-final-lane:
	@mkdir -p $(CHECKS)
	@$(ODB_PYTHON) scripts/checks/floorplan_final.py -- --lane-odb $(LANE_FINAL_ODB) \
	  --name "floorplan_final ssb_lane" --report $(CHECKS)/floorplan_final_ssb_lane.rpt

floorplan-final-top:
	@mkdir -p $(CHECKS)
	@$(ODB_PYTHON) scripts/checks/floorplan_final.py -- --top-odb $(TOP_FINAL_ODB) --lane-copies $(LANE_COPIES) \
	  --name "floorplan_final yeadon_ssb" --report $(CHECKS)/floorplan_final_yeadon_ssb.rpt

slvt-share-lane:
	@mkdir -p $(CHECKS)
	@$(ODB_PYTHON) scripts/checks/slvt_share.py -- --odb ssb_lane=$(LANE_FINAL_ODB) \
	  --name "slvt_share ssb_lane" --report $(CHECKS)/slvt_share_ssb_lane.rpt

slvt-share-top:
	@mkdir -p $(CHECKS)
	@$(ODB_PYTHON) scripts/checks/slvt_share.py -- --odb yeadon_ssb=$(TOP_FINAL_ODB) --odb ssb_lane=$(LANE_FINAL_ODB) \
	  --name "slvt_share yeadon_ssb" --report $(CHECKS)/slvt_share_yeadon_ssb.rpt

# SCAN SHIFT
.PHONY: scan-flush-lane scan-flush-top
scan-flush-lane:
	CHECK_VT="$(CHECK_VT)" CHECK_THREADS=$(CHECK_THREADS) CHECK_REPORT=$(CHECKS)/scan_flush_ssb_lane.rpt \
	  bash scripts/checks/scan_flush.sh --level ssb_lane --out $(CHECKS)/flush/ssb_lane \
	  --netlist $(LANE_NETLIST) --report $(LANE_CHAINS)

scan-flush-top:
	CHECK_VT="$(CHECK_VT)" CHECK_THREADS=$(CHECK_THREADS) CHECK_REPORT=$(CHECKS)/scan_flush_yeadon_ssb.rpt \
	  bash scripts/checks/scan_flush.sh --level yeadon_ssb --out $(CHECKS)/flush/yeadon_ssb \
	  --netlist $(LANE_NETLIST) --netlist $(TOP_NETLIST) --report $(TOP_CHAINS) \
	  --block-report $(LANE_CHAINS) --block-copies $(LANE_COPIES)

# AGGREGATES
# Every check runs, even after a failure, and the run fails unless each
# one passed.
LANE_CHECKS = flat-timing-lane clock-skew-lane insertion-delay-lane crossing-offset-lane \
              floorplan-final-lane slvt-share-lane scan-flush-lane
TOP_CHECKS  = flat-timing-top clock-skew-top insertion-delay-top crossing-offset-top \
              floorplan-final-top slvt-share-top scan-flush-top

run_checks = failed=0; for check in $(1); do \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^[a-z][a-z_ ]*[a-z]: (PASS|FAIL|ESTIMATE)' $(CHECKS)/$$check.log | tail -n 1); \
	  if [ -n "$$verdict" ]; then echo "$$verdict"; \
	  else echo "$$check: FAIL, no verdict: $$(grep -v '^\s' $(CHECKS)/$$check.log | tail -n 1)"; fi; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; echo "own checks: $(words $(1)) run, $$failed not passed"; [ $$failed -eq 0 ]

own-checks-lane:
	@mkdir -p $(CHECKS)
	@$(call run_checks,$(LANE_CHECKS))

own-checks-top:
	@mkdir -p $(CHECKS)
	@$(call run_checks,$(TOP_CHECKS))

own-checks:
	@mkdir -p $(CHECKS)
	@$(call run_checks,$(LANE_CHECKS) $(TOP_CHECKS))

# Each check must be seen to fail on a bad input.
own-tests:
	OWN_TEST_NETLIST=$(LANE_NETLIST) OWN_TEST_SPEF=$(LANE_SPEF) OWN_TEST_ODB=$(LANE_FINAL_ODB) \
	  OWN_TEST_CHAINS=$(LANE_CHAINS) OWN_TEST_WORK=$(CHECKS)_tests CHECK_THREADS=$(CHECK_THREADS) bash tests/own/run.sh
