# Release 1.3: the spare base

SPARE_NAME = $(DESIGN)_spare
SPARE_CONFIG = signoff/$(SPARE_NAME).toml
SPARE_BUILD = build/spare
SPARE_PLAN = spare/plan.csv
SPARE_MIX = spare/mix.csv
# A spare may stand this far from its cluster's planned point
SPARE_REACH_UM = 60
export SPARE_PLAN SPARE_MIX SPARE_REACH_UM SPARE_SKIP_REGIONS

# Plan of the clusters
# The plan is committed. This target writes it again from release 1.2's final DEF; the arguments are derived in
# the specification, section Spare cells.
SPARE_PLAN_ARGS = --pitch 290 --offset 203 130.5 --halo 15 --merge 60 --reach 182 --cells 13

.PHONY: spare-plan spare-plan-write spare-layout spare-stage

spare-plan: lp-final
	$(MAKE) -s spare-plan-write SPARE_PLAN_DEF=$(LP_FINAL_DIR)/$(DESIGN_TOP).def

# Plan of a routed layout: SPARE_PLAN_DEF in, SPARE_PLAN out, with the level's macro
spare-plan-write:
	python3 scripts/spare_plan.py --def $(SPARE_PLAN_DEF) --macro-lef $(SRAM_LEF) --macro $(SRAM_NAME) \
	  $(SPARE_PLAN_ARGS) --search --out $(SPARE_PLAN)

# Spare stage on release 1.2's routed layout
# Release 1.2's final database is its start, built by the power level's flow first.
SPARE_FINAL_DIR = $(SPARE_BUILD)/final
SPARE_FINAL_DB = $(SPARE_FINAL_DIR)/$(DESIGN_TOP).odb
SPARE_FINAL_DEF = $(SPARE_FINAL_DIR)/$(DESIGN_TOP).def
SPARE_FINAL_GDS = $(SPARE_FINAL_DIR)/$(DESIGN_TOP).gds
SPARE_FINAL_PICTURE = $(SPARE_FINAL_DIR)/$(DESIGN_TOP).png
SPARE_START_DB = $(LP_FINAL_DIR)/$(DESIGN_TOP).odb
SPARE_LAYOUT_STAMP = $(SPARE_BUILD)/stamps/layout.sha256
SPARE_LAYOUT_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/spare.tcl $(FLOW_DIR)/stream.py $(FLOW_DIR)/picture.tcl
SPARE_STREAM_RUN = $(STREAM) -zz -r $(FLOW_DIR)/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
  -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd design=$(SPARE_FINAL_DEF) -rd gds=$(SPARE_FINAL_GDS)

spare-layout: lp-final
	$(MAKE) -s spare-stage

spare-stage: $(SPARE_FINAL_GDS)

$(SPARE_LAYOUT_STAMP): private STAMPS = $(SPARE_BUILD)/stamps
$(SPARE_LAYOUT_STAMP): $(SPARE_START_DB) $(SDC_FILES) $(SPARE_LAYOUT_SCRIPTS) $(SPARE_PLAN) $(SPARE_MIX) FORCE
	$(call content_stamp,$(SPARE_START_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(SPARE_LAYOUT_SCRIPTS) $(SPARE_PLAN) $(SPARE_MIX) $(GDS_CELLS),$(FINAL_SETTINGS) SPARE_REACH_UM SPARE_SKIP_REGIONS,$(PNR) --version; $(STREAM) -v)

$(SPARE_FINAL_GDS): private REPORTS = $(SPARE_BUILD)/reports
$(SPARE_FINAL_GDS): private LOGS = $(SPARE_BUILD)/logs
$(SPARE_FINAL_GDS): $(SPARE_LAYOUT_STAMP)
	@mkdir -p $(SPARE_FINAL_DIR)
	$(call run_stage,spare_layout,STAGE_INPUT=$(SPARE_START_DB) STAGE_OUTPUT=$(SPARE_FINAL_DB) FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/spare.tcl)
	$(call run_stage,spare_gds,$(SPARE_STREAM_RUN))
	$(call run_stage,spare_picture,PICTURE_GRID=0 STAGE_INPUT=$(SPARE_FINAL_DEF) STAGE_OUTPUT=$(SPARE_FINAL_PICTURE) $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)

# Own checks of the spare base
# They are release 1.2's, on the base's layout, netlist and sign-off runs, with the spare check beside them. The
# floorplan check reads the final layout without its fillers, since the base has no placed design of its own.
SPARE_CHECKS_DIR = $(SPARE_BUILD)/checks
SPARE_PLACED_DEF = $(SPARE_CHECKS_DIR)/$(DESIGN_TOP).placed.def
SPARE_OWN_CHECKS = $(LP_OWN_CHECKS) spare-check spare-check-selftest spare-map-selftest changed-masks-selftest
SPARE_CHECK_SETTINGS = $(LP_CHECK_SETTINGS) NETLIST=$(SPARE_FINAL_DIR)/$(DESIGN_TOP).v FINAL_DEF=$(SPARE_FINAL_DEF) \
  FLOORPLAN_CHECK_INPUT=$(SPARE_PLACED_DEF) FLOORPLAN_CHECK_SOURCE=$(SPARE_PLACED_DEF) \
  IR_RUN_DIR=$(BUILD)/signoff/$(SPARE_NAME) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(SPARE_NAME)_bist \
  CHECKS_DIR=$(SPARE_CHECKS_DIR) GATE_TESTS_DIR=$(SPARE_BUILD)/gatetests SPARE_CHECK_DEF=$(SPARE_FINAL_DEF)

.PHONY: spare-own-checks spare-bist-signoff spare-bist-power

spare-own-checks: lp-sources
	$(MAKE) -s own-checks OWN_CHECKS='$(SPARE_OWN_CHECKS)' $(SPARE_CHECK_SETTINGS)

# The at-speed BIST power case of the base, for information
spare-bist-signoff:
	$(MAKE) -s bist-signoff CONFIG=$(SPARE_CONFIG) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(SPARE_NAME)_bist

spare-bist-power:
	$(MAKE) -s bist-power $(SPARE_CHECK_SETTINGS)
