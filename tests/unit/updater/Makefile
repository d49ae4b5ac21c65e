# Updater and excess unit against the reference model
PYTHON ?= python3
include ../../../tools/tools.mk

ROOT  := ../../..
BUILD ?= $(ROOT)/build/tests/updater
SEED  ?= 1

RTL := $(addprefix $(ROOT)/rtl/,cfr_updater.sv cfr_excess.sv sram_256x64.sv clock_gate.sv)
MACROS := $(ROOT)/rtl/macros/fakeram_256x64.v
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all cases run verilate clean

all: run verilate

cases:
	mkdir -p $(BUILD)
	$(PYTHON) updater_cases.py $(BUILD)/cases --seed $(SEED) > $(BUILD)/cases.log

# four-state runs, one for each lane's slot
run: cases
	for lane in 0 1; do \
		$(SIM_RUN) tb_updater.sv $(RTL) $(MACROS) -v $(CELLS) --top tb_updater -G LANE=$$lane --seed $(SEED) \
			+cases=$(BUILD)/cases > $(BUILD)/run_$$lane.log 2>&1; \
		tail -3 $(BUILD)/run_$$lane.log; \
		grep -q "BENCH PASS" $(BUILD)/run_$$lane.log || exit 1; \
	done

# two-state run from a random start, with the shortest kernel latency that the schedule allows
verilate: cases
	$(SIM_VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module tb_updater -GLANE=1 -GKERNEL_LATENCY=4 -Mdir $(BUILD)/obj tb_updater.sv $(RTL) $(MACROS) -v $(CELLS) \
		> $(BUILD)/verilate.log 2>&1
	$(BUILD)/obj/Vtb_updater +verilator+rand+reset+2 +verilator+seed+$(SEED) +cases=$(BUILD)/cases \
		2>&1 | tee $(BUILD)/verilate_run.log
	grep -q "BENCH PASS" $(BUILD)/verilate_run.log

clean:
	rm -rf $(BUILD)
