# augite-CFR build: synthesis to a routed layout and its GDS, with the early sign-off checks

include flow/config.mk

THREADS ?= 8
BENCH_THREADS ?= $(THREADS)
BUILD ?= build
SIGNOFF_SDC_DIR ?= /opt/signoff
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= python3
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# stage folders
# Each stage writes into a folder named by a hash of its inputs' contents, its settings and the
# stage before it. A checkout with new dates but the same contents reuses a stage, and any
# change of content reruns that stage and those after it.
hash = $(shell (echo $(2); cat $(1)) | sha1sum | cut -c1-16)
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/libraries.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
                    flow/pins.tcl flow/pdn.tcl flow/m7_reserve.tcl
PLACE_INPUTS := flow/config.mk $(SDC_FILE) flow/place.tcl flow/spares.tcl flow/image.tcl
SCAN_INPUTS := flow/config.mk $(SDC_FILE) flow/libraries.tcl flow/dont_use.tcl flow/scan.tcl flow/scan_stitch.tcl
CTS_INPUTS := flow/config.mk $(SDC_FILE) flow/corners.tcl flow/dont_use.tcl flow/test_controls.tcl flow/cts.tcl \
              flow/clock_report.tcl flow/cells.tcl flow/clock_plan.tcl flow/clock_tree.tcl flow/clock_balance.tcl \
              flow/scan_restitch.tcl
ROUTE_INPUTS := flow/config.mk $(SDC_FILE) flow/corners.tcl flow/dont_use.tcl flow/test_controls.tcl flow/route.tcl \
                flow/clock_report.tcl flow/risk_paths.tcl flow/cells.tcl flow/route_image.tcl flow/fast_hold.tcl \
                flow/clock_arrivals.tcl flow/clock_plan.tcl flow/clock_balance.tcl
GDS_INPUTS := flow/gds.py

# The layout was made from the RTL as it stood before the change in LAYOUT_PATCH, and that change
# is made on the routed database as an ECO of the frozen design (the mend stage), so that its
# placement, clock trees and routes stay. Synthesis of the current RTL gives the netlist that
# the ECO and sign-off compare with.
LAYOUT_PATCH := eco/map_ready.patch
MEND_INPUTS := $(LAYOUT_PATCH) flow/eco.tcl flow/eco_logic.tcl flow/eco_place.tcl flow/eco_timing.tcl \
               flow/clock_arrivals.tcl flow/fast_hold.tcl scripts/eco_cones.py scripts/eco_netlist.py \
               scripts/eco_pair.py tools/eco_points.sh
SYNTH_KEY := $(call hash,$(SYNTH_INPUTS),$(LANES) $(MACROS))
LAYOUT_SYNTH_KEY := $(call hash,$(SYNTH_INPUTS) $(LAYOUT_PATCH),$(LANES) $(MACROS))
FLOORPLAN_KEY := $(call hash,$(FLOORPLAN_INPUTS),$(LAYOUT_SYNTH_KEY))
PLACE_KEY := $(call hash,$(PLACE_INPUTS),$(FLOORPLAN_KEY) $(PLACE_DENSITY))
SCAN_KEY := $(call hash,$(SCAN_INPUTS),$(PLACE_KEY))
CTS_KEY := $(call hash,$(CTS_INPUTS),$(SCAN_KEY) $(HOLD_MARGIN) $(MAX_SKEW) $(CLOCK_STRUCTURE))
ROUTING_KEY := $(call hash,$(ROUTE_INPUTS),$(CTS_KEY))
ROUTE_KEY := $(call hash,$(MEND_INPUTS),$(ROUTING_KEY) $(SYNTH_KEY))
GDS_KEY := $(call hash,$(GDS_INPUTS),$(ROUTE_KEY))

STAGES := $(BUILD)/$(DESIGN_NAME)
SYNTH_DIR := $(STAGES)/synth-$(SYNTH_KEY)
FLOORPLAN_DIR := $(STAGES)/floorplan-$(FLOORPLAN_KEY)
PLACE_DIR := $(STAGES)/place-$(PLACE_KEY)
SCAN_DIR := $(STAGES)/scan-$(SCAN_KEY)
CTS_DIR := $(STAGES)/cts-$(CTS_KEY)
ROUTING_DIR := $(STAGES)/route-$(ROUTING_KEY)
ROUTE_DIR := $(STAGES)/mend-$(ROUTE_KEY)
GDS_DIR := $(STAGES)/gds-$(GDS_KEY)
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
LAYOUT_TREE := $(STAGES)/layout-rtl-$(LAYOUT_SYNTH_KEY)
LAYOUT_SYNTH_DIR := $(STAGES)/synth-layout-$(LAYOUT_SYNTH_KEY)
LAYOUT_NETLIST := $(LAYOUT_SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACED_DEF := $(PLACE_DIR)/$(DESIGN_NAME).def
SCAN_DB := $(SCAN_DIR)/scan.odb
CTS_DB := $(CTS_DIR)/cts.odb
ROUTING_DB := $(ROUTING_DIR)/route.odb
ROUTING_DEF := $(ROUTING_DIR)/$(DESIGN_NAME).def
ROUTE_DB := $(ROUTE_DIR)/route.odb
ROUTED_DEF := $(ROUTE_DIR)/$(DESIGN_NAME).def
GDS := $(GDS_DIR)/$(DESIGN_NAME).gds

export THREADS SIGNOFF_SDC_DIR RTL_FILES

include tools/tools.mk
include tools/equiv.mk
include tools/gatesim.mk
include flow/eco.mk
include flow/handoff.mk

.PHONY: synth floorplan place scan cts route gds final early check-floorplan check-route model-test bench test test-route \
        unit-targets bumps signoff

synth: $(NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB)

scan: $(SCAN_DB)

cts: $(CTS_DB)

route: $(ROUTE_DB)

gds: $(GDS)

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

check-route: $(ROUTE_DB)
	$(PYTHON) scripts/check_route.py $(ROUTE_DIR) eco.log
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py $(ROUTE_DIR) eco.log timing.log

unit-targets:
	$(MAKE) -C tests/unit/targets
	$(MAKE) -C tests/unit/integration_tables
	$(MAKE) -C tests/unit/gate_copies

model-test:
	$(MAKE) -C model model-test

bench:
	signoff run signoff/$(DESIGN_NAME).toml -j $(BENCH_THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# CI: the bench runs beside the flow and the ECO's bench, and the checks of the routed layouts
# side by side, each at its own fixed thread count.
test:
	$(MAKE) model-test unit-targets
	$(MAKE) -j 2 bench BENCH_THREADS=4 eco-bench THREADS=8
	$(MAKE) check-floorplan check-route
	$(MAKE) -j 6 equiv equiv-probe gate-sim final early eco-test THREADS=4

test-route: route check-route

# final views under the fixed names that the sign-off configuration reads
FINAL_DIR := $(STAGES)/final

final: $(GDS)
	mkdir -p $(FINAL_DIR)
	cp $(NETLIST) $(FINAL_DIR)/$(DESIGN_NAME)_synth.v
	cp $(ROUTED_DEF) $(FINAL_DIR)/$(DESIGN_NAME).def
	cp $(GDS) $(FINAL_DIR)/$(DESIGN_NAME).gds
	cp $(ROUTING_DEF) $(FINAL_DIR)/$(DESIGN_NAME)_layout.def

# bump feed points for the IR-drop check, from the routed grid
bumps: final
	$(PYTHON) scripts/bump_sources.py $(FINAL_DIR)/$(DESIGN_NAME).def signoff/$(DESIGN_NAME).bumps.toml

# The whole sign-off run needs about 36 GB, so it runs alone with four jobs. Our own checks
# run first, then the ECO's, and a miss in any fails the target once all have run. Each run
# writes its figures into runs/signoff.csv. A release run compares them with the committed
# record instead, so it needs a recorded run of each design first.
SIGNOFF_FLAGS ?= --record
ECO_SIGNOFF_FLAGS ?= --record

.PHONY: release

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release

signoff: final bumps handoff integration-tables
	status=0; \
	$(MAKE) -k check-route equiv gate-sim || status=1; \
	signoff run signoff/$(DESIGN_NAME).toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# RTL of the layout: the synthesis inputs with LAYOUT_PATCH taken back
$(LAYOUT_TREE)/.reverted: $(LAYOUT_PATCH) $(SYNTH_INPUTS)
	rm -rf $(LAYOUT_TREE)
	mkdir -p $(LAYOUT_TREE)
	cp --parents -t $(LAYOUT_TREE) $(SYNTH_INPUTS)
	patch -R -p1 -s -d $(LAYOUT_TREE) < $(LAYOUT_PATCH)
	touch $@

# GDS: the routed DEF with the kit's cell layouts
$(GDS): $(ROUTE_DB) | $(GDS_DIR)
	DEF_FILE=$(ROUTED_DEF) GDS_FILE=$@ $(PYTHON_EXE) flow/gds.py > $(GDS_DIR)/gds.log 2>&1 \
	    || { tail -20 $(GDS_DIR)/gds.log; rm -f $@; exit 1; }
	grep -E "^gds:" $(GDS_DIR)/gds.log

$(SCAN_DIR) $(CTS_DIR) $(ROUTING_DIR) $(ROUTE_DIR) $(GDS_DIR) $(LAYOUT_SYNTH_DIR):
	mkdir -p $@
