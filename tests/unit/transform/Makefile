# Inverse transform against the reference model
PYTHON ?= python3
include ../../../tools/tools.mk

ROOT  := ../../..
BUILD ?= $(ROOT)/build/tests/transform
SEED  ?= 1

RTL := $(wildcard $(ROOT)/rtl/cfr_transform*.sv) \
	$(addprefix $(ROOT)/rtl/,sram_256x64.sv regfile_128x64.sv regfile_64x64.sv clock_gate.sv)
MACROS := $(addprefix $(ROOT)/rtl/macros/,fakeram_256x64.v fakeregfile_128x64.v fakeregfile_64x64.v)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all cases run verilate clean

all: run verilate

cases:
	mkdir -p $(BUILD)
	$(PYTHON) transform_cases.py $(BUILD)/cases --seed $(SEED) > $(BUILD)/cases.log

# four-state run
run: cases
	$(SIM_RUN) tb_transform.sv $(RTL) $(MACROS) -v $(CELLS) --top tb_transform --seed $(SEED) \
		+cases=$(BUILD)/cases 2>&1 | tee $(BUILD)/run.log
	grep -q "BENCH PASS" $(BUILD)/run.log

# two-state run from a random start
verilate: cases
	$(SIM_VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module tb_transform -Mdir $(BUILD)/obj tb_transform.sv $(RTL) $(MACROS) -v $(CELLS) \
		> $(BUILD)/verilate.log 2>&1
	$(BUILD)/obj/Vtb_transform +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(BUILD)/cases \
		2>&1 | tee $(BUILD)/verilate_run.log
	grep -q "BENCH PASS" $(BUILD)/verilate_run.log

clean:
	rm -rf $(BUILD)
