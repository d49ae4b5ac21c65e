# Peak search against the reference model
PYTHON ?= python3
include ../../../tools/tools.mk

ROOT  := ../../..
BUILD ?= $(ROOT)/build/tests/peak_search
SEED  ?= 1

RTL := $(addprefix $(ROOT)/rtl/,cfr_peak_search.sv clock_gate.sv)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all cases run verilate clean

all: run verilate

cases:
	mkdir -p $(BUILD)
	$(PYTHON) peak_cases.py $(BUILD)/cases --seed $(SEED) > $(BUILD)/cases.log

# four-state run
run: cases
	$(SIM_RUN) tb_peak_search.sv $(RTL) -v $(CELLS) --top tb_peak_search --seed $(SEED) \
		+cases=$(BUILD)/cases 2>&1 | tee $(BUILD)/run.log
	grep -q "BENCH PASS" $(BUILD)/run.log

# two-state run from a random start
verilate: cases
	$(SIM_VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module tb_peak_search -Mdir $(BUILD)/obj tb_peak_search.sv $(RTL) -v $(CELLS) \
		> $(BUILD)/verilate.log 2>&1
	$(BUILD)/obj/Vtb_peak_search +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(BUILD)/cases \
		2>&1 | tee $(BUILD)/verilate_run.log
	grep -q "BENCH PASS" $(BUILD)/verilate_run.log

clean:
	rm -rf $(BUILD)
