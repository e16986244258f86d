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
include lp/lp.mk
include spare/spare.mk
include eco/eco2.mk
include d640/d640.mk
include d640/layout.mk
include d640/checks.mk

.PHONY: help model-test lock bench early ci signoff signoff-release signoff-eco signoff-lp signoff-spare signoff-eco2 \
  signoff-release-run signoff-eco-run signoff-lp-run signoff-spare-run signoff-eco2-run signoff-release-checks \
  signoff-eco-checks signoff-lp-checks signoff-spare-checks signoff-eco2-checks signoff-d640 signoff-d640-run \
  signoff-d640-checks release signoff-build-released \
  signoff-build-power bist-signoff own-checks eco-own-checks eco-bist-signoff eco-bist-power clean

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make signoff     all six levels: the flow to GDS, ECO 1 on it, the power level's own flow, the spare base on it,"
	@echo "                 ECO 2 on that and the derivative, each level's whole sign-off run and own checks"
	@echo "make synth | floorplan | place | cts | route | final   flow stages (flow/flow.mk)"
	@echo "make handoff     GDS, abstract LEF and L outline, Liberty per mode and corner, netlist, SPEF per corner and SDC"
	@echo "make own-checks  the project's own checks on the final layout and netlist"
	@echo "make eco-own-checks  the same checks on the ECO level (eco-bist-signoff and eco-bist-power first)"
	@echo "make lp-final | lp-own-checks | signoff-lp   the power level of release 1.2 (lp/lp.mk)"
	@echo "make spare-layout | spare-own-checks | signoff-spare   the spare base of release 1.3 (spare/spare.mk)"
	@echo "make eco2-layout | eco2-tests | eco2-own-checks | signoff-eco2   ECO 2 on the spare base (eco/eco2.mk)"
	@echo "make d640-tests | d640-tests-released   the derivative aardwolf_advb_d640's bench (d640/d640.mk)"
	@echo "make d640-layout | d640-own-checks | signoff-d640   the derivative's layout and checks (d640/layout.mk, d640/checks.mk)"
	@echo "make release     the release run: make signoff with --release at every level, then make handoff"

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

# Every level, one whole sign-off at a time: release 1.0, ECO 1, release 1.2, the spare base, ECO 2 and the
# derivative. The two chains of levels, release 1.0 with ECO 1 and the derivative, and release 1.2 with the
# spare base and ECO 2, are built first, side by side, each at its own pinned thread count. Both stay at THREADS, which every
# stage's stamp holds: the own checks read the stages through make, and another count would build them again. A level's BIST power case and own
# checks run beside the next level's sign-off run, with their output in a log that is printed when they end.
# Each level is judged even when one before it failed; the target then fails.
SIGNOFF_LEVELS = release eco lp spare eco2 d640
SIGNOFF_LOGS = $(BUILD)/logs/signoff
RELEASED_CHAIN_THREADS ?= $(THREADS)
POWER_CHAIN_THREADS ?= $(THREADS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; pids=""; \
	echo "building release 1.0, ECO 1 and the derivative at $(RELEASED_CHAIN_THREADS) threads, release 1.2, the spare base and ECO 2 at $(POWER_CHAIN_THREADS)"; \
	$(MAKE) -s signoff-build-released THREADS=$(RELEASED_CHAIN_THREADS) > $(SIGNOFF_LOGS)/build-released.log 2>&1 & released=$$!; \
	$(MAKE) -s signoff-build-power THREADS=$(POWER_CHAIN_THREADS) > $(SIGNOFF_LOGS)/build-power.log 2>&1 & power=$$!; \
	wait $$released || { status=1; tail -20 $(SIGNOFF_LOGS)/build-released.log; echo "build of release 1.0, ECO 1 and the derivative failed"; }; \
	wait $$power || { status=1; tail -20 $(SIGNOFF_LOGS)/build-power.log; echo "build of release 1.2, the spare base and ECO 2 failed"; }; \
	cat $(SIGNOFF_LOGS)/build-released.log $(SIGNOFF_LOGS)/build-power.log; \
	for level in $(SIGNOFF_LEVELS); do \
	  if $(MAKE) -s signoff-$$level-run THREADS=$$(case $$level in release|eco|d640) echo $(RELEASED_CHAIN_THREADS);; *) echo $(POWER_CHAIN_THREADS);; esac); then \
	    { $(MAKE) -s signoff-$$level-checks > $(SIGNOFF_LOGS)/$$level-checks.log 2>&1; } & pids="$$pids $$!:$$level"; \
	  else status=1; echo "sign-off run of level $$level failed; its checks are not run"; fi; \
	done; \
	for entry in $$pids; do \
	  pid=$${entry%%:*}; level=$${entry##*:}; wait $$pid; result=$$?; \
	  echo "=== BIST power case and own checks of level $$level"; cat $(SIGNOFF_LOGS)/$$level-checks.log; \
	  [ $$result -eq 0 ] || { status=1; echo "checks of level $$level: FAIL"; }; \
	done; \
	echo "sign-off of all six levels: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# The two chains of levels, built ahead of their sign-off runs
signoff-build-released:
	$(MAKE) -s final
	$(MAKE) -s eco-layout eco-synth
	$(MAKE) -s d640-layout d640-synth

signoff-build-power:
	$(MAKE) -s lp-final lp-synth
	$(MAKE) -s spare-layout
	$(MAKE) -s eco2-layout eco2-synth

# One level in turn: its whole sign-off run, then its BIST power case and own checks
signoff-release: signoff-release-run
	$(MAKE) -s signoff-release-checks

signoff-release-run: final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) -j $(SIGNOFF_JOBS)

signoff-release-checks:
	$(MAKE) -s bist-signoff
	$(MAKE) -s bist-power
	scripts/own_checks.sh $(OWN_CHECKS)

# A level built on release 1.0: $(call signoff_level,PREFIX,LAYOUT TARGETS,CONFIG,NAME,FLAGS)
define signoff_level
signoff-$(1): signoff-$(1)-run
	$$(MAKE) -s signoff-$(1)-checks

signoff-$(1)-run: $(2)
	signoff run $(3) $$($(5)) --out $$(BUILD)/signoff/$(4) -j $$(SIGNOFF_JOBS)

signoff-$(1)-checks:
	$$(MAKE) -s $(1)-bist-signoff
	$$(MAKE) -s $(1)-bist-power
	$$(MAKE) -s $(1)-own-checks
endef

# ECO 2 takes the flags of its own, ECO2_SIGNOFF_FLAGS, so that a release run can judge it without --release
# while it stands open.
ECO2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

$(eval $(call signoff_level,eco,eco-layout eco-synth,$(ECO_CONFIG),$(ECO_NAME),SIGNOFF_FLAGS))
$(eval $(call signoff_level,lp,lp-final lp-synth,$(LP_CONFIG),$(LP_NAME),SIGNOFF_FLAGS))
$(eval $(call signoff_level,spare,spare-layout,$(SPARE_CONFIG),$(SPARE_NAME),SIGNOFF_FLAGS))
$(eval $(call signoff_level,eco2,eco2-layout eco2-synth,$(ECO2_CONFIG),$(ECO2_NAME),ECO2_SIGNOFF_FLAGS))
$(eval $(call signoff_level,d640,d640-layout d640-synth,$(D640_CONFIG),$(D640_NAME),SIGNOFF_FLAGS))

# The release run, as the release records give it: every level's whole sign-off with --release, ten jobs for
# each, then the hand-off views of every level, four at a time on two threads each.
RELEASE_SIGNOFF_JOBS = 10
RELEASE_HANDOFF_JOBS = 4
RELEASE_HANDOFF_THREADS = 2

release:
	$(MAKE) -s signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(RELEASE_SIGNOFF_JOBS)
	$(MAKE) -s -j$(RELEASE_HANDOFF_JOBS) handoff THREADS=$(RELEASE_HANDOFF_THREADS)

# The at-speed BIST power case, reported as information beside the peak workload
# Its run folder is the one that the power checks read.
bist-signoff:
	signoff run $(CONFIG) --only power,ir -D power_mode=bist -D power_workload=test=mbist -D power_from=bist_from_ns \
	  -D power_to=bist_to_ns --out $(BIST_IR_RUN_DIR) -j $(SIGNOFF_JOBS)

own-checks:
	scripts/own_checks.sh $(OWN_CHECKS)

# The own checks of the ECO level, on its layout, netlist and sign-off runs, with results in its own folders
# The ECO keeps the released placement, so the floorplan check reads the ECO's final layout without its fillers.
# The grid spacing and hand-off self-tests read only the released level's files.
ECO_OWN_CHECKS = $(filter-out tm2-spacing-selftest handoff-check-selftest,$(OWN_CHECKS))
ECO_CHECKS_DIR = $(ECO_BUILD)/checks
ECO_PLACED_DEF = $(ECO_CHECKS_DIR)/$(DESIGN).placed.def
ECO_CHECK_SETTINGS = NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v FINAL_DEF=$(ECO_FINAL_DIR)/$(DESIGN).def \
  FLOORPLAN_CHECK_INPUT=$(ECO_PLACED_DEF) FLOORPLAN_CHECK_SOURCE=$(ECO_PLACED_DEF) \
  IR_RUN_DIR=$(BUILD)/signoff/$(ECO_NAME) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(ECO_NAME)_bist \
  CHECKS_DIR=$(ECO_CHECKS_DIR) GATE_TESTS_DIR=$(ECO_BUILD)/gatetests \
  X_CHECK_RTL_FILES='$(ECO_RTL_FILES)' X_CHECK_REGISTERS=u_fb.container_open

eco-own-checks: eco-sources
	$(MAKE) -s own-checks OWN_CHECKS='$(ECO_OWN_CHECKS)' $(ECO_CHECK_SETTINGS)

eco-bist-signoff:
	$(MAKE) -s bist-signoff CONFIG=$(ECO_CONFIG) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(ECO_NAME)_bist

eco-bist-power:
	$(MAKE) -s bist-power $(ECO_CHECK_SETTINGS)

clean:
	rm -rf $(BUILD)/*
