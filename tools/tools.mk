# Tool commands for each step of the flow
SIM_RUN      ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIVALENCE  ?= eqcheck
