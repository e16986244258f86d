# Functional ECO 1 on the released layout

ECO_NAME = $(DESIGN)_eco1
ECO_CONFIG = signoff/$(ECO_NAME).toml
ECO_DESIGN_JSON = eco/design.json
# The ECO's design file names its sources here, so this folder is fixed.
ECO_BUILD = build/eco1
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_FLOW_DIR = $(ECO_BUILD)/flow
ECO_SYNTH_NETLIST = $(ECO_FLOW_DIR)/synth/$(DESIGN_TOP).synth.v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

.PHONY: eco-sources eco-synth eco-layout

# Patched copies of the released RTL and testbench
eco-sources: $(ECO_SOURCES)/stamp

$(ECO_BUILD)/stamps/sources.sha256: rtl/*.sv tb/*.sv $(ECO_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@set -o pipefail; new=$@.$$$$.new; sha256sum rtl/*.sv tb/*.sv $(ECO_PATCHES) | sha256sum > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi

$(ECO_SOURCES)/stamp: $(ECO_BUILD)/stamps/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the released settings
# The file list is passed on, since the flow exports the released one.
eco-synth: eco-sources
	$(MAKE) -s synth BUILD_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) RTL_FILES="$(ECO_RTL_FILES)"

# Patched testbench on the simulator, against the ECO's RTL and against the released RTL
# The released RTL breaks the container rule in the BIST tests, so eco-tests-released fails and stays out of CI.
ECO_TESTS_DIR = $(ECO_BUILD)/tests
ECO_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["top"])')
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["files"]))')
ECO_BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(entry.removeprefix("+test=") for entry in json.load(open("$(ECO_DESIGN_JSON)"))["bench"]["plusargs"]))')
RELEASED_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Run every bench test on one RTL: $(call eco_bench_tests,LABEL,RTL_FILES)
# A test passes only when its run exits 0 and its last line is BENCH PASS.
eco_bench_tests = mkdir -p $(ECO_TESTS_DIR); start=$$EPOCHREALTIME; passed=0; failed=0; \
  printf '%s\n' $(SIM_MODEL_OPTIONS) $(KIT_MODELS) $(2) $(ECO_BENCH_FILES) > $(ECO_TESTS_DIR)/$(1).f; \
  for test in $(ECO_BENCH_TESTS); do \
    log=$(ECO_TESTS_DIR)/$(1)_$$test.log; test_start=$$EPOCHREALTIME; \
    echo "$@: test=$$test"; \
    if ( set -o pipefail; $(call sim_run,$(ECO_TESTS_DIR)/$(1).f,$(ECO_BENCH_TOP),+test=$$test) > $$log 2>&1 ) && \
       [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=PASS; passed=$$((passed + 1)); \
    else result=FAIL; failed=$$((failed + 1)); grep -E '^(ERROR|BENCH FAIL)' $$log | head -n 12; fi; \
    echo "test=$$test: $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$test_start }") s, $$result"; \
  done; \
  $(test_close)

.PHONY: eco-tests eco-tests-released

eco-tests: eco-sources
	@$(call eco_bench_tests,eco,$(ECO_RTL_FILES))

eco-tests-released: eco-sources
	@$(call eco_bench_tests,released,$(RELEASED_RTL_FILES))

# ECO stage on the released routed layout
# The release's final database is its start. The stage's stamp, reports and logs stay in the ECO's folder;
# the settings are private so that the release's stages, built first, keep their own.
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_FINAL_DB = $(ECO_FINAL_DIR)/$(DESIGN_TOP).odb
ECO_FINAL_DEF = $(ECO_FINAL_DIR)/$(DESIGN_TOP).def
ECO_FINAL_GDS = $(ECO_FINAL_DIR)/$(DESIGN_TOP).gds
ECO_FINAL_PICTURE = $(ECO_FINAL_DIR)/$(DESIGN_TOP).png
ECO_LAYOUT_STAMP = $(ECO_BUILD)/stamps/layout.sha256
ECO_LAYOUT_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/eco1.tcl $(FLOW_DIR)/stream.py $(FLOW_DIR)/picture.tcl
ECO_STREAM_RUN = $(STREAM) -zz -r $(FLOW_DIR)/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
  -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd design=$(ECO_FINAL_DEF) -rd gds=$(ECO_FINAL_GDS)
# Liberty's default_max_fanout of the cells, which new loads on the released nets must respect
FANOUT_LIMIT = 8
export FANOUT_LIMIT

eco-layout: $(ECO_FINAL_GDS)

$(ECO_LAYOUT_STAMP): private STAMPS = $(ECO_BUILD)/stamps
$(ECO_LAYOUT_STAMP): $(FINAL_GDS) $(SDC_FILES) $(ECO_LAYOUT_SCRIPTS) FORCE
	$(call content_stamp,$(FINAL_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(ECO_LAYOUT_SCRIPTS) $(GDS_CELLS),$(FINAL_SETTINGS) FANOUT_LIMIT,$(PNR) --version; $(STREAM) -v)

$(ECO_FINAL_GDS): private REPORTS = $(ECO_BUILD)/reports
$(ECO_FINAL_GDS): private LOGS = $(ECO_BUILD)/logs
$(ECO_FINAL_GDS): $(ECO_LAYOUT_STAMP)
	@mkdir -p $(ECO_FINAL_DIR)
	$(call run_stage,eco1_layout,STAGE_INPUT=$(FINAL_DB) STAGE_OUTPUT=$(ECO_FINAL_DB) FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/eco1.tcl)
	$(call run_stage,eco1_gds,$(ECO_STREAM_RUN))
	$(call run_stage,eco1_picture,PICTURE_GRID=0 STAGE_INPUT=$(ECO_FINAL_DEF) STAGE_OUTPUT=$(ECO_FINAL_PICTURE) $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)
