# Lane testbench: make (all tests), make TESTS=admission, make lint
ROOT := ../../..
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/unit/lane
SEED ?= 1
TESTS ?= packing malformed admission snapshot overrun reset

LANE_RTL := $(addprefix $(ROOT)/rtl/, \
    cfr_lane.sv cfr_packer.sv cfr_sequencer.sv cfr_merge.sv cfr_list_build.sv \
    cfr_lane_list.sv cfr_lane_output.sv cfr_lane_counters.sv)
WRAPPERS := $(addprefix $(ROOT)/rtl/, clock_gate.sv sram_256x128.sv sram_256x64.sv \
    sram_256x32.sv regfile_128x64.sv regfile_64x64.sv) \
    $(wildcard $(ROOT)/rtl/macros/*.v)

# The transform, peak search and updater with their own submodules. Another
# set can be given on the command line, with UNIT_DEFINES to match.
UNITS ?= $(wildcard $(ROOT)/rtl/cfr_transform*.sv $(ROOT)/rtl/cfr_peak_search*.sv \
    $(ROOT)/rtl/cfr_updater*.sv)
UNIT_DEFINES ?= +define+REAL_UNITS

SOURCES := $(LANE_RTL) $(WRAPPERS) $(UNITS) ICGx1_ASAP7_75t_R.sv tb_lane.sv

.PHONY: all run verilate lint $(TESTS)

all: run

run: $(TESTS)

$(TESTS):
	@mkdir -p $(BUILD)
	$(SIM_RUN) --top tb_lane --seed $(SEED) $(UNIT_DEFINES) $(SOURCES) +test=$@ \
	    > $(BUILD)/$@.log 2>&1; status=$$?; \
	    grep -E "FIGURE|TEST|ERROR|note:" $(BUILD)/$@.log; \
	    grep -q "TEST PASS" $(BUILD)/$@.log && [ $$status -eq 0 ]

verilate:
	@mkdir -p $(BUILD)
	$(SIM_VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    $(subst +define+,-D,$(UNIT_DEFINES)) --top-module tb_lane \
	    --Mdir $(BUILD)/obj $(SOURCES)
	for test in $(TESTS); do \
	    $(BUILD)/obj/Vtb_lane +test=$$test > $(BUILD)/$$test.verilator.log 2>&1; \
	    grep -E "FIGURE|TEST|ERROR|note:" $(BUILD)/$$test.verilator.log; \
	    grep -q "TEST PASS" $(BUILD)/$$test.verilator.log || exit 1; \
	done

lint:
	verilator --lint-only -Wall --top-module cfr_lane $(LANE_RTL) $(WRAPPERS) $(UNITS) \
	    ICGx1_ASAP7_75t_R.sv
