# ------------------------------------------------------------------------------
# checks_tools.mk
# Tool commands of the project's own checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four-state run of a file list; the check fills in {top} and {files}.
CHECK_SIM = $(SIM) sim --threads 3 --build-threads 3 -nospecify --top {top} -f {files}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Flat timing runs OpenROAD Tcl in the layout tool, which reads a flat
# hierarchy with its parasitics far faster than standalone sta.
CHECK_STA = $(PNR_EXE) -threads 3 -no_init -no_splash -exit
