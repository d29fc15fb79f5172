# how each step's tool is called, by the names that the stage rules in flow/ use

THREADS ?= 8

# synthesis: a Tcl script that reads its inputs from the environment
SYNTH = gatesyn tools/synth.tcl

# layout: OpenROAD commands and Tcl
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
layout_run = $(LAYOUT) -log $(2) $(1)
export FLOW_HOOKS := tools/layout_hooks.tcl

# pictures and other open-tool steps that need OpenROAD itself
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

# equivalence of a stage's netlist with the sources
EQUIV = tclsh tools/equiv.tcl
EQUIV_SCRIPT = tools/equiv.tcl

# equivalence of two netlists, with registers that may be held at a constant in both
EQUIV_NETLISTS = tclsh tools/equiv_netlists.tcl

# the bench in the four-state simulator
SIMULATOR_BENCH = bash tools/simulator_bench.sh

# one bench in the four-state simulator: its file list, its top and its log
simulator_run = timeout 900 poppy sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# gate-level runs of a netlist in the four-state simulator, with the kit's cell models
NETLIST_SIM = bash tools/netlist_sim.sh
EQUIV_NETLISTS_SCRIPT = tools/equiv_netlists.tcl

# the layout tool's check of wiring by metal, which the B2 ECO runs on its spliced layout
export FLOW_WIRING_CHECK := tools/wiring.tcl
