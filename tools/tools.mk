# Tool commands

# Synthesis, by its own Tcl script
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout, with the thread count as the argument
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(1)

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Warnings that a constraint or setting named nothing, which the flow treats as errors
SYNTH_NO_MATCH := \[(SDC-002|TCL-001)\]
PNR_NO_MATCH := \[WARNING STA-03[0-9][0-9]\].* not found|\[WARNING STA-0471\]
