# Equivalence of the routed netlist to the RTL

ROUTED_NETLIST := $(ROUTE_DIR)/$(DESIGN_NAME).v
SYNTH_HINTS := $(ROUTE_DIR)/hints
EQUIV_DIR := $(ROUTE_DIR)/equiv
EQUIV_PROBE_DIR := $(ROUTE_DIR)/equiv-probe
EQUIV_RUN = PYTHON=$(PYTHON) SYNTH="$(SYNTH)" EQUIVALENCE="$(EQUIVALENCE)" tools/equiv.sh

.PHONY: equiv equiv-probe

# From any power-up, then from the resets. The designed clk structure copies clock gates by
# tap: equiv.sh then first proves each copy's enable equal to its gate's and folds the copies into
# their gates (EQUIV_GATE_COPIES). The ECO's equivalence does the same.
export EQUIV_GATE_COPIES := $(if $(filter designed,$(CLOCK_STRUCTURE)),fold,keep)

# The routed netlist is the layout's synthesis with the frozen design's ECO. The hints of the
# current RTL's synthesis lead to that synthesis's netlist, whose registers the routed netlist
# shares, so that netlist is added as the last stage of their guide.
$(SYNTH_HINTS)/hints.lec: $(NETLIST) $(ROUTE_DB)
	rm -rf $(SYNTH_HINTS)
	mkdir -p $(SYNTH_HINTS)
	for file in $(SYNTH_DIR)/hints/*; do \
	    [ "$$(basename $$file)" = hints.lec ] || ln -f $$file $(SYNTH_HINTS)/ 2>/dev/null || cp $$file $(SYNTH_HINTS)/; \
	done
	cp $(NETLIST) $(SYNTH_HINTS)/synthesized.v
	sed 's/^guide \(.*\)$$/middle synthesized synthesized.v $(DESIGN_NAME)\nguide \1 synthesized/' \
	    $(SYNTH_DIR)/hints/hints.lec > $@
	grep -q "^guide .* synthesized$$" $@

equiv: $(SYNTH_HINTS)/hints.lec
	$(EQUIV_RUN) replace $(ROUTED_NETLIST) $(SYNTH_HINTS) $(EQUIV_DIR)/replace
	$(EQUIV_RUN) reset $(ROUTED_NETLIST) $(SYNTH_HINTS) $(EQUIV_DIR)/reset

# The probe turns one OA22 into an AO22 and passes only if the proof from the resets ends in a
# counterexample. From any power-up the checker ends such a run without an answer (exit 2),
# which fails the check but gives no trace, since the RTL may start in whatever state explains
# the difference. The gate is the first whose fan-out reaches a memory's write data without
# passing a register.
PROBE_CELL ?= OA22x2_ASAP7_75t_R
PROBE_TO ?= AO22x2_ASAP7_75t_R
PROBE_REACH ?= /wd_in

equiv-probe: $(SYNTH_HINTS)/hints.lec
	$(PYTHON) scripts/swap_cell.py $(ROUTED_NETLIST) $(EQUIV_PROBE_DIR).v --cell $(PROBE_CELL) --to $(PROBE_TO) \
	    --reach $(PROBE_REACH)
	status=0; $(EQUIV_RUN) reset $(EQUIV_PROBE_DIR).v $(SYNTH_HINTS) $(EQUIV_PROBE_DIR) || status=$$?; \
	if [ $$status -eq 1 ] && [ -s $(EQUIV_PROBE_DIR)/difference.vcd ]; then \
	    echo "equiv-probe: the changed gate was found, with a counterexample in difference.vcd"; \
	else \
	    echo "equiv-probe: expected a difference (exit 1), got exit $$status"; exit 1; \
	fi
