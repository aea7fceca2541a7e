# synthesis
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
synth_run = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
pnr_run = $(PNR_TOOL) -exit $(1)
export ROUTE_FIRST_HOOK := tools/route_first.tcl

# simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION)

# own checks: netlist simulation and equivalence with the tools' own options
NETLIST_SIM := tools/netlist_sim.sh
NETLIST_LOSS_SIM := tools/netlist_loss_sim.sh
EQUIV_RUN := tools/equiv.sh
