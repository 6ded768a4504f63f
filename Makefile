# Dateline-EC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test cases model-test bench-lane bench-top mutants-lane mutants-top early-lane early-top ci signoff

all: test

# Reference model and generated cases
cases:
	$(PYTHON) -m model.gen_cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Benches, design rules and mutants through the sign-off command
bench-lane:
	$(SIGNOFF) run signoff/dateline_lane.toml --only lock,design,bench --out build/signoff/ci_lane_bench

bench-top:
	$(SIGNOFF) run signoff/dateline_top.toml --only lock,design,bench --out build/signoff/ci_top_bench

mutants-lane:
	$(SIGNOFF) run signoff/dateline_lane.toml --only mutants --out build/signoff/ci_lane_mutants

mutants-top:
	$(SIGNOFF) run signoff/dateline_top.toml --only mutants --out build/signoff/ci_top_mutants

# Constraints and taps before routing
early-lane: place-lane
	$(SIGNOFF) run signoff/dateline_lane.toml --early build/dateline_lane/place.odb --out build/signoff/ci_lane_early

early-top: synth-top
	$(SIGNOFF) run signoff/dateline_top.toml --early build/dateline_top/synth.v --out build/signoff/ci_top_early

# Checks that run on every landing
test: model-test bench-lane bench-top

ci: test

-include flow/flow.mk
-include flow/top/top.mk
