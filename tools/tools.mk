# ------------------------------------------------------------------------------
# tools.mk
# Tool commands and their own options for the flow
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The script reads its settings from the environment that the stage gives it.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH        := $(SYNTH_EXE) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# Stage scripts run in batch, with the thread count of the level.
PNR = $(PNR_EXE) -threads $(THREADS) -no_init -no_splash -exit

# The tool's own commands that the routed stages use, behind plain procedures
PNR_HOOKS := tools/pnr_hooks.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM   := $(SIM_EXE)
EQUIV := $(EQUIV_EXE)

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

# Stage stamps hold the versions, so a new tool reruns the stages that use it.
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -n 1)
PNR_VERSION   := $(shell $(PNR_EXE) --version 2>/dev/null | head -n 1)
