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

# floorplan: die, scan flops, memories, pins, grid and the M7 reservation
$(FLOORPLAN_DB): $(NETLIST) | $(FLOORPLAN_DIR)
	NETLIST=$(NETLIST) RESULTS_DIR=$(FLOORPLAN_DIR) \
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
