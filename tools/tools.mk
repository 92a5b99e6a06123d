# ==============================================================================
# tools.mk   Tool commands and fixed options of the flow
# ==============================================================================

THREADS := 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# tools/synth.tcl takes SYNTH_TOP, SYNTH_RTL, SYNTH_SDC and SYNTH_OUT from the
# environment, and sets its thread count to THREADS itself.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH        := gatesyn $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
PNR        := laypnr -threads $(THREADS) -no_splash -exit
PNR_HOOKS  := tools/hooks
export PNR_HOOKS

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------
SIM   := poppy sim
EQUIV := eqcheck

# Gate-level run: $(call SIM_GATES,INCLUDE_DIR,FILES,CELL_MODELS,TOP). The
# cell models run without their timing, so no cell or wire has a delay.
SIM_GATES = $(SIM) -nospecify --timescale 1ns/1ps --threads $(THREADS) +incdir+$(1) $(2) $(addprefix -v ,$(3)) --top-module $(4)

include tools/equiv.mk

# ------------------------------------------------------------------------------
# Versions, for the stamps
# ------------------------------------------------------------------------------
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr -version 2>/dev/null | head -1)
