# Memory key validation block

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

SIGNOFF ?= signoff

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include tests/formal/formal.mk

.PHONY: help test ci lock design-bench early-lane early-top signoff

help:
	@echo "make test      checks that CI runs: lock, design and bench, mutants, coverage, lane through scan stitching and the top's floorplan, early sign-off, floorplan and scan checks"
	@echo "make model     protocol models (rumur), outside CI"
	@echo "make mutant-proofs  proofs for the lane's surviving mutants (about a minute)"
	@echo "make bench     every bench run on the RTL with Verilator"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's own checks"

# Lock, design, bench, mutants and coverage of both levels
design-bench:
	$(SIGNOFF) run signoff/mkv_lane.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/mkv_top.toml --only lock,design,bench,mutants,coverage

# Early sign-off on the placed lane and the synthesized top
early-lane: build/mkv_lane/4_place.odb
	$(SIGNOFF) run signoff/mkv_lane.toml --early build/mkv_lane/4_place.odb

early-top: build/mkv_top/1_synth.v
	$(SIGNOFF) run signoff/mkv_top.toml --early build/mkv_top/1_synth.v

test: design-bench mutant-proofs ci-flow early-lane early-top

ci: test

# Whole sign-off: every level to GDS, the sign-off command on the lane and then the top, then the project's own checks.
# The top's bump feed points in its configuration must be those that its power grid stage wrote.
# Each step runs even when an earlier one fails, and the target fails at the end if any did. The sign-off command
# runs with --release, under which an open item fails, so the target passes only where every level gives SIGNOFF PASS.
signoff: lane-gds lane-views top-gds
	@failed=0; \
	$(SIGNOFF) run signoff/mkv_lane.toml -j 8 --release || failed=1; \
	$(PYTHON) scripts/power_sources.py --written $(TOP_OUT)/power_sources.toml --config signoff/mkv_top.toml || failed=1; \
	$(SIGNOFF) run signoff/mkv_top.toml -j 8 --release || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	test $$failed -eq 0
