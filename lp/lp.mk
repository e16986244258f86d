# Release 1.2: the power level

LP_NAME = $(DESIGN)_lp
LP_CONFIG = signoff/$(LP_NAME).toml
LP_DESIGN_JSON = lp/design.json
# The level's design file names its sources here, so this folder is fixed.
LP_BUILD = build/lp
LP_SOURCES = $(LP_BUILD)/src
LP_PATCHES = eco/rtl.patch eco/tb.patch lp/rtl.patch
LP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN_JSON)"))["files"]))')
LP_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(LP_DESIGN_JSON)"))["bench"]["top"])')
LP_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN_JSON)"))["bench"]["files"]))')
LP_BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(entry.removeprefix("+test=") for entry in json.load(open("$(LP_DESIGN_JSON)"))["bench"]["plusargs"]))')
LP_TESTS_DIR = $(LP_BUILD)/tests

.PHONY: lp-sources lp-tests

# Release 1.1's RTL and bench with the power patch on top
lp-sources: $(LP_SOURCES)/stamp

$(LP_BUILD)/stamps/sources.sha256: rtl/*.sv tb/*.sv $(LP_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@set -o pipefail; new=$@.$$$$.new; sha256sum rtl/*.sv tb/*.sv $(LP_PATCHES) | sha256sum > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi

$(LP_SOURCES)/stamp: $(LP_BUILD)/stamps/sources.sha256
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r rtl tb $(LP_SOURCES)/
	@for patch in $(LP_PATCHES); do \
	  if [ -s $$patch ]; then echo "applying $$patch"; patch -s -p1 -d $(LP_SOURCES) < $$patch || exit 1; fi; done
	touch $@

# Release 1.1's bench, unchanged, on the level's RTL
lp-tests: lp-sources
	@mkdir -p $(LP_TESTS_DIR); start=$$EPOCHREALTIME; passed=0; failed=0; \
	printf '%s\n' $(SIM_MODEL_OPTIONS) $(KIT_MODELS) $(LP_RTL_FILES) $(LP_BENCH_FILES) > $(LP_TESTS_DIR)/lp.f; \
	for test in $(LP_BENCH_TESTS); do \
	  log=$(LP_TESTS_DIR)/lp_$$test.log; test_start=$$EPOCHREALTIME; \
	  if ( set -o pipefail; $(call sim_run,$(LP_TESTS_DIR)/lp.f,$(LP_BENCH_TOP),+test=$$test) > $$log 2>&1 ) && \
	     [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); grep -E '^(ERROR|BENCH FAIL)' $$log | head -n 12; fi; \
	  echo "test=$$test: $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$test_start }") s, $$result"; \
	done; \
	$(test_close)

# Flow of the level
# The released stages run in the level's own folder, on its file list and with its settings over the released
# ones. The file list is passed on, since the flow exports the released one.
LP_SETTINGS = lp/config.mk
LP_FLOW_DIR = $(LP_BUILD)/flow
LP_FLOW = BUILD_DIR=$(LP_FLOW_DIR) DESIGN_JSON=$(LP_DESIGN_JSON) RTL_FILES="$(LP_RTL_FILES)" LEVEL_CONFIG=$(LP_SETTINGS)
LP_FINAL_DIR = $(LP_FLOW_DIR)/final

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-final

lp-synth lp-floorplan lp-place lp-cts lp-route lp-final: lp-sources
	$(MAKE) -s $(patsubst lp-%,%,$@) $(LP_FLOW)

# Own checks of the level
# They read the level's layout, netlist and sign-off runs, and write to its own folders. The grid spacing and
# hand-off self-tests read only release 1.0's files. The level is held to its own power limit and to the
# released floorplan as well.
LP_CHECKS_DIR = $(LP_BUILD)/checks
LP_OWN_CHECKS = $(filter-out tm2-spacing-selftest handoff-check-selftest,$(OWN_CHECKS)) \
  power-limit power-limit-selftest floorplan-compare floorplan-compare-selftest gate-placement
# Corrected peak power: 15% below release 1.1's 35.9 mW, at the same workload, window and corner
LP_POWER_LIMIT_MW = 30.5
# The power patch's clock gates and the clock stage's copies of them, which must sit beside their registers
LP_NEW_GATES = u_slot_*.u_gate_capture.* u_rdmux.stage1[*].u_gate_stage1.* u_poster.u_gate_handshake.* \
  u_poster.g_meta[*].u_gate_meta.* u_poster.u_gate_post.* u_poster.u_gate_last.* u_fb.u_gate_frame.* \
  u_fb.u_gate_grant.* u_sched.u_gate_credit.* u_mbist.u_gate_busy.* u_ingest*.u_gate_pixel.* u_csr.u_gate_late.*
LP_CHECK_SETTINGS = $(LP_FLOW) NETLIST=$(LP_FINAL_DIR)/$(DESIGN_TOP).v \
  IR_RUN_DIR=$(BUILD)/signoff/$(LP_NAME) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(LP_NAME)_bist \
  CHECKS_DIR=$(LP_CHECKS_DIR) GATE_TESTS_DIR=$(LP_BUILD)/gatetests POWER_LIMIT_MW=$(LP_POWER_LIMIT_MW) \
  X_CHECK_RTL_FILES='$(LP_RTL_FILES)' X_CHECK_REGISTERS='u_fb.container_open u_sched.refill_q u_poster.last_moves_q u_rdmux.stage1_load_q' \
  GATE_PLACEMENT_GATES='$(LP_NEW_GATES)'

.PHONY: lp-own-checks lp-bist-signoff lp-bist-power lp-floorplan-check lp-floorplan-compare lp-equiv-placed \
  lp-print-placed-def

lp-own-checks: lp-sources
	$(MAKE) -s own-checks OWN_CHECKS='$(LP_OWN_CHECKS)' $(LP_CHECK_SETTINGS)

# The at-speed BIST power case of the level, for information
lp-bist-signoff:
	$(MAKE) -s bist-signoff CONFIG=$(LP_CONFIG) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(LP_NAME)_bist

lp-bist-power:
	$(MAKE) -s bist-power $(LP_CHECK_SETTINGS)

# Checks of the placed level, which CI runs
lp-floorplan-check lp-floorplan-compare lp-equiv-placed lp-print-placed-def: lp-sources
	@$(MAKE) -s --no-print-directory $(patsubst lp-%,%,$@) $(LP_CHECK_SETTINGS)
