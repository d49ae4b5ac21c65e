# augite-CFR build: synthesis, floorplan and placement, with the early sign-off checks

include flow/config.mk

THREADS ?= 8
BUILD ?= build
SIGNOFF_SDC_DIR ?= /opt/signoff
OPENROAD ?= openroad
PYTHON ?= python3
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
SYNTH_KEY := $(call hash,$(SYNTH_INPUTS),$(LANES) $(MACROS))
FLOORPLAN_KEY := $(call hash,$(FLOORPLAN_INPUTS),$(SYNTH_KEY))
PLACE_KEY := $(call hash,$(PLACE_INPUTS),$(FLOORPLAN_KEY) $(PLACE_DENSITY))

STAGES := $(BUILD)/$(DESIGN_NAME)
SYNTH_DIR := $(STAGES)/synth-$(SYNTH_KEY)
FLOORPLAN_DIR := $(STAGES)/floorplan-$(FLOORPLAN_KEY)
PLACE_DIR := $(STAGES)/place-$(PLACE_KEY)
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACED_DEF := $(PLACE_DIR)/$(DESIGN_NAME).def

export THREADS SIGNOFF_SDC_DIR RTL_FILES

include tools/tools.mk

.PHONY: synth floorplan place early check-floorplan bench test

synth: $(NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB)

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF)

bench:
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

test: bench synth floorplan place early check-floorplan
