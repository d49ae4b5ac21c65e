# Tool commands for each step of the flow
SIM_RUN      ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIVALENCE  ?= eqcheck

# synthesis
$(NETLIST): | $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[02]|^cells|^registers|^area|^worst" $(SYNTH_DIR)/synth.log

# synthesis of the RTL that the layout was made from, in its own copy
$(LAYOUT_NETLIST): | $(LAYOUT_TREE)/.reverted $(LAYOUT_SYNTH_DIR)
	cd $(LAYOUT_TREE) && SYNTH_DIR=$(abspath $(LAYOUT_SYNTH_DIR)) RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH) tools/synth.tcl > $(abspath $(LAYOUT_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -20 $(LAYOUT_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[02]|^cells|^registers|^area|^worst" $(LAYOUT_SYNTH_DIR)/synth.log

# floorplan: die, scan flops, memories, pins, grid and the M7 reservation
$(FLOORPLAN_DB): $(LAYOUT_NETLIST) | $(FLOORPLAN_DIR)
	NETLIST=$(LAYOUT_NETLIST) RESULTS_DIR=$(FLOORPLAN_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; rm -f $@; exit 1; }
	grep -E "^(floorplan|macros|m7_reserve|scan_swap):" $(FLOORPLAN_DIR)/floorplan.log

# placement and its timing, then a picture of the placed die
$(PLACE_DB): $(FLOORPLAN_DB) | $(PLACE_DIR)
	FLOORPLAN_DB=$(FLOORPLAN_DB) RESULTS_DIR=$(PLACE_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/place.log; rm -f $@; exit 1; }
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(PLACE_DIR)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/image.log; rm -f $@; exit 1; }
	cat $(PLACE_DIR)/timing.txt
	grep -E "^(spares|cells|utilization|phase_address|phase_read|frame_read):" $(PLACE_DIR)/place.log

$(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR):
	mkdir -p $@

# scan chains and the scan_en tree
$(SCAN_DB): $(PLACE_DB) | $(SCAN_DIR)
	PLACE_DB=$(PLACE_DB) RESULTS_DIR=$(SCAN_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/scan.tcl > $(SCAN_DIR)/scan.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/scan.log; rm -f $@; exit 1; }
	grep -E "^(scan_stitch|scan):" $(SCAN_DIR)/scan.log

# clock trees and timing repair
$(CTS_DB): $(SCAN_DB) | $(CTS_DIR)
	SCAN_DB=$(SCAN_DB) RESULTS_DIR=$(CTS_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -20 $(CTS_DIR)/cts.log; rm -f $@; exit 1; }
	cat $(CTS_DIR)/timing.txt
	grep -E "^(cts|cts_unbalanced|clock_tree|clock_balance|cells):" $(CTS_DIR)/cts.log

# global and detailed routing, fill, extraction, a picture of the routed die and fast-corner hold
$(ROUTING_DB): $(CTS_DB) | $(ROUTING_DIR)
	CTS_DB=$(CTS_DB) RESULTS_DIR=$(ROUTING_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/route.tcl > $(ROUTING_DIR)/route.log 2>&1 \
	    || { tail -20 $(ROUTING_DIR)/route.log; rm -f $@; exit 1; }
	DEF_FILE=$(ROUTING_DEF) IMAGE_FILE=$(ROUTING_DIR)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/route_image.tcl > $(ROUTING_DIR)/image.log 2>&1 \
	    || { tail -20 $(ROUTING_DIR)/image.log; rm -f $@; exit 1; }
	RESULTS_DIR=$(ROUTING_DIR) $(PNR) -threads $(THREADS) -no_splash -exit flow/fast_hold.tcl > $(ROUTING_DIR)/fast.log 2>&1 \
	    || { tail -20 $(ROUTING_DIR)/fast.log; rm -f $@; exit 1; }
	cat $(ROUTING_DIR)/timing.txt
	grep -h -E "^(global_route|route|cells|fast|phase_address|phase_read|frame_read):" $(ROUTING_DIR)/route.log $(ROUTING_DIR)/fast.log
