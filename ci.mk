# ------------------------------------------------------------------------------
# ci.mk
# Sign-off groups and steps run by continuous integration
# ------------------------------------------------------------------------------

CI_JOBS := 6

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: top-function slice-function slice-ci-signoff top-ci-signoff ci

top-function:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_top_function

slice-function:
	$(SIGNOFF) run signoff/rpl_slice.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_slice_function

# ------------------------------------------------------------------------------
# Layout checks of the routed levels
# ------------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supplies, unrouted nets, router violations and negative slack.
LAYOUT_CHECKS := lock,constrained,sdc,exceptions,placement,macros,grid,routing,slack

slice-ci-signoff:
	$(SIGNOFF) run signoff/rpl_slice.toml --only $(LAYOUT_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_slice_layout

top-ci-signoff:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only $(LAYOUT_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci_top_layout

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS, then every sign-off check of each level with its figures
# recorded, the own checks and the equivalence check. Every step runs even when
# an earlier one fails, and any failure fails the target. The slice runs first,
# because the top's check of its levels reads the slice's verdict.
SIGNOFF_JOBS := 6
SIGNOFF_STEPS := \
  "$(SIGNOFF) run signoff/rpl_slice.toml -j $(SIGNOFF_JOBS) --record" \
  "$(SIGNOFF) run signoff/narooma_rpl.toml -j $(SIGNOFF_JOBS) --record" \
  "$(PYTHON) scripts/check_floorplan.py" \
  "$(MAKE) --no-print-directory checks" \
  "$(MAKE) --no-print-directory equiv"

.PHONY: signoff
signoff: slice-route top-route
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  eval "$$step" || { status=1; echo "FAILED: $$step"; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Entry point
# ------------------------------------------------------------------------------

ci:
	python3 scripts/ci.py

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

# The README's small picture is made from the run record's picture.
README_PICTURE_SOURCE := runs/rpl_slice_route_3.png

.PHONY: readme-picture
readme-picture:
	convert $(README_PICTURE_SOURCE) -resize 480x doc/layout_small.png
