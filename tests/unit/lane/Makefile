# Lane testbench: make (every test and case), make TESTS=admission CASES=, make lint
ROOT := ../../..
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/unit/lane
SEED ?= 1
THREADS ?= 4
TESTS ?= packing malformed admission snapshot overrun reset
CASES ?= normal alternating clamped dense_maps no_iterations overrun peaks saturation workload

# All of rtl/ but the top, so that the transform, peak search and updater come
# with their own submodules. EXCLUDE and EXTRA swap units for other models, with
# DEFINES to match: without REAL_UNITS the testbench expects a transform that
# passes the spectrum through and an updater that adds a known step.
EXCLUDE ?=
EXTRA ?=
DEFINES ?= +define+REAL_UNITS
RTL := $(filter-out %/augite_cfr.sv $(EXCLUDE), $(wildcard $(ROOT)/rtl/*.sv)) \
    $(wildcard $(ROOT)/rtl/macros/*.v)
SOURCES := $(RTL) $(EXTRA) ICGx1_ASAP7_75t_R.sv tb_lane.sv

CASE_TARGETS := $(addprefix case_, $(CASES))

.PHONY: all run verilate lint $(TESTS) $(CASE_TARGETS)

all: run

run: $(TESTS) $(CASE_TARGETS)

$(TESTS):
	@mkdir -p $(BUILD)
	@$(SIM_RUN) --threads 1 --build-threads $(THREADS) --top tb_lane --seed $(SEED) \
	    $(DEFINES) $(SOURCES) +test=$@ \
	    > $(BUILD)/$@.log 2>&1; status=$$?; \
	    grep -E "FIGURE|TEST|ERROR|note:" $(BUILD)/$@.log; \
	    grep -q "TEST PASS" $(BUILD)/$@.log && [ $$status -eq 0 ]

$(CASE_TARGETS): case_%:
	@mkdir -p $(BUILD)
	@$(SIM_RUN) --threads 1 --build-threads $(THREADS) --top tb_lane --seed $(SEED) \
	    $(DEFINES) $(SOURCES) +case=$(ROOT)/tests/cases/$* \
	    > $(BUILD)/case_$*.log 2>&1; status=$$?; \
	    grep -E "FIGURE|TEST|ERROR|note:" $(BUILD)/case_$*.log; \
	    grep -q "TEST PASS" $(BUILD)/case_$*.log && [ $$status -eq 0 ]

verilate:
	@mkdir -p $(BUILD)
	$(SIM_VERILATE) --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    $(subst +define+,-D,$(DEFINES)) --top-module tb_lane \
	    --Mdir $(BUILD)/obj $(SOURCES)
	@for test in $(TESTS); do \
	    $(BUILD)/obj/Vtb_lane +test=$$test > $(BUILD)/$$test.verilator.log 2>&1; \
	    grep -E "FIGURE|TEST|ERROR|note:" $(BUILD)/$$test.verilator.log; \
	    grep -q "TEST PASS" $(BUILD)/$$test.verilator.log || exit 1; \
	done
	@for case in $(CASES); do \
	    $(BUILD)/obj/Vtb_lane +case=$(ROOT)/tests/cases/$$case > $(BUILD)/case_$$case.verilator.log 2>&1; \
	    grep -E "FIGURE|TEST|ERROR|note:" $(BUILD)/case_$$case.verilator.log; \
	    grep -q "TEST PASS" $(BUILD)/case_$$case.verilator.log || exit 1; \
	done

lint:
	verilator --lint-only -Wall --top-module cfr_lane $(RTL) ICGx1_ASAP7_75t_R.sv
