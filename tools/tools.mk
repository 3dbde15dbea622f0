# Tool commands

# Synthesis, by its own Tcl script
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout, with the thread count as the argument, and the procedures that hold
# the layout tool's own options
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(1)
PNR_HOOKS := tools/layout_hooks.tcl

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Warnings that a constraint or setting named nothing, which the flow treats as errors
SYNTH_NO_MATCH := \[(SDC-002|TCL-001)\]
PNR_NO_MATCH := \[WARNING STA-03[0-9][0-9]\].* not found|\[WARNING STA-0471\]

# Four-state simulation of the bench: top, seed, file list, then plusargs
SIM_RUN = $(SIM) sim --timescale 1ns/1ps -f $(3) --top $(1) --seed $(2)
