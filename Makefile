# Spectral kurtosis RFI flagger: simulation, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/sk_flagger.toml
BUILD := build
PYTHON ?= python3
# Jobs of a whole sign-off. The mutation check's proof of the equivalent mutant 32 has a fixed
# CPU limit of 20 s and ran out at 8, 4, 2 and 1 jobs on release 2.2's build (runs r36 to r39);
# signoff/pending has the row.
SIGNOFF_JOBS ?= 8

include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include flow/change.mk

.PHONY: help test model-test bench early signoff

help:
	@echo "make test        what CI runs: model checks, cases, sign-off of the sources and bench, NUM_SCALES 3 and 4, flow through placement, early sign-off"
	@echo "make cases       test vectors from the reference model"
	@echo "make scales      bench at NUM_SCALES 3 and 4"
	@echo "make synth | floorplan | place | cts | grt | route | finish   flow stages"
	@echo "make flow        every stage to GDS and the hand-off views in build/handoff"
	@echo "make signoff     the flow, the whole sign-off and the project's own checks"
	@echo "make rehearsal   a metal-only change on the final database (flow/changes/rehearsal.patch)"
	@echo "make rehearsal-signoff   its whole sign-off and the own checks on it"

model-test:
	$(PYTHON) -m pytest -q model/test_sk_model.py

# Sources and bench, with their own output folder
bench: cases
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

test: model-test bench scales place check-floorplan early

# Whole sign-off
# The command and every own check run even when one fails, and the target fails if any did.
OWN_CHECKS = check-floorplan check-crossings check-reset-x check-scan-shift check-clock check-rc-correlation check-views \
  check-stage-margins check-no-topmetal2 check-spares check-final-report check-antenna-gds

# The bench, gate simulation, mutants and power read the generated cases.
# RECORD=1 also writes this run's figures into runs/signoff.csv and runs/stage_margins.csv.
signoff: flow cases
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/sk_flagger $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status
