# ============================================================================
# Makefile
# Build, check and sign-off targets of Woodstock-BDC
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
PYTHON      ?= python3
THREADS     ?= 8

.PHONY: all test help
all: test

help:
	@echo "make test       CI suite: lock, design, bench, mutants, placed partition, equivalence, early sign-off, floorplan checks"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make formal-split-end   split ordering proof; -faults and -reach outside CI"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff    every level to GDS, then the hand-off views in build/handoff"

# ---------------------------------------------------------------- fragments
include tools/tools.mk
include scripts/checks.mk
include scripts/top_utilization.mk
include scripts/hier_timing.mk
include scripts/idle_power.mk
include tb/bench.mk
include tests/formal/formal.mk
include model/model.mk
include flow/bdc_channel/level.mk
include flow/woodstock_bdc/level.mk
include constraints/constraints.mk
include flow/handoff.mk
include scripts/check_handoff.mk

# ---------------------------------------------------------------- CI suite
CI_OUT := $(BUILD)/ci

.PHONY: test test-own test-function test-python function-woodstock_bdc function-bdc_channel

# Lock, design, bench, mutants and coverage at each level; a verdict of OPEN (every
# failure listed as pending) exits 0, FAIL exits 1.
function-woodstock_bdc:
	signoff run signoff/woodstock_bdc.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/woodstock_bdc

function-bdc_channel:
	signoff run signoff/bdc_channel.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/bdc_channel

test-function: function-woodstock_bdc function-bdc_channel

test-python:
	$(PYTHON) -m pytest -q tests

# The project's own checks that need no routed layout, each with its bad
# input, which must fail. The clock gate rules and their bad inputs run
# side by side in about 2.7 minutes. The split ordering proof runs here
# (about 25 s); its bad inputs, which take minutes, run with the own
# checks of make signoff.
test-own: own-xcheck own-rate-switch own-cmd-fifo-reset own-scan own-xcheck-fault own-rate-switch-fault \
          own-cmd-fifo-reset-fault own-slvt-fault own-scan-fault own-top-utilization-fault route-check-fault \
          own-gate-rules-all formal-split-end

# The early sign-off of the top and the top's floorplan with its pin plan
# check run on the partition views made from its placed database, since CI
# takes the partition only through placement.
test: test-python test-function ci-place test-own
	$(MAKE) early TOP_VIEWS=$(TOP_PART_DIR)
	$(MAKE) ci-top-pins TOP_VIEWS=$(TOP_PART_DIR)
	@echo "make test: every CI step passed"

# ---------------------------------------------------------------- sign-off
# Every level from its sources to GDS, then the sign-off command on each
# level, the partition first, since the top's check of its levels reads the
# partition's verdict, while the project's own checks run beside them (their
# log is printed at the end). Each level's verdict
# is printed; the target fails if any level or own check fails.
# SIGNOFF_FLAGS passes options to each run, such as --record, which writes
# the run's figures to the run table.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: bdc_channel-layout woodstock_bdc-layout
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) -k own-checks own-faults > $(SIGNOFF_OUT)/own_checks.log 2>&1 & own=$$!; \
	for level in bdc_channel woodstock_bdc; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	wait $$own || { status=1; echo "signoff: an own check failed ($(SIGNOFF_OUT)/own_checks.log)"; }; \
	cat $(SIGNOFF_OUT)/own_checks.log; \
	exit $$status
