# Tool commands

# Synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, and static timing
PNR ?= laypnr
OPENROAD ?= openroad
STA ?= sta

# Simulation
SIM ?= poppy sim
SIM_BENCH ?= verilator --binary --timing

# Equivalence
EQUIV ?= eqcheck
EQUIV_SCRIPT := tools/equiv.sh
