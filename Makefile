# Spectral kurtosis RFI flagger: simulation, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/sk_flagger.toml
BUILD := build
PYTHON ?= python3
# Jobs of a whole sign-off. The mutation check's proof of an equivalent mutant has a fixed CPU
# limit of 20 s and takes 15 s alone, but 20 to 21 s beside other runs, and it ran out at 8, 4 and
# 2 jobs alike (r25), so fewer jobs buy nothing there; signoff/pending has the row.
SIGNOFF_JOBS ?= 8

include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: help test model-test bench eco-bench early signoff signoff-base

help:
	@echo "make test        what CI runs: model checks, cases, sign-off of the sources and bench, NUM_SCALES 3 and 4, flow through placement, early sign-off"
	@echo "make cases       test vectors from the reference model"
	@echo "make scales      bench at NUM_SCALES 3 and 4"
	@echo "make synth | floorplan | place | cts | grt | route | finish   flow stages"
	@echo "make flow        every stage to GDS and the hand-off views in build/handoff"
	@echo "make signoff     the flow, the whole sign-off and the project's own checks"

model-test:
	$(PYTHON) -m pytest -q model/test_sk_model.py

# Sources and bench, with their own output folder
bench: cases
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

# The change's RTL and bench, with the same checks
eco-bench: cases eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/$(ECO)_bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

test: model-test bench eco-bench scales place check-floorplan early

# Whole sign-off
# The command and every own check run even when one fails, and the target fails if any did.
OWN_CHECKS = check-floorplan check-crossings check-reset-x check-scan-shift check-clock check-rc-correlation check-views \
  check-stage-margins check-no-topmetal2 check-spares

# The bench, gate simulation, mutants and power read the generated cases.
# RECORD=1 also writes this run's figures into runs/signoff.csv and runs/stage_margins.csv.
# Release 1.4 is the replacement-off change on release 1.3's base: make signoff builds the base
# from rtl/ (release 1.3's RTL), the changed RTL's netlist and the change on the base's final
# database, then signs off the change. make signoff-base signs off the base alone.
signoff: flow cases eco-synth
	$(MAKE) eco-change
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(ECO) $(if $(RECORD),--record) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

signoff-base: flow cases
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/sk_flagger $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status
