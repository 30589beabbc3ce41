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

# ------------------------------------------------------------------------------
# Presence of the team tools
# ------------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; \
	done
