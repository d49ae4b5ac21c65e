# Flow settings by stage

export DESIGN_NAME = augite_cfr
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64

# synthesis
export LANES ?= 1
export SDC_FILE = constraints/func.sdc

# floorplan
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 1.3

# Outline, frozen at RTL freeze from the synthesized area of that day (see the plan)
export CORE_WIDTH = 262.548
export CORE_HEIGHT = 201.960
export MACRO_HALO = 1.08
export PIN_CHANNEL = 16.6

# placement
export PLACE_DENSITY ?= 0.70
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree and repair after it
# The skew bound covers the routing as well. These stages load the slow and the fast corner,
# and the hold margin, derived in the plan, applies at both.
export MAX_SKEW ?= 30

# clk structure: designed (plan, section Clocks; release 1.1) or builder (the tree builder's,
# release 1.0)
export CLOCK_STRUCTURE ?= designed
export HOLD_MARGIN ?= 10
