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
SIM_RUN := tools/simulate.sh
SIM_BENCH ?= verilator --binary --timing

# Equivalence
EQUIV ?= eqcheck
EQUIV_SCRIPT := tools/equiv.sh

# Presence of every tool
.PHONY: check-tools
check-tools:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(EQUIV)) $(firstword $(SIM)) \
	             $(firstword $(SIM_BENCH)) $(firstword $(OPENROAD)) $(firstword $(STA)) signoff python3; do \
	    command -v $$tool >/dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done; \
	echo "check-tools: every tool is installed"
