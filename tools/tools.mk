# synthesis, place and route, simulation and equivalence, with their versions in tools/README.rst

THREADS ?= 6

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: settings pass in the environment, see tools/synth.tcl
synth_command = $(SYNTH) tools/synth.tcl

# layout: one Tcl script a stage, in OpenROAD's commands, with a log beside the results
# $(1) script, $(2) log
pnr_command = $(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# a session that only reads a saved stage, for reports
pnr_batch = $(PNR) -exit -no_splash -threads $(THREADS)

# equivalence of a netlist with the RTL: settings pass in the environment, see tools/equivalence.sh
equiv_command = bash $(CURDIR)/tools/equivalence.sh

# the router's hooks: sourced by the flow scripts at the named points, where they exist
TOOL_HOOKS := $(CURDIR)/tools/hooks

tool_versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version
.PHONY: tool_versions

# the project's own simulations: {top} names the bench, {args} a file of sources and plusargs
SIM_THREADS ?= 2
sim_options = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top {top} -f {args}
sim_netlist_command = $(SIM) sim -nospecify $(sim_options)
# the reset check drops assertions, because the design's own assertions see the synchronous reset still unknown at
# the first two clock edges from an unknown start
sim_reset_command = $(SIM) sim --no-assert $(sim_options)
sim_reset_netlist_command = $(SIM) sim -nospecify --no-assert $(sim_options)
