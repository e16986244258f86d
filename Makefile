# Aardwolf-ADVB build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
DESIGN := aardwolf_advb
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/power.mk
include tools/equiv.mk
include tests/tests.mk

.PHONY: help model-test lock bench early ci signoff clean

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make signoff   the whole flow to GDS and the complete sign-off run"
	@echo "make synth | floorplan | place   flow stages (flow/flow.mk)"

# reference model
model-test:
	python3 -m pytest -q model

# sign-off groups that need only the sources
lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

ci:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
