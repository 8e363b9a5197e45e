# YEADON-SSB build and check targets. Results go under build/.

SHELL := /bin/bash
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: help model bench bench-lane early ci signoff clean

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make model     Murphi models of the lane protocol (outside CI)"
	@echo "make bench     testbench runs through signoff (top and lane)"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff"
	@echo "make handoff   views of both levels for the level above, in build/handoff"

-include flow/flow.mk
-include flow/yeadon_ssb/top.mk
-include tests/fourstate/fourstate.mk
-include tests/reset_start/reset_start.mk
-include tests/assertions/assertions.mk
-include flow/checks.mk
-include flow/handoff.mk

# VERIFICATION

model:
	$(MAKE) -C model model

bench:
	$(SIGNOFF) run signoff/yeadon_ssb.toml --only lock,design,bench --out build/signoff/yeadon_ssb.bench

bench-lane:
	$(SIGNOFF) run signoff/ssb_lane.toml --only lock,design,bench --out build/signoff/ssb_lane.bench

# The workload test at bench seeds 1 to 20, outside CI: a listed miss
.PHONY: workload-seeds
workload-seeds:
	bash tests/workload_seeds/run.sh

# Every lane's corrected-error count past 65,535 beats, outside CI
.PHONY: sec-saturation
sec-saturation:
	bash tests/sec_saturation/run.sh

# RELEASE RUN

signoff:
	RESUME=$(RESUME) bash scripts/signoff.sh

# CI

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff

# EARLY CONSTRAINT CHECKS
.PHONY: lane-early top-early
lane-early: lane-place
	$(SIGNOFF) run signoff/ssb_lane.toml --early build/flow/ssb_lane/results/asap7/ssb_lane/base/3_place.odb --out build/signoff/ssb_lane.early

top-synth: lane-abstract

top-early: top-synth
	$(SIGNOFF) run signoff/yeadon_ssb.toml --early build/flow/yeadon_ssb/results/asap7/yeadon_ssb/base/1_2_yosys.v --out build/signoff/yeadon_ssb.early
