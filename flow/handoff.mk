# Hand-off views of the routed block for chip integration

HANDOFF_DIR := $(STAGES)/handoff
HANDOFF_RUN := $(HANDOFF_DIR)/run
HANDOFF_CORNERS := ss ff tt
HANDOFF_SDC := $(HANDOFF_RUN)/func_undriven.sdc
HANDOFF_BLOCK := $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.v _nominal.spef .sdc .lef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: handoff

handoff: $(HANDOFF_BLOCK) $(HANDOFF_MODELS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds

# netlist, parasitics, constraints and abstract
$(HANDOFF_BLOCK) &: $(ROUTE_DB) $(SDC_FILE) flow/libraries.tcl flow/handoff.tcl
	mkdir -p $(HANDOFF_RUN)
	ROUTE_DB=$(ROUTE_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/handoff.tcl > $(HANDOFF_RUN)/handoff.log 2>&1 \
	    || { tail -20 $(HANDOFF_RUN)/handoff.log; rm -f $(HANDOFF_BLOCK); exit 1; }
	grep -E "^handoff:" $(HANDOFF_RUN)/handoff.log

# The models' constraints leave out set_driving_cell, because a driving cell on the clock port
# would be counted into every arc of the model.
$(HANDOFF_SDC): $(SDC_FILE)
	mkdir -p $(HANDOFF_RUN)
	grep -v "^set_driving_cell" $< > $@

# timing models, one corner a session
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(ROUTE_DB) $(HANDOFF_DIR)/$(DESIGN_NAME)_nominal.spef $(HANDOFF_SDC) \
                                     flow/handoff_model.tcl
	CORNER=$* ROUTE_DB=$(ROUTE_DB) HANDOFF_DIR=$(HANDOFF_DIR) MODEL_SDC=$(HANDOFF_SDC) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/handoff_model.tcl > $(HANDOFF_RUN)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_RUN)/model_$*.log; rm -f $@; exit 1; }
	grep -E "^handoff:" $(HANDOFF_RUN)/model_$*.log

# layout
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# the same views of the ECO's routed block
ECO_HANDOFF_DIR := $(ECO_STAGES)/handoff
ECO_HANDOFF_RUN := $(ECO_HANDOFF_DIR)/run
ECO_HANDOFF_BLOCK := $(addprefix $(ECO_HANDOFF_DIR)/$(DESIGN_NAME),.v _nominal.spef .sdc .lef)
ECO_HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: eco-handoff

eco-handoff: $(ECO_HANDOFF_BLOCK) $(ECO_HANDOFF_MODELS) $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).gds

$(ECO_HANDOFF_BLOCK) &: $(ECO_DB) $(SDC_FILE) flow/libraries.tcl flow/handoff.tcl
	mkdir -p $(ECO_HANDOFF_RUN)
	ROUTE_DB=$(ECO_DB) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/handoff.tcl > $(ECO_HANDOFF_RUN)/handoff.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF_RUN)/handoff.log; rm -f $(ECO_HANDOFF_BLOCK); exit 1; }
	grep -E "^handoff:" $(ECO_HANDOFF_RUN)/handoff.log

$(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(ECO_DB) $(ECO_HANDOFF_DIR)/$(DESIGN_NAME)_nominal.spef $(HANDOFF_SDC) \
                                         flow/handoff_model.tcl
	CORNER=$* ROUTE_DB=$(ECO_DB) HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODEL_SDC=$(HANDOFF_SDC) \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/handoff_model.tcl > $(ECO_HANDOFF_RUN)/model_$*.log 2>&1 \
	    || { tail -20 $(ECO_HANDOFF_RUN)/model_$*.log; rm -f $@; exit 1; }
	grep -E "^handoff:" $(ECO_HANDOFF_RUN)/model_$*.log

$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).gds: $(ECO_GDS)
	mkdir -p $(ECO_HANDOFF_DIR)
	cp $< $@

# tables of the integration notes: pins, supply straps and memories from the final DEF, and the
# clock arrivals at each corner from the routed database
.PHONY: integration-tables

integration-tables: final
	mkdir -p $(HANDOFF_RUN)
	for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner ROUTE_DB=$(ROUTE_DB) SPEF_FILE=$(ROUTE_DIR)/$(DESIGN_NAME).spef \
	    CLOCKS_FILE=$(HANDOFF_RUN)/clocks_$$corner.txt \
	        $(PNR) -threads $(THREADS) -no_splash -exit flow/integration_clocks.tcl > $(HANDOFF_RUN)/clocks_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_RUN)/clocks_$$corner.log; exit 1; }; \
	    grep -E "^integration_clocks:" $(HANDOFF_RUN)/clocks_$$corner.log; \
	done
	$(PYTHON) scripts/integration_tables.py $(FINAL_DIR)/$(DESIGN_NAME).def doc/integration_tables.rst \
	    --memories $(MACROS) --clocks $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/clocks_$(corner).txt)
