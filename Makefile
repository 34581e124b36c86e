# Isopod-RSS build
SHELL := /bin/bash
CONFIG := signoff/isopod_rss.toml
JOBS ?= 8

.PHONY: all ci bench mutants model-test early signoff clean

all: final picture

# Flow stages and tool commands
include tools/flow.mk
-include tools/checks.mk
-include tools/survivors.mk
include tools/handoff.mk
-include model/model.mk

# Run the checks that every landing runs
ci:
	scripts/ci.sh

# Run the bench and mutants through sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(JOBS)

# Judge constraints and taps on the placed design
early: early-def
	signoff run $(CONFIG) --early build/flow/results/early.def --out build/signoff/early -j $(JOBS)

# Rebuild everything and run the whole sign-off and the project's own checks
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) || status=1; \
	scripts/signoff_extra.sh || status=1; \
	exit $$status

clean:
	rm -rf build/*
