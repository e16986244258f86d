# Aardwolf-ADVB build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
DESIGN := aardwolf_advb
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/power.mk
include tools/equiv.mk
include tests/tests.mk
include eco/eco.mk

.PHONY: help model-test lock bench early ci signoff bist-signoff own-checks clean

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make signoff     the flow to GDS, the whole sign-off run and the project's own checks"
	@echo "make synth | floorplan | place | cts | route | final   flow stages (flow/flow.mk)"
	@echo "make handoff     GDS, abstract LEF and L outline, Liberty per mode and corner, netlist, SPEF per corner and SDC"
	@echo "make own-checks  the project's own checks on the final layout and netlist"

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

# checks that the sign-off command does not make; the power checks read its run
OWN_CHECKS = floorplan-check floorplan-check-selftest clock-trunk-check clock-trunk-check-selftest \
  current-density current-density-selftest ir-check ir-check-selftest \
  scan-flush scan-flush-selftest bist-fault x-check x-check-selftest tm2-spacing-selftest handoff-check-selftest

# SIGNOFF_FLAGS takes --record or --release for a recorded or a release run
# The layout stages' stamps hold THREADS, so the sign-off's cores are set apart by SIGNOFF_JOBS.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff: final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) -j $(SIGNOFF_JOBS)
	$(MAKE) -s bist-signoff
	$(MAKE) -s bist-power
	scripts/own_checks.sh $(OWN_CHECKS)

# The at-speed BIST power case, reported as information beside the peak workload
bist-signoff:
	signoff run $(CONFIG) --only power,ir -D power_mode=bist -D power_workload=test=mbist -D power_from=bist_from_ns \
	  -D power_to=bist_to_ns --out $(BUILD)/signoff/$(DESIGN)_bist -j $(SIGNOFF_JOBS)

own-checks:
	scripts/own_checks.sh $(OWN_CHECKS)

clean:
	rm -rf $(BUILD)/*
