# ------------------------------------------------------------------------------
# ci.mk
# Sign-off groups and steps run by continuous integration
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------------------

# CI runs its lanes side by side on 15 cores (scripts/ci.py). The layout flow
# keeps the thread counts of its levels (THREADS at the slice, TOP_THREADS at
# the top), because they are part of every stage's hash, and the other lanes
# are sized around it. The minutes are estimates from runs of each step. The
# slice views take 8 threads for under a minute, over the budget.
#
#   minutes  layout lane          other lanes                          threads
#   0-4      slice flow, 8        top function, 6                      14
#   4-6      top placement, 4     top function 6, slice lane 3 to 8    13-18
#   6-17     top route to ECO, 4  top function 6, slice lane 3 or 4,   15-17
#                                 own checks 1 to 4, then slice
#                                 function 3
#   17-27    -                    top sign-off 6, top grid 3, top      13-16
#                                 views and equivalence 4, slice
#                                 function 3
CI_TOP_FUNCTION_JOBS   := 6
CI_SLICE_FUNCTION_JOBS := 3
CI_SLICE_JOBS          := 3
CI_TOP_JOBS            := 6
CI_TOP_GRID_JOBS       := 3

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: top-function slice-function slice-ci-signoff top-ci-signoff top-ci-grid ci

top-function:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only $(FUNCTION_CHECKS) -j $(CI_TOP_FUNCTION_JOBS) --out $(BUILD)/signoff/ci_top_function

slice-function:
	$(SIGNOFF) run signoff/rpl_slice.toml --only $(FUNCTION_CHECKS) -j $(CI_SLICE_FUNCTION_JOBS) --out $(BUILD)/signoff/ci_slice_function

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

# Router violations and open or unrouted nets fail the last stage of each
# level's flow, and the routed slice also takes the sign-off routing check.
# The routed levels take illegal macros, unconnected supplies, placement and
# negative slack. Unconstrained endpoints and constraints or exceptions that
# match nothing are judged by the early sign-off of each placed level, because
# on a routed level those checks took 29 minutes (slice) and 36 (top) against
# 2 and 4 when placed. The SDC of both levels names only ports and clocks, and
# the layout after placement keeps the logic, which the equivalence check
# proves. The whole sign-off judges all of them on the routed levels.
# At the top the checks run as two sign-off runs side by side, each with its
# own folder: timing with the lock and placement, and the supply grid with the
# macros. In one run of 6 cores the grid's two nets and the macros waited for
# the six timing views and ran one after the other, 10.4 minutes in all.
SLICE_LAYOUT_CHECKS := lock,placement,macros,grid,slack,routing
TOP_LAYOUT_CHECKS   := lock,placement,slack
TOP_GRID_CHECKS     := grid,macros

slice-ci-signoff:
	$(SIGNOFF) run signoff/rpl_slice.toml --only $(SLICE_LAYOUT_CHECKS) -j $(CI_SLICE_JOBS) --out $(BUILD)/signoff/ci_slice_layout

top-ci-signoff:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only $(TOP_LAYOUT_CHECKS) -j $(CI_TOP_JOBS) --out $(BUILD)/signoff/ci_top_layout

top-ci-grid:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only $(TOP_GRID_CHECKS) -j $(CI_TOP_GRID_JOBS) --out $(BUILD)/signoff/ci_top_grid

# ------------------------------------------------------------------------------
# Layout lane
# ------------------------------------------------------------------------------

# The layout lane builds only what the next step needs. Reports, pictures and
# GDS of each level are made in a lane that waits for that level, and the
# stage locks let two make runs meet on one stage.
.PHONY: ci-slice-flow ci-slice-views ci-top-place ci-top-place-views ci-top-route ci-top-views

ci-slice-flow:
	$(MAKE) --no-print-directory slice-final

ci-slice-views:
	$(MAKE) --no-print-directory slice-place slice-route

ci-top-place:
	$(MAKE) --no-print-directory top-place-stage

ci-top-place-views:
	$(MAKE) --no-print-directory top-place

ci-top-route:
	$(MAKE) --no-print-directory top-eco

ci-top-views:
	$(MAKE) --no-print-directory top-route

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The own checks run while the top is routed, so they read the placed top and
# the final slice, never a stage that the layout lane is still writing.
CI_CHECK_STAGES := CHECK_SLICE_STAGE=11_final CHECK_TOP_STAGE=3_place

.PHONY: ci-check-floorplan ci-check-scan ci-check-slvt ci-check-occupancy-loop

ci-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py

ci-check-scan ci-check-slvt ci-check-occupancy-loop: ci-check-%:
	$(MAKE) --no-print-directory check-$* $(CI_CHECK_STAGES)

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS, then every sign-off check of each level with its figures
# recorded, the own checks and the equivalence check, in three phases: the
# slice's layout; the slice's sign-off beside the top's layout; the top's
# sign-off, which reads the slice's verdict in its check of the levels, beside
# the own checks and the equivalence. A failing layout stage stops the target
# once its phase has ended. A failing check leaves a mark, every check runs
# even when another fails, and any mark fails the target. Threads: slice
# stages 8; then the slice's sign-off 6 beside the top's stages 4; then the
# top's sign-off 6 beside the own checks (3 or fewer). Each phase runs its
# layout stages one at a time.
SIGNOFF_JOBS   := 6
SIGNOFF_MARKS  := $(BUILD)/signoff/make_signoff
signoff_step    = echo "== $(1)"; $(1) || { echo "FAILED: $(1)"; touch $(SIGNOFF_MARKS)/$(2); }

.PHONY: signoff signoff-slice-run signoff-top-layout signoff-top-run signoff-own-run

# Phases of make signoff; each expects the layouts of the phases before it.
signoff-slice-run:
	@$(call signoff_step,$(SIGNOFF) run signoff/rpl_slice.toml -j $(SIGNOFF_JOBS) --record,slice)

signoff-top-layout:
	@$(MAKE) --no-print-directory -j1 top-route

signoff-top-run:
	@$(call signoff_step,$(SIGNOFF) run signoff/narooma_rpl.toml -j $(SIGNOFF_JOBS) --record,top)

signoff-own-run:
	@$(call signoff_step,$(PYTHON) scripts/check_floorplan.py,floorplan)
	@$(call signoff_step,$(MAKE) --no-print-directory -j1 checks,checks)
	@$(call signoff_step,$(MAKE) --no-print-directory -j1 equiv,equiv)

signoff:
	@rm -rf $(SIGNOFF_MARKS) && mkdir -p $(SIGNOFF_MARKS)
	@$(MAKE) --no-print-directory -j1 slice-route
	@$(MAKE) --no-print-directory -j 2 signoff-slice-run signoff-top-layout
	@$(MAKE) --no-print-directory -j 2 signoff-top-run signoff-own-run
	@marks=$$(ls $(SIGNOFF_MARKS)); \
	if [ -n "$$marks" ]; then echo "make signoff: failed:" $$marks; exit 1; fi; \
	echo "make signoff: every step passed"

# ------------------------------------------------------------------------------
# Entry point
# ------------------------------------------------------------------------------

ci:
	python3 scripts/ci.py

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

# The README's small picture is made from the run record's picture.
README_PICTURE_SOURCE := runs/narooma_rpl_route_14.png

.PHONY: readme-picture
readme-picture:
	convert $(README_PICTURE_SOURCE) -resize 480x480 doc/layout_small.png
