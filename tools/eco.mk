# Tool commands of the ECO stages (flow/eco.mk)

ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_RUN_ENV = ROUTE_DB=$(ROUTE_DB) RESULTS_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_LOGIC)

.PHONY: eco-equiv eco-gate-sim eco-scan-shift eco-reset-x

# synthesis of the patched RTL, with the frozen script and settings
# The copy is made again whenever a tracked file changes, but the folder is named by the content
# of the patch and of the synthesis inputs, so the copy is only an order prerequisite.
$(ECO_NETLIST): | $(ECO_TREE)/.patched $(ECO_SYNTH_DIR)
	cd $(ECO_TREE) && SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) RTL_FILES="$$(ls rtl/*.sv | sort | tr '\n' ' ')" \
	    $(SYNTH) tools/synth.tcl > $(abspath $(ECO_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[02]|^cells|^registers|^area|^worst" $(ECO_SYNTH_DIR)/synth.log

# the same on the layout's RTL
$(ECO_LAYOUT_NETLIST): | $(ECO_LAYOUT_TREE)/.reverted $(ECO_LAYOUT_SYNTH_DIR)
	cd $(ECO_LAYOUT_TREE) && SYNTH_DIR=$(abspath $(ECO_LAYOUT_SYNTH_DIR)) RTL_FILES="$$(ls rtl/*.sv | sort | tr '\n' ' ')" \
	    $(SYNTH) tools/synth.tcl > $(abspath $(ECO_LAYOUT_SYNTH_DIR))/synth.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[02]|^cells|^registers|^area|^worst" $(ECO_LAYOUT_SYNTH_DIR)/synth.log

# compare points that the patch changes, and the cones that the routed database lacks
# Both netlists are of the layout's RTL, the one that the routed database was made from.
$(ECO_LOGIC): $(ECO_LAYOUT_NETLIST) $(LAYOUT_NETLIST) $(ROUTE_DB) scripts/eco_cones.py scripts/eco_netlist.py \
              scripts/eco_pair.py tools/eco_points.sh | $(ECO_DIR)
	$(PYTHON) scripts/eco_pair.py $(LAYOUT_NETLIST) $(ECO_LAYOUT_NETLIST) $(ECO_DIR)/frozen_paired.v $(ECO_DIR)/patched_paired.v \
	    --lef $(ECO_LEF)
	PYTHON=$(PYTHON) EQUIVALENCE="$(EQUIVALENCE)" tools/eco_points.sh $(ECO_DIR)/frozen_paired.v \
	    $(ECO_DIR)/patched_paired.v $(ECO_DIR)/points $(ECO_POINTS)
	$(PYTHON) scripts/eco_cones.py $(LAYOUT_NETLIST) $(ECO_DIR)/patched_paired.v $(ROUTED_NETLIST) --points $(ECO_POINTS) \
	    --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --output $@

# the ECO stage on the frozen routed database, its picture and fast-corner hold
$(ECO_DB): $(ECO_LOGIC) $(ROUTE_DB) flow/eco.tcl flow/eco_logic.tcl flow/eco_place.tcl flow/eco_clocks.tcl \
           flow/eco_scan.tcl flow/eco_timing.tcl | $(ECO_DIR)
	$(ECO_RUN_ENV) $(PNR) -threads $(THREADS) -no_splash -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }
	RESULTS_DIR=$(ECO_DIR) FROZEN_DIR=$(ROUTE_DIR) $(PNR) -threads $(THREADS) -no_splash -exit flow/eco_timing.tcl > $(ECO_DIR)/timing.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/timing.log; rm -f $@; exit 1; }
	DEF_FILE=$(ECO_DEF) IMAGE_FILE=$(ECO_DIR)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/route_image.tcl > $(ECO_DIR)/image.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/image.log; rm -f $@; exit 1; }
	RESULTS_DIR=$(ECO_DIR) $(PNR) -threads $(THREADS) -no_splash -exit flow/fast_hold.tcl > $(ECO_DIR)/fast.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/fast.log; rm -f $@; exit 1; }
	cat $(ECO_DIR)/timing.txt
	grep -h -E "^(eco|eco_timing|cells|fast):" $(ECO_DIR)/eco.log $(ECO_DIR)/timing.log $(ECO_DIR)/fast.log

# GDS: the ECO's DEF with the kit's cell layouts
$(ECO_GDS): $(ECO_DB) | $(ECO_GDS_DIR)
	DEF_FILE=$(ECO_DEF) GDS_FILE=$@ $(PYTHON_EXE) flow/gds.py > $(ECO_GDS_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_GDS_DIR)/gds.log; rm -f $@; exit 1; }
	grep -E "^gds:" $(ECO_GDS_DIR)/gds.log

# equivalence of the ECO's netlist to the patched RTL, from any power-up and from the resets
# The hints of the patched synthesis lead from the RTL to its netlist, whose registers the ECO's
# netlist shares, so that netlist is added as the last stage of their guide.
ECO_HINTS := $(ECO_DIR)/hints

$(ECO_HINTS)/hints.lec: $(ECO_NETLIST) $(ECO_DB)
	rm -rf $(ECO_HINTS)
	mkdir -p $(ECO_HINTS)
	for file in $(ECO_SYNTH_DIR)/hints/*; do \
	    [ "$$(basename $$file)" = hints.lec ] || ln -f $$file $(ECO_HINTS)/ 2>/dev/null || cp $$file $(ECO_HINTS)/; \
	done
	cp $(ECO_NETLIST) $(ECO_HINTS)/synthesized.v
	sed 's/^guide \(.*\)$$/middle synthesized synthesized.v $(DESIGN_NAME)\nguide \1 synthesized/' \
	    $(ECO_SYNTH_DIR)/hints/hints.lec > $@
	grep -q "^guide .* synthesized$$" $@

eco-equiv: $(ECO_HINTS)/hints.lec
	cd $(ECO_TREE) && PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$$(ls rtl/*.sv | sort | tr '\n' ' ')" \
	    PYTHON=$(PYTHON) SYNTH="$(SYNTH)" EQUIVALENCE="$(EQUIVALENCE)" \
	    tools/equiv.sh replace $(abspath $(ECO_ROUTED_NETLIST)) $(abspath $(ECO_HINTS)) $(abspath $(ECO_EQUIV_DIR))/replace
	cd $(ECO_TREE) && PLATFORM_DIR=$(PLATFORM_DIR) RTL_FILES="$$(ls rtl/*.sv | sort | tr '\n' ' ')" \
	    PYTHON=$(PYTHON) SYNTH="$(SYNTH)" EQUIVALENCE="$(EQUIVALENCE)" \
	    tools/equiv.sh reset $(abspath $(ECO_ROUTED_NETLIST)) $(abspath $(ECO_HINTS)) $(abspath $(ECO_EQUIV_DIR))/reset

# scan shift through the ECO's chains, with the frozen flow's testbench and the ECO's chain listing
eco-scan-shift: $(ECO_DB)
	mkdir -p $(ECO_DIR)/gatesim
	$(PYTHON) scripts/gate_sim.py chains $(ECO_DIR)/chains.tsv $(ECO_DIR)/gatesim/scan_chains.svh
	$(MAKE) scan-shift GATESIM_DIR=$(ECO_DIR)/gatesim GATESIM_NETLIST=$(ECO_ROUTED_NETLIST)

# four-state reset from X on the ECO's netlist, with the frozen flow's testbench
eco-reset-x: $(ECO_DB)
	mkdir -p $(ECO_DIR)/gatesim
	$(MAKE) reset-x GATESIM_DIR=$(ECO_DIR)/gatesim GATESIM_NETLIST=$(ECO_ROUTED_NETLIST)

eco-gate-sim: eco-scan-shift eco-reset-x

# ECO of the frozen design: the change of LAYOUT_PATCH on the routed database, from the netlists of
# the RTL before and after it
MEND_POINTS := $(ROUTE_DIR)/points.txt
MEND_LOGIC := $(ROUTE_DIR)/patch.tcl
ROUTING_NETLIST := $(ROUTING_DIR)/$(DESIGN_NAME).v

$(MEND_LOGIC): $(NETLIST) $(LAYOUT_NETLIST) $(ROUTING_DB) | $(ROUTE_DIR)
	$(PYTHON) scripts/eco_pair.py $(LAYOUT_NETLIST) $(NETLIST) $(ROUTE_DIR)/frozen_paired.v \
	    $(ROUTE_DIR)/patched_paired.v --lef $(ECO_LEF)
	PYTHON=$(PYTHON) EQUIVALENCE="$(EQUIVALENCE)" tools/eco_points.sh $(ROUTE_DIR)/frozen_paired.v \
	    $(ROUTE_DIR)/patched_paired.v $(ROUTE_DIR)/points $(MEND_POINTS)
	$(PYTHON) scripts/eco_cones.py $(LAYOUT_NETLIST) $(ROUTE_DIR)/patched_paired.v $(ROUTING_NETLIST) \
	    --points $(MEND_POINTS) --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --output $@

$(ROUTE_DB): $(MEND_LOGIC) $(ROUTING_DB) | $(ROUTE_DIR)
	ROUTE_DB=$(ROUTING_DB) RESULTS_DIR=$(ROUTE_DIR) ECO_PATCH=$(MEND_LOGIC) ECO_FROZEN_DESIGN=1 \
	    $(PNR) -threads $(THREADS) -no_splash -exit flow/eco.tcl > $(ROUTE_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/eco.log; rm -f $@; exit 1; }
	RESULTS_DIR=$(ROUTE_DIR) FROZEN_DIR=$(ROUTING_DIR) $(PNR) -threads $(THREADS) -no_splash -exit flow/eco_timing.tcl \
	    > $(ROUTE_DIR)/timing.log 2>&1 || { tail -20 $(ROUTE_DIR)/timing.log; rm -f $@; exit 1; }
	DEF_FILE=$(ROUTED_DEF) IMAGE_FILE=$(ROUTE_DIR)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/route_image.tcl > $(ROUTE_DIR)/image.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/image.log; rm -f $@; exit 1; }
	RESULTS_DIR=$(ROUTE_DIR) $(PNR) -threads $(THREADS) -no_splash -exit flow/fast_hold.tcl > $(ROUTE_DIR)/fast.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/fast.log; rm -f $@; exit 1; }
	cat $(ROUTE_DIR)/timing.txt
	grep -h -E "^(eco|eco_timing|cells|fast):" $(ROUTE_DIR)/eco.log $(ROUTE_DIR)/timing.log $(ROUTE_DIR)/fast.log
