# ==============================================================================
# tools.mk: tool commands and their fixed options
# ==============================================================================

THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(SYNTH) $(SYNTH_SCRIPT) TOP NETLIST SDC RTL...
# The script takes its Liberty files from LIB_SLOW (SRAM view last) and its
# dont-use patterns from DONT_USE.
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# $(PNR) SCRIPT; the script takes its settings from the environment.
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)

# ------------------------------------------------------------------------------
# Equivalence and simulation
# ------------------------------------------------------------------------------
EQUIV := eqcheck
SIM   := poppy
