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
	@echo "make bench          top testbench through sign-off (lock, design, bench)"
	@echo "make ci             every level as far as it goes, its checks, then the bench"

bench:
	$(SIGNOFF) run signoff/narooma_rpl.toml --only lock,design,bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Levels add their flow and early sign-off targets to CI_TARGETS.
CI_TARGETS += slice-place slice-early

ci: $(CI_TARGETS)
	$(MAKE) bench
