# ------------------------------------------------------------------------------
# checks.mk
# Project checks beyond the sign-off command
# ------------------------------------------------------------------------------

include tools/checks_tools.mk

CHECKS_DIR     = $(BUILD)/checks
CHECK_OPENROAD = $(OPENROAD) -threads 1 -no_init -no_splash -exit

# Empty stages take the latest layout of each level; a stage name (7_cts,
# 5_grt) holds a check to that stage.
CHECK_SLICE_STAGE ?=
CHECK_TOP_STAGE   ?=
check_stages = $(if $(CHECK_SLICE_STAGE),--slice-stage $(CHECK_SLICE_STAGE)) \
               $(if $(CHECK_TOP_STAGE),--top-stage $(CHECK_TOP_STAGE))

# Plusargs of the reset run, one a line (tests/cases holds variants)
RESET_X_ARGS ?=

CHECK_TARGETS := check-scan check-reset-x check-flat-timing check-skew check-slvt check-occupancy-loop \
                 check-wells

.PHONY: checks $(CHECK_TARGETS)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

check-scan:
	$(PYTHON) scripts/scan_shift.py --build $(BUILD) --out $(CHECKS_DIR)/scan_shift \
	  --simulator '$(CHECK_SIM)' --openroad '$(CHECK_OPENROAD)' $(check_stages)

check-reset-x:
	$(PYTHON) scripts/reset_unknown.py --out $(CHECKS_DIR)/reset_unknown \
	  --simulator '$(CHECK_SIM)' $(if $(RESET_X_ARGS),--args $(RESET_X_ARGS))

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(CHECKS_DIR)/flat_timing \
	  --sta '$(CHECK_STA)' --openroad '$(CHECK_OPENROAD)' $(check_stages)

# Reads the clock arrivals of the last flat timing run
check-skew:
	$(PYTHON) scripts/clock_skew.py --flat $(CHECKS_DIR)/flat_timing

# ------------------------------------------------------------------------------
# Netlist counts
# ------------------------------------------------------------------------------

check-slvt:
	$(PYTHON) scripts/slvt_share.py --build $(BUILD) --out $(CHECKS_DIR)/slvt_share \
	  --openroad '$(CHECK_OPENROAD)' $(check_stages)

check-occupancy-loop:
	$(PYTHON) scripts/occupancy_loop.py --build $(BUILD) --out $(CHECKS_DIR)/occupancy_loop \
	  --openroad '$(CHECK_OPENROAD)' $(check_stages)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Sign-off's well check counts only the taps that the top's own database
# places, so the wells inside the slices are judged here on the merged GDS,
# taps of every level included.
check-wells:
	$(KLAYOUT_PYTHON) scripts/check_wells.py --gds $(BUILD)/narooma_rpl/8_eco.gds --top narooma_rpl

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

# Every check runs even when an earlier one fails, and any failure fails the
# target.
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

checks:
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || status=1; \
	  echo "$$target: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status
