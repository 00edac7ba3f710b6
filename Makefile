# Spectral kurtosis RFI flagger: simulation, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
CONFIG := signoff/sk_flagger.toml
BUILD := build
PYTHON ?= python3

include tb/bench.mk
include flow/flow.mk

.PHONY: help test model-test bench early signoff

help:
	@echo "make test        what CI runs: model checks, cases, sign-off of the sources and bench, NUM_SCALES 3 and 5, flow to global placement, early sign-off"
	@echo "make cases       test vectors from the reference model"
	@echo "make scales      bench at NUM_SCALES 3 and 5"
	@echo "make synth | floorplan | place   flow stages"
	@echo "make signoff     the whole sign-off from a clean checkout"

model-test:
	$(PYTHON) -m pytest -q model/test_sk_model.py

# Sources and bench, with their own output folder
bench: cases
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

test: model-test bench scales place check-floorplan early
