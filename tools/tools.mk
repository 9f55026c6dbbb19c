# Tool commands for the flow and the checks; the rest of the build names none

# Synthesis: a Tcl script, with the level's settings in the environment
SYNTHESIS = gatesyn tools/synthesis.tcl

# Layout: OpenROAD's commands and Tcl, one stage script a run
LAYOUT = laypnr -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Hooks that every level's setup sources, and that its stages therefore
# depend on
LAYOUT_HOOKS = tools/hooks/hold.tcl

# Equivalence of a level's netlist against its RTL
EQUIVALENCE = tools/equivalence.sh

# Simulation: four-state runs of the testbench, and the random start of the reset run
SIMULATOR = poppy sim
SIMULATOR_RANDOM_START = --two-state=random:7 --two-state-module waal_fex
