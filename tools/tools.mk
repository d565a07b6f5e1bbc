# Tools of the flow and their options. Other files use only these variables.

THREADS := 8

# Synthesis: gatesyn with a Tcl script (arguments: output folder, file list, constraints, threads)
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout: laypnr runs the OpenROAD scripts of flow/
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Files whose change reruns the stages that use these tools
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# Synthesis of an ECO's splice module (arguments: output folder, top, constraints, threads, sources)
ECO_SYNTH_SCRIPT := tools/eco_synth.tcl
ECO_SYNTH_RUN = $(SYNTH) $(ECO_SYNTH_SCRIPT)
