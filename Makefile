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

# Version ECO of the release layout: patched sources, its synthesis and its layout
include eco/eco.mk
include tools/eco.mk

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

# Rebuild everything, the version ECO included, and run the whole sign-off
# and the project's own checks on the release layout and on the ECO's
signoff: final eco-config-check eco-synth version-eco
	status=0; \
	signoff run $(CONFIG) -j $(JOBS) || status=1; \
	scripts/signoff_extra.sh || status=1; \
	signoff run $(ECO_CONFIG) -j $(JOBS) || status=1; \
	scripts/signoff_extra.sh $(ECO_CONFIG) || status=1; \
	exit $$status

clean:
	rm -rf build/*
