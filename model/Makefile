ROOT := $(abspath ..)
BUILD := $(ROOT)/build/model
THREADS := 2
CHECK := sh $(ROOT)/model/murphi/check.sh
PIPELINE := $(ROOT)/model/murphi/lane_pipeline.m
PROTOCOL := $(ROOT)/model/murphi/lane_protocol.m

.PHONY: model selftest cases cases-check murphi counterexamples alternatives

model: selftest cases-check murphi counterexamples

# REFERENCE MODEL
selftest:
	mkdir -p $(BUILD)
	cd $(ROOT) && python3 -m model.selftest
	cd $(ROOT) && ! python3 -m model.selftest --wrong > $(BUILD)/selftest_wrong.log
	grep -q "^FAIL test_check_bytes" $(BUILD)/selftest_wrong.log
	@echo "PASS selftest fails on the wrong check byte"

cases:
	cd $(ROOT) && python3 tests/cases/generate.py

cases-check:
	rm -rf $(BUILD)/cases
	cd $(ROOT) && python3 tests/cases/generate.py --out $(BUILD)/cases
	diff -r -x generate.py -x __pycache__ $(ROOT)/tests/cases $(BUILD)/cases
	@echo "PASS tests/cases matches the generator"

# MURPHI MODELS OF THE DESIGN
murphi:
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS)
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS)

# Each run flips one design choice and must fail with the named property.
# They run on one thread, so the counterexample is the shortest and repeatable.
counterexamples:
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) ALLOCATION_BOUND false "order: the completion pointer stays within one queue"
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) HIT_AFTER_ISSUE false "data: a row was read with another request's beat"
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) RESET_RETURN_PIPE false "ownership: a row write arrived for a slot with no owner"
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) RESET_REQUEST_REG false "ownership: the fabric got a request on a tag that is outstanding"
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) RESET_CORE_SIDE false "order: the completion pointer stays within one queue"
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) FABRIC_DROPS false "data: a row was read with another request's beat"
	$(CHECK) $(PROTOCOL) $(BUILD) $(THREADS) LATE_DUPLICATES true "ownership: the fabric got a request on a tag that is outstanding"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) ALLOCATION_BOUND false "order: the completion pointer stays within one queue"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) HIT_AFTER_ISSUE false "data: a row was read with another request's beat"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) RESET_RETURN_PIPE false "ownership: a row was written in a slot with no owner"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) RESET_REQUEST_REG false "ownership: the fabric took a tag that is outstanding"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) RESET_CORE_SIDE false "order: a descriptor was popped from an empty queue"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) FABRIC_DROPS false "data: a row was read with another request's beat"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) LATE_DUPLICATES true "data: a row was read with another request's beat"
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) RESET_EDGES 1 "ownership: the fabric took a tag that is outstanding"

# Choices the design may take either way. Every run must pass.
alternatives:
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) RESET_ROW_BITS false
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) ALLOCATE_SAME_EDGE true
	$(CHECK) $(PIPELINE) $(BUILD) $(THREADS) LOOKUP_AT_PORT false
