# ECO 2: credit of close frames after a BIST

ECO2_DESIGN_JSON = eco/eco2_design.json
# The design file names its sources here, so this folder is fixed.
ECO2_BUILD = build/eco2
ECO2_SOURCES = $(ECO2_BUILD)/src
ECO2_RTL_PATCH = eco/eco2_rtl.patch
ECO2_PATCHES = eco/rtl.patch eco/tb.patch lp/rtl.patch $(wildcard $(ECO2_RTL_PATCH)) eco/eco2_tb.patch
ECO2_RTL_FILES = $(call eco2_design_list,$(ECO2_DESIGN_JSON),["files"])

# Release 1.2's RTL under the same testbench, in a folder of its own
ECO2_RELEASED_PATCHES = $(filter-out $(ECO2_RTL_PATCH),$(ECO2_PATCHES))

.PHONY: eco2-sources eco2-released-sources eco2-tests eco2-tests-released

# A list in a design file: $(call eco2_design_list,DESIGN_JSON,KEYS), with KEYS such as ["bench"]["files"]
eco2_design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')

# Copy the RTL and testbench into a folder and apply patches in order: $(call eco2_patch_sources,FOLDER,PATCHES)
eco2_patch_sources = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
  for patch in $(2); do echo "applying $$patch"; patch -s -p1 -d $(1) < $$patch || exit 1; done && touch $(1)/stamp

# Hash the inputs of a source folder, and touch the stamp only when they change: $(call eco2_hash_stamp,INPUTS)
eco2_hash_stamp = mkdir -p $(dir $@) && set -o pipefail && new=$@.$$$$.new && sha256sum $(1) | sha256sum > $$new && \
  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi

# Rules of a patched copy and of the hash of its inputs: $(call eco2_source_rules,FOLDER,HASH,PATCHES)
define eco2_source_rules
$(2): rtl/*.sv tb/*.sv $(3) FORCE
	@$$(call eco2_hash_stamp,rtl/*.sv tb/*.sv $(3))

$(1)/stamp: $(2)
	@$$(call eco2_patch_sources,$(1),$(3))
endef

# A patched level's copies and bench runs: $(eval $(call eco2_level_bench,NAME,DESIGN_JSON,BUILD,PATCHES,RELEASED_PATCHES))
# NAME-sources writes BUILD/src with PATCHES, and NAME-released-sources BUILD/released/src with RELEASED_PATCHES,
# each only when the hash of its inputs changes. NAME-tests and NAME-tests-released run the design file's bench
# runs on the two copies with the runner of ECO 1's bench, pointed at the design file and BUILD/tests.
define eco2_level_bench
$(1)-sources: $(3)/src/stamp

$(1)-released-sources: $(3)/released/src/stamp

$(call eco2_source_rules,$(3)/src,$(3)/stamps/sources.sha256,$(4))

$(call eco2_source_rules,$(3)/released/src,$(3)/stamps/released.sha256,$(5))

$(1)-tests $(1)-tests-released: ECO_DESIGN_JSON = $(2)
$(1)-tests $(1)-tests-released: ECO_TESTS_DIR = $(3)/tests
$(1)-tests-released: ECO_BENCH_FILES = $$(subst $(3)/src/,$(3)/released/src/,$$(call eco2_design_list,$(2),["bench"]["files"]))

$(1)-tests: $(1)-sources
	@$$(call eco_bench_tests,$(1),$$(call eco2_design_list,$(2),["files"]))

$(1)-tests-released: $(1)-released-sources
	@$$(call eco_bench_tests,released,$$(subst $(3)/src/,$(3)/released/src/,$$(call eco2_design_list,$(2),["files"])))
endef

# Bench runs of ECO 2's testbench, on ECO 2's RTL and on release 1.2's
# Release 1.2 debits no close frame in case b of a BIST abort, so eco2-tests-released fails and stays out of CI.
$(eval $(call eco2_level_bench,eco2,$(ECO2_DESIGN_JSON),$(ECO2_BUILD),$(ECO2_PATCHES),$(ECO2_RELEASED_PATCHES)))

# ECO 2 stage on the spare base's routed layout
# The spare base's final database is its start. The stage only reconnects spares and routes the nets it touched.
ECO2_FINAL_DIR = $(ECO2_BUILD)/final
ECO2_FINAL_DB = $(ECO2_FINAL_DIR)/$(DESIGN_TOP).odb
ECO2_FINAL_DEF = $(ECO2_FINAL_DIR)/$(DESIGN_TOP).def
ECO2_FINAL_GDS = $(ECO2_FINAL_DIR)/$(DESIGN_TOP).gds
ECO2_FINAL_PICTURE = $(ECO2_FINAL_DIR)/$(DESIGN_TOP).png
ECO2_LAYOUT_STAMP = $(ECO2_BUILD)/stamps/layout.sha256
ECO2_LAYOUT_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/eco2.tcl $(FLOW_DIR)/stream.py $(FLOW_DIR)/picture.tcl
ECO2_STREAM_RUN = $(STREAM) -zz -r $(FLOW_DIR)/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
  -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd design=$(ECO2_FINAL_DEF) -rd gds=$(ECO2_FINAL_GDS)

ECO2_FLOW_DIR = $(ECO2_BUILD)/flow

.PHONY: eco2-synth eco2-layout eco2-stage

# Synthesis of the patched RTL, with the power level's settings
eco2-synth: eco2-sources
	$(MAKE) -s synth BUILD_DIR=$(ECO2_FLOW_DIR) DESIGN_JSON=$(ECO2_DESIGN_JSON) RTL_FILES="$(ECO2_RTL_FILES)" LEVEL_CONFIG=$(LP_SETTINGS)

eco2-layout: spare-layout
	$(MAKE) -s eco2-stage

eco2-stage: $(ECO2_FINAL_GDS)

$(ECO2_LAYOUT_STAMP): private STAMPS = $(ECO2_BUILD)/stamps
$(ECO2_LAYOUT_STAMP): $(SPARE_FINAL_DB) $(SDC_FILES) $(ECO2_LAYOUT_SCRIPTS) FORCE
	$(call content_stamp,$(SPARE_FINAL_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(ECO2_LAYOUT_SCRIPTS) $(GDS_CELLS),$(FINAL_SETTINGS) FANOUT_LIMIT,$(PNR) --version; $(STREAM) -v)

$(ECO2_FINAL_GDS): private REPORTS = $(ECO2_BUILD)/reports
$(ECO2_FINAL_GDS): private LOGS = $(ECO2_BUILD)/logs
$(ECO2_FINAL_GDS): $(ECO2_LAYOUT_STAMP)
	@mkdir -p $(ECO2_FINAL_DIR)
	$(call run_stage,eco2_layout,STAGE_INPUT=$(SPARE_FINAL_DB) STAGE_OUTPUT=$(ECO2_FINAL_DB) FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/eco2.tcl)
	$(call run_stage,eco2_gds,$(ECO2_STREAM_RUN))
	$(call run_stage,eco2_picture,PICTURE_GRID=0 STAGE_INPUT=$(ECO2_FINAL_DEF) STAGE_OUTPUT=$(ECO2_FINAL_PICTURE) $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)

# Own checks of ECO 2
# They are the spare base's, on the ECO's layout, netlist and sign-off runs. The spare check holds the spares
# that the ECO took only to their place and master.
ECO2_NAME = $(DESIGN)_eco2
ECO2_CONFIG = signoff/$(ECO2_NAME).toml
ECO2_CHECKS_DIR = $(ECO2_BUILD)/checks
ECO2_PLACED_DEF = $(ECO2_CHECKS_DIR)/$(DESIGN_TOP).placed.def
ECO2_CHECK_SETTINGS = $(LP_CHECK_SETTINGS) NETLIST=$(ECO2_FINAL_DIR)/$(DESIGN_TOP).v FINAL_DEF=$(ECO2_FINAL_DEF) \
  FLOORPLAN_CHECK_INPUT=$(ECO2_PLACED_DEF) FLOORPLAN_CHECK_SOURCE=$(ECO2_PLACED_DEF) \
  IR_RUN_DIR=$(BUILD)/signoff/$(ECO2_NAME) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(ECO2_NAME)_bist \
  CHECKS_DIR=$(ECO2_CHECKS_DIR) GATE_TESTS_DIR=$(ECO2_BUILD)/gatetests X_CHECK_RTL_FILES='$(ECO2_RTL_FILES)' \
  SPARE_CHECK_DEF=$(ECO2_FINAL_DEF) SPARE_USED=$(ECO2_FINAL_DIR)/eco2_spares_used.txt

.PHONY: eco2-own-checks eco2-bist-signoff eco2-bist-power

eco2-own-checks: eco2-sources
	$(MAKE) -s own-checks OWN_CHECKS='$(SPARE_OWN_CHECKS)' $(ECO2_CHECK_SETTINGS)

# The at-speed BIST power case of the ECO, for information
eco2-bist-signoff:
	$(MAKE) -s bist-signoff CONFIG=$(ECO2_CONFIG) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(ECO2_NAME)_bist

eco2-bist-power:
	$(MAKE) -s bist-power $(ECO2_CHECK_SETTINGS)

# Hand-made mutants of the close flag, each run through the twelve bench runs
# A mutant that no run fails must be listed with its reason in the survivors file, or the target fails.
ECO2_MUTANT_CASES = tests/cases/eco2_mutants
ECO2_MUTANTS_DIR = $(ECO2_BUILD)/mutants
ECO2_MUTANT_JOBS = 4

.PHONY: eco2-mutants

eco2-mutants: ECO_DESIGN_JSON = $(ECO2_DESIGN_JSON)
eco2-mutants: SIM_THREADS = 1
eco2-mutants: eco2-sources
	@rm -rf $(ECO2_MUTANTS_DIR) && mkdir -p $(ECO2_MUTANTS_DIR)
	@printf '%s\n' $(SIM_MODEL_OPTIONS) $(KIT_MODELS) $(ECO2_RTL_FILES) $(ECO_BENCH_FILES) > $(ECO2_MUTANTS_DIR)/eco2.f
	@python3 tests/mutants/run_mutants.py --cases $(ECO2_MUTANT_CASES) --sources $(ECO2_SOURCES) \
	  --list $(ECO2_MUTANTS_DIR)/eco2.f --out $(ECO2_MUTANTS_DIR) --jobs $(ECO2_MUTANT_JOBS) --tests '$(ECO_BENCH_TESTS)' \
	  --simulate '$(call sim_run,{list},$(ECO_BENCH_TOP),+test={test})'
