# HAND-OFF VIEWS
# One folder of views of both levels' final databases for the level above.
# Each corner is one openroad session a level, which extracts the routed
# database with the platform's rules (as the final report and the lane's ECO
# do), writes that SPEF and writes the Liberty view on it. The target ends by
# comparing each view's recorded database with the one now in the run folder.
HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_CORES   ?= 1
HANDOFF_CORNERS  = slow fast typical
HANDOFF_TOOL     = $(PYTHON_EXE) flow/scripts/handoff.py

TOP_FINAL  = $(TOP_ECO_RESULTS)/6_final
LANE_FINAL = $(LANE_ECO_RESULTS)/6_final

HANDOFF_SDC = $(shell $(or $(PYTHON_EXE),python3) flow/scripts/handoff.py sdc signoff/ssb_lane.toml signoff/yeadon_ssb.toml)

HANDOFF_VIEWS = \
	yeadon_ssb.gds yeadon_ssb.v \
	$(foreach corner,$(HANDOFF_CORNERS),yeadon_ssb_$(corner).lib yeadon_ssb_$(corner).spef) \
	ssb_lane.gds ssb_lane.v ssb_lane.lef \
	$(foreach corner,$(HANDOFF_CORNERS),ssb_lane_$(corner).lib ssb_lane_$(corner).spef) \
	$(HANDOFF_SDC)

HANDOFF_DATABASES = top=$(TOP_FINAL).odb lane=$(LANE_FINAL).odb

.PHONY: handoff handoff-check handoff-readback
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(HANDOFF_TOOL) manifest --handoff $(HANDOFF) --sources $(HANDOFF_WORK)/sources \
	  --out $(HANDOFF)/MANIFEST $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(HANDOFF_TOOL) check --handoff $(HANDOFF) $(addprefix --source ,$(HANDOFF_DATABASES)) $(HANDOFF_VIEWS)

# SOURCES
# A view's record is written before the view, with the hashes of what the
# session is about to read, and sealed with the view's own hash once the view
# is written, so that a view replaced later by hand does not pass.
handoff_record = $(HANDOFF_TOOL) record --out $(HANDOFF_WORK)/sources/$(1).json $(addprefix --source ,$(2))
handoff_seal = $(HANDOFF_TOOL) seal --record $(HANDOFF_WORK)/sources/$(1).json --view $(HANDOFF)/$(1)

# LAYOUT AND NETLISTS
# Copies of the routed runs' own results. A missing one comes from
# make top-final or make lane-eco, never from here.
$(HANDOFF)/yeadon_ssb.%: $(TOP_FINAL).% $(TOP_FINAL).odb
	mkdir -p $(@D)
	$(call handoff_record,$(@F),top=$(TOP_FINAL).odb copy=$<)
	cp $< $@
	$(call handoff_seal,$(@F))

$(HANDOFF)/ssb_lane.%: $(LANE_FINAL).% $(LANE_FINAL).odb
	mkdir -p $(@D)
	$(call handoff_record,$(@F),lane=$(LANE_FINAL).odb copy=$<)
	cp $< $@
	$(call handoff_seal,$(@F))

# CONSTRAINTS
# Kept under constraints/ so that their source lines resolve from the
# hand-off folder. func.sdc and shift.sdc also source /opt/signoff/sdc.tcl.
$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	$(call handoff_record,constraints/$*.sdc,copy=$<)
	cp $< $@
	$(call handoff_seal,constraints/$*.sdc)

# LANE SESSIONS
# The lane's views are written again from its final database rather than
# copied from views_final, so that their source is known. The LEF comes from
# the slow session.
HANDOFF_LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(HANDOFF_WORK)/ssb_lane \
	NUM_CORES=$(HANDOFF_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)'

$(HANDOFF)/ssb_lane.lef: $(HANDOFF)/ssb_lane_slow.lib
	test -s $@

$(HANDOFF)/ssb_lane_%.lib $(HANDOFF)/ssb_lane_%.spef: $(LANE_FINAL).odb
	rm -rf $(HANDOFF_WORK)/views/ssb_lane_$*
	mkdir -p $(HANDOFF_WORK)/views/ssb_lane_$* $(HANDOFF)
	$(call handoff_record,ssb_lane_$*.lib,lane=$(LANE_FINAL).odb)
	$(call handoff_record,ssb_lane_$*.spef,lane=$(LANE_FINAL).odb)
	$(if $(filter slow,$*),$(call handoff_record,ssb_lane.lef,lane=$(LANE_FINAL).odb))
	$(HANDOFF_LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=handoff_$* CORNERS=$* VIEWS_ODB=$(abspath $<) \
	  VIEWS_DIR=$(abspath $(HANDOFF_WORK)/views/ssb_lane_$*) \
	  VIEWS_SPEF=$(abspath $(HANDOFF_WORK)/views/ssb_lane_$*)/ssb_lane_$*.spef \
	  VIEWS_SDC=$(CURDIR)/constraints/ssb_lane/views.sdc
	mv $(HANDOFF_WORK)/views/ssb_lane_$*/* $(HANDOFF)/
	$(call handoff_seal,ssb_lane_$*.lib)
	$(call handoff_seal,ssb_lane_$*.spef)
	$(if $(filter slow,$*),$(call handoff_seal,ssb_lane.lef))

# TOP SESSIONS
# The top is timed on the hand-off's own lane views. The top's configuration
# has no typical lane view, so that corner's list is given here.
HANDOFF_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/yeadon_ssb \
	NUM_CORES=$(HANDOFF_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)' \
	LANE_ABSTRACT=$(abspath $(HANDOFF)) \
	'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $(abspath $(HANDOFF))/ssb_lane_typical.lib'

$(HANDOFF)/yeadon_ssb_%.lib $(HANDOFF)/yeadon_ssb_%.spef: $(TOP_FINAL).odb $(HANDOFF)/ssb_lane_%.lib $(HANDOFF)/ssb_lane.lef
	rm -rf $(HANDOFF_WORK)/views/yeadon_ssb_$*
	mkdir -p $(HANDOFF_WORK)/views/yeadon_ssb_$* $(HANDOFF)
	$(call handoff_record,yeadon_ssb_$*.lib,top=$(TOP_FINAL).odb lane=$(LANE_FINAL).odb)
	$(call handoff_record,yeadon_ssb_$*.spef,top=$(TOP_FINAL).odb)
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=handoff_$* CORNERS=$* VIEWS_ODB=$(abspath $<) VIEWS_LEF_CORNER=none \
	  VIEWS_DIR=$(abspath $(HANDOFF_WORK)/views/yeadon_ssb_$*) \
	  VIEWS_SPEF=$(abspath $(HANDOFF_WORK)/views/yeadon_ssb_$*)/yeadon_ssb_$*.spef \
	  VIEWS_SDC=$(CURDIR)/constraints/yeadon_ssb/views.sdc
	mv $(HANDOFF_WORK)/views/yeadon_ssb_$*/* $(HANDOFF)/
	$(call handoff_seal,yeadon_ssb_$*.lib)
	$(call handoff_seal,yeadon_ssb_$*.spef)

# READ-BACK
# The lane's LEF against its GDS labels, then every corner of the top's
# Liberty view in a wrapper and of its flat netlist, each in a fresh sta
# session (handoff_readback.tcl).
READBACK_WORK = $(HANDOFF_WORK)/readback

handoff-readback:
	mkdir -p $(READBACK_WORK)
	$(PYTHON_EXE) flow/scripts/handoff_pins.py --cell ssb_lane --lef $(HANDOFF)/ssb_lane.lef \
	  --gds $(HANDOFF)/ssb_lane.gds --technology $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
	  for view in model flat; do \
	    HANDOFF_DIR=$(HANDOFF) READBACK_CORNER=$$corner READBACK_VIEW=$$view READBACK_WORK=$(READBACK_WORK) \
	    READBACK_LIBRARIES=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	      sta -no_splash -exit -threads $(HANDOFF_CORES) flow/scripts/handoff_readback.tcl \
	      2>&1 | tee $(READBACK_WORK)/$${view}_$$corner.log | grep '^READBACK' || exit 1; \
	  done; \
	done
