# Gate-level simulations of the routed netlist with the simulator (poppy)

GATESIM_DIR := $(ROUTE_DIR)/gatesim
GATESIM_THREADS ?= 4
GATESIM_SEED ?= 1
GATESIM_NETLIST := $(ROUTE_DIR)/$(DESIGN_NAME).v
GATESIM_BROKEN := $(GATESIM_DIR)/broken/$(DESIGN_NAME).v
GATESIM_BROKEN_CHAIN := 5

# The designed clock structure stitches the chains again after the tree.
GATESIM_CHAINS := $(if $(filter designed,$(CLOCK_STRUCTURE)),$(CTS_DIR),$(SCAN_DIR))/chains.tsv

# kit cell models, RVT only in the kit
GATESIM_KIT := $(PLATFORM_DIR)/verilog/stdcell
GATESIM_KIT_MODELS := $(addprefix $(GATESIM_KIT)/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

# Zero delay and four states, every register and memory word from X.
GATESIM_RUN = $(SIM_RUN) -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
    --seed $(GATESIM_SEED) -G LANES=$(LANES)

.PHONY: gate-sim scan-shift reset-x gate-sim-probe

gate-sim: scan-shift reset-x gate-sim-probe

# cells and memories
$(GATESIM_DIR)/cells.f: $(ROUTE_DB) scripts/gate_sim.py
	mkdir -p $(GATESIM_DIR)
	$(PYTHON) scripts/gate_sim.py models $(GATESIM_DIR)/models $(GATESIM_KIT_MODELS)
	( for file in $(wildcard rtl/macros/*.v); do echo $$file; done; \
	  for file in $(GATESIM_KIT_MODELS) $(GATESIM_DIR)/models/*.v; do echo "-v $$file"; done ) > $@

$(GATESIM_DIR)/scan_chains.svh: $(ROUTE_DB) scripts/gate_sim.py
	mkdir -p $(GATESIM_DIR)
	$(PYTHON) scripts/gate_sim.py chains $(GATESIM_CHAINS) $@

$(GATESIM_BROKEN): $(ROUTE_DB) scripts/gate_sim.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/gate_sim.py broken --chain $(GATESIM_BROKEN_CHAIN) $(GATESIM_NETLIST) $(GATESIM_CHAINS) $@

# scan shift through every chain
scan-shift: $(GATESIM_DIR)/cells.f $(GATESIM_DIR)/scan_chains.svh
	@start=$$(date +%s); \
	$(GATESIM_RUN) -f $(GATESIM_DIR)/cells.f $(GATESIM_NETLIST) +incdir+$(GATESIM_DIR) \
	    tests/gate/scan_shift_tb.sv --top scan_shift_tb > $(GATESIM_DIR)/scan_shift.log 2>&1; status=$$?; \
	sed -n '/^chain/,/SCAN SHIFT/p' $(GATESIM_DIR)/scan_shift.log; \
	echo "scan-shift: exit $$status, wall $$(( $$(date +%s) - start )) s"; \
	grep -q "SCAN SHIFT PASS" $(GATESIM_DIR)/scan_shift.log && [ $$status -eq 0 ]

# four-state reset from X
reset-x: $(GATESIM_DIR)/cells.f
	@start=$$(date +%s); \
	$(GATESIM_RUN) -f $(GATESIM_DIR)/cells.f $(GATESIM_NETLIST) \
	    tests/gate/reset_x_tb.sv --top reset_x_tb > $(GATESIM_DIR)/reset_x.log 2>&1; status=$$?; \
	sed -n '/^outputs/,/RESET X/p' $(GATESIM_DIR)/reset_x.log; \
	echo "reset-x: exit $$status, wall $$(( $$(date +%s) - start )) s"; \
	grep -q "RESET X PASS" $(GATESIM_DIR)/reset_x.log && [ $$status -eq 0 ]

# Both runs here must fail: the scan shift on a netlist with one flop bypassed,
# in that chain alone, and the reset test with the resets never asserted.
gate-sim-probe: $(GATESIM_DIR)/cells.f $(GATESIM_DIR)/scan_chains.svh $(GATESIM_BROKEN)
	@$(GATESIM_RUN) -f $(GATESIM_DIR)/cells.f $(GATESIM_BROKEN) +incdir+$(GATESIM_DIR) \
	    tests/gate/scan_shift_tb.sv --top scan_shift_tb > $(GATESIM_DIR)/probe_scan_shift.log 2>&1; status=$$?; \
	sed -n '/^chain/,/SCAN SHIFT/p' $(GATESIM_DIR)/probe_scan_shift.log; \
	echo "probe scan-shift: exit $$status"; \
	grep -q "SCAN SHIFT FAIL: chains $(GATESIM_BROKEN_CHAIN)$$" $(GATESIM_DIR)/probe_scan_shift.log && [ $$status -ne 0 ]
	@$(GATESIM_RUN) -f $(GATESIM_DIR)/cells.f $(GATESIM_NETLIST) +no_reset \
	    tests/gate/reset_x_tb.sv --top reset_x_tb > $(GATESIM_DIR)/probe_reset_x.log 2>&1; status=$$?; \
	sed -n '/^outputs/,/RESET X/p' $(GATESIM_DIR)/probe_reset_x.log; \
	echo "probe reset-x: exit $$status"; \
	grep -q "RESET X FAIL" $(GATESIM_DIR)/probe_reset_x.log && [ $$status -ne 0 ]
	@echo "gate-sim-probe: both bad cases failed as they must"
