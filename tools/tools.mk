# SYNTHESIS
SYNTH           = gatesyn tools/synth.tcl
CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R

# LAYOUT
LAYOUT          = laypnr -threads $(THREADS) -no_splash -exit
LAYOUT_HOOKS    = tools/hooks.tcl
export LAYOUT_HOOKS

# EQUIVALENCE
EQUIVALENCE     = eqcheck

# SIMULATION
SIMULATOR       = poppy

TOOL_VERSIONS   = gatesyn --version; laypnr --version; eqcheck --version; poppy --version
