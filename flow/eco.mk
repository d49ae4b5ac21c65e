# Late change as an ECO on the frozen routed database: the patch on a copy of the tracked files,
# its synthesis, the ECO stage, the final views and the ECO's own checks

ECO_PATCH ?= eco/four_steps.patch
ECO_NAME := $(DESIGN_NAME)_eco
ECO_STAGES := $(BUILD)/$(ECO_NAME)
ECO_TREE := $(ECO_STAGES)/tree
ECO_TRACKED := $(wildcard $(shell git ls-files --cached --others --exclude-standard 2>/dev/null))

# ECO stage settings
# A new cell takes a spare of its kind within this many microns of its place, and no new cell
# moves further than the last figure in legalization.
export ECO_SPARE_REACH ?= 15
export ECO_MAX_DISPLACEMENT ?= 40

# stage folders, named by their inputs as the frozen flow's are
ECO_SYNTH_INPUTS := $(ECO_PATCH) $(SYNTH_INPUTS)
ECO_INPUTS := $(ECO_PATCH) flow/eco.tcl flow/eco_logic.tcl flow/eco_place.tcl flow/eco_clocks.tcl \
              flow/eco_scan.tcl flow/eco_timing.tcl flow/clock_arrivals.tcl scripts/eco_cones.py scripts/eco_netlist.py \
              scripts/eco_pair.py tools/eco_points.sh
ECO_SYNTH_KEY := $(call hash,$(ECO_SYNTH_INPUTS),$(LANES) $(MACROS))
ECO_LAYOUT_SYNTH_KEY := $(call hash,$(ECO_SYNTH_INPUTS) $(LAYOUT_PATCH),$(LANES) $(MACROS))
ECO_KEY := $(call hash,$(ECO_INPUTS),$(ECO_SYNTH_KEY) $(ECO_LAYOUT_SYNTH_KEY) $(ROUTE_KEY) $(ECO_SPARE_REACH) \
                                      $(ECO_MAX_DISPLACEMENT))
ECO_GDS_KEY := $(call hash,$(GDS_INPUTS),$(ECO_KEY))
ECO_SYNTH_DIR := $(ECO_STAGES)/synth-$(ECO_SYNTH_KEY)
ECO_DIR := $(ECO_STAGES)/eco-$(ECO_KEY)
ECO_GDS_DIR := $(ECO_STAGES)/gds-$(ECO_GDS_KEY)
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_LAYOUT_TREE := $(ECO_STAGES)/layout-rtl-$(ECO_LAYOUT_SYNTH_KEY)
ECO_LAYOUT_SYNTH_DIR := $(ECO_STAGES)/synth-layout-$(ECO_LAYOUT_SYNTH_KEY)
ECO_LAYOUT_NETLIST := $(ECO_LAYOUT_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_POINTS := $(ECO_DIR)/points.txt
ECO_LOGIC := $(ECO_DIR)/patch.tcl
ECO_DB := $(ECO_DIR)/route.odb
ECO_DEF := $(ECO_DIR)/$(DESIGN_NAME).def
ECO_ROUTED_NETLIST := $(ECO_DIR)/$(DESIGN_NAME).v
ECO_GDS := $(ECO_GDS_DIR)/$(DESIGN_NAME).gds
ECO_FINAL_DIR := $(ECO_STAGES)/final

# cell and memory views for the netlist scripts
ECO_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
              $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))

.PHONY: eco-tree eco-synth eco eco-gds eco-final eco-moves eco-check-route eco-bench eco-early unit-eco-moves eco-test signoff-eco

eco-tree: $(ECO_TREE)/.patched

eco-synth: $(ECO_NETLIST)

eco: $(ECO_DB)

eco-gds: $(ECO_GDS)

# patched copy
# The project's files are copied afresh whenever one of them or the patch changes. The sign-off
# configuration of the ECO runs from the copy's root, so the copy's parent gets links to the
# project's neighbours, and the sign-off command finds beside the copy what it finds beside the
# project.
$(ECO_TREE)/.patched: $(ECO_PATCH) $(ECO_TRACKED)
	@[ -n "$(ECO_TRACKED)" ] || { echo "eco-tree: no tracked files; the project must be a git checkout"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents -t $(ECO_TREE) $(ECO_TRACKED)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	for entry in $(abspath ..)/*; do \
	    [ -e $(ECO_STAGES)/$${entry##*/} ] || ln -s $$entry $(ECO_STAGES)/; \
	done
	touch $@

# The new cones come from the patch on the layout's RTL (LAYOUT_PATCH taken back), whose
# synthesis is built like the layout's own, so that they reuse the routed netlist's structure as
# they did on the frozen layout before the frozen design's ECO. That ECO's gate stays as it is.
$(ECO_LAYOUT_TREE)/.reverted: $(ECO_TREE)/.patched $(LAYOUT_PATCH)
	rm -rf $(ECO_LAYOUT_TREE)
	mkdir -p $(ECO_LAYOUT_TREE)
	cd $(ECO_TREE) && cp --parents -t $(abspath $(ECO_LAYOUT_TREE)) rtl/*.sv $(SDC_FILE) tools/synth.tcl flow/config.mk
	patch -R -p1 -s -d $(ECO_LAYOUT_TREE) < $(LAYOUT_PATCH)
	touch $@

# final views under the fixed names that the ECO's sign-off configuration reads
eco-final: $(ECO_GDS) $(ECO_NETLIST) final
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_NETLIST) $(ECO_FINAL_DIR)/$(DESIGN_NAME)_synth.v
	cp $(ECO_DEF) $(ECO_FINAL_DIR)/$(DESIGN_NAME).def
	cp $(ECO_GDS) $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(ECO_DIR)/frozen_except.toml $(ECO_FINAL_DIR)/frozen_except.toml

# cells outside the new logic that moved, changed or went, against the frozen layout
eco-moves: $(ECO_DB)
	$(PYTHON) scripts/check_eco_moves.py $(ROUTED_DEF) $(ECO_DEF) --lef $(ECO_LEF)

# the targets that sign-off does not measure, on the ECO's layout and its timing session
eco-check-route: $(ECO_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py $(ECO_DIR) eco.log timing.log

unit-eco-moves:
	$(MAKE) -C tests/unit/eco_moves

# sign-off of the ECO, from the patched copy's root
eco-bench: $(ECO_TREE)/.patched eco-final
	cd $(ECO_TREE) && signoff run signoff/$(ECO_NAME).toml -j $(THREADS) --only lock,design,bench \
	    --out $(abspath $(ECO_STAGES))/signoff/bench

eco-early: $(ECO_TREE)/.patched eco-final
	cd $(ECO_TREE) && signoff run signoff/$(ECO_NAME).toml -j $(THREADS) --early $(abspath $(ECO_DEF)) \
	    --out $(abspath $(ECO_STAGES))/signoff/early

# the ECO's own checks and its whole sign-off run, after the frozen design's
# A recorded run writes the copy's runs/signoff.csv, and its rows of the ECO replace the
# project's.
signoff-eco: $(ECO_TREE)/.patched eco-final eco-handoff
	status=0; \
	$(MAKE) -k unit-eco-moves eco-moves eco-check-route eco-equiv eco-gate-sim || status=1; \
	(cd $(ECO_TREE) && signoff run signoff/$(ECO_NAME).toml -j 4 $(ECO_SIGNOFF_FLAGS) \
	    --out $(abspath $(ECO_STAGES))/signoff/full) || status=1; \
	case "$(ECO_SIGNOFF_FLAGS)" in *--record*) \
	    { grep -v "^$(ECO_NAME)," runs/signoff.csv; grep "^$(ECO_NAME)," $(ECO_TREE)/runs/signoff.csv; } \
	        > $(ECO_STAGES)/signoff.csv && cp $(ECO_STAGES)/signoff.csv runs/signoff.csv || status=1;; \
	esac; \
	exit $$status

# what CI runs after the ECO's bench
eco-test: unit-eco-moves eco-final eco-moves eco-check-route eco-equiv eco-early

$(ECO_SYNTH_DIR) $(ECO_LAYOUT_SYNTH_DIR) $(ECO_DIR) $(ECO_GDS_DIR):
	mkdir -p $@

include tools/eco.mk
