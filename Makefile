# ------------------------------------------------------------------------------
# Makefile
# Implementation flow of the replication arbiter
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/common/common.mk

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Each level brings its own targets; the top joins once its settings exist.
include flow/rpl_slice/level.mk
-include flow/narooma_rpl/level.mk

# ------------------------------------------------------------------------------
# Testbench and sign-off
# ------------------------------------------------------------------------------

SIGNOFF := signoff

.PHONY: help bench ci
help:
	@echo "make slice-synth    synthesis of rpl_slice"
	@echo "make slice-place    rpl_slice through detailed placement, timing and picture"
	@echo "make slice-early    early sign-off of the placed rpl_slice"
	@echo "make slice-route    rpl_slice clock tree, routing, fill, ECO, GDS, timing and picture"
	@echo "make top-abstract   slice LEF and SS/TT/FF Liberty views"
	@echo "make top-place      top through detailed placement, timing and picture"
	@echo "make bench          top testbench through sign-off (lock, design, bench)"
	@echo "make checks        own checks: scan shift, reset, flat timing, skew, SLVT, loop"
	@echo "make slice-equiv    routed rpl_slice netlist against its RTL"
	@echo "make top-equiv      routed top netlist against its RTL, slices as black boxes"
	@echo "make equiv-selftest the slice check on a netlist with one gate changed, which must fail"
	@echo "make ci             function and layout checks of both levels, as CI runs them"
	@echo "make signoff        both levels to GDS, whole sign-off of each, own checks, equivalence"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

bench:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only lock,design,bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The steps of continuous integration and the project's own checks
include ci.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The routed netlist of each level against the RTL
include tools/equiv.mk
include flow/handoff/handoff.mk
