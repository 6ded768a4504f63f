# Dateline-EC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test cases model-test reset-xcheck bench-lane bench-top coverage-lane coverage-top mutants-lane mutants-top ci \
	signoff

all: test

# Reference model and generated cases
cases:
	$(PYTHON) -m model.gen_cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Benches, design rules, coverage and mutants through the sign-off command
bench-lane:
	$(SIGNOFF) run signoff/dateline_lane.toml --only lock,design,bench --out build/signoff/ci_lane_bench

bench-top:
	$(SIGNOFF) run signoff/dateline_top.toml --only lock,design,bench --out build/signoff/ci_top_bench

coverage-lane:
	$(SIGNOFF) run signoff/dateline_lane.toml --only coverage --out build/signoff/ci_lane_coverage

coverage-top:
	$(SIGNOFF) run signoff/dateline_top.toml --only coverage --out build/signoff/ci_top_coverage

mutants-lane:
	$(SIGNOFF) run signoff/dateline_lane.toml --only mutants -j 4 --out build/signoff/ci_lane_mutants

mutants-top:
	$(SIGNOFF) run signoff/dateline_top.toml --only mutants -j 4 --out build/signoff/ci_top_mutants

# Four-state reset check in Icarus
reset-xcheck:
	scripts/reset_xcheck.sh

# Checks that run on every landing
test: model-test reset-xcheck bench-lane bench-top coverage-lane coverage-top mutants-lane mutants-top formal-link ci-flow

ci: test

# Every level to GDS and its hand-off views, the whole sign-off of each, the project's own checks, then the cell and power
# figures of the block. Every step runs, and the target fails at the end if any of them failed. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: lane top views
	@status=0; \
	for level in dateline_lane dateline_top; do \
		$(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) > build/signoff_$$level.log 2>&1 || status=1; \
		tail -n 3 build/signoff_$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory block-figures || status=1; \
	exit $$status

include flow/flow.mk
include flow/top/top.mk
include scripts/checks.mk
include flow/views.mk
include formal/formal.mk
