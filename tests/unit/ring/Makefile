# Ring node and clock-domain crossing tests
include ../../../tools/tools.mk

ROOT  := ../../..
BUILD ?= $(ROOT)/build/tests/ring
SEED  ?= 1

# LANE_MODEL replaces the lane and everything below it.
LANE_MODEL ?=
TOP_RTL := augite_cfr cfr_ring_node cfr_ring_registers cfr_config_cdc cfr_status_cdc cfr_table_cdc \
	cfr_kernel_unit cfr_map_unit sync_bit reset_sync clock_gate sram_256x64 sram_128x64
RTL := $(if $(LANE_MODEL),$(TOP_RTL:%=$(ROOT)/rtl/%.sv) $(LANE_MODEL),$(wildcard $(ROOT)/rtl/*.sv))
MACROS := $(wildcard $(ROOT)/rtl/macros/*.v)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all run verilate shared clean

all: run verilate shared

# four-state run
run:
	mkdir -p $(BUILD)
	$(SIM_RUN) tb_ring.sv $(RTL) $(MACROS) -v $(CELLS) --top tb_ring --seed $(SEED) 2>&1 | tee $(BUILD)/run.log
	grep -q "BENCH PASS" $(BUILD)/run.log

# two-state run from a random start
verilate:
	mkdir -p $(BUILD)
	$(SIM_VERILATE) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		--top-module tb_ring -Mdir $(BUILD)/obj tb_ring.sv $(RTL) $(MACROS) -v $(CELLS) > $(BUILD)/verilate.log 2>&1
	$(BUILD)/obj/Vtb_ring +verilator+rand+reset+2 +verilator+seed+$(SEED) 2>&1 | tee $(BUILD)/verilate_run.log
	grep -q "BENCH PASS" $(BUILD)/verilate_run.log

# kernel and map units alone
SHARED_RTL := $(addprefix $(ROOT)/rtl/,cfr_kernel_unit.sv cfr_map_unit.sv clock_gate.sv sram_256x64.sv sram_128x64.sv)

shared:
	mkdir -p $(BUILD)
	$(SIM_RUN) tb_shared.sv $(SHARED_RTL) $(MACROS) -v $(CELLS) --top tb_shared --seed $(SEED) 2>&1 | tee $(BUILD)/shared.log
	grep -q "BENCH PASS" $(BUILD)/shared.log

clean:
	rm -rf $(BUILD)
