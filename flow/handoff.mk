# Aardwolf-ADVB hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SCRIPT = $(FLOW_DIR)/handoff.tcl
SPEF_CORNER_SCRIPT = $(FLOW_DIR)/spef_corner.py
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN_TOP).spef

# Modes and their constraints
HANDOFF_MODES = $(MAIN_MODE) $(foreach entry,$(TEST_MODE_SDCS),$(firstword $(subst =, ,$(entry))))
mode_sdc = $(if $(filter $(MAIN_MODE),$(1)),$(SDC_FILE),$(lastword $(subst =, ,$(filter $(1)=%,$(TEST_MODE_SDCS)))))
MODE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode)))

# Corners, their kit views and their parasitics
# The SRAM has no -40 C view; its -55 C view serves the fast corner. Each corner's SPEF is the nominal
# extraction with every capacitance scaled by the corner's factor (RC_CORNER_SCALE in the flow settings).
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
RC_CORNER_slow_1p08V_125C = max
RC_CORNER_typ_1p20V_25C = nom
RC_CORNER_fast_1p32V_m40C = min
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_$(SRAM_CORNER_$(1)).lib
corner_scale = $(lastword $(subst =, ,$(filter $(RC_CORNER_$(1))=%,$(RC_CORNER_SCALE))))

# Hand-off files
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_OUTLINE = $(HANDOFF_DIR)/$(DESIGN_TOP).outline.def
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef)
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
HANDOFF_FINAL_COPIES = $(addprefix $(HANDOFF_DIR)/,$(notdir $(FINAL_GDS) $(FINAL_NETLIST)))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).sdc))
HANDOFF_SDC_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/constraints_check_$(mode)_$(corner).done))
HANDOFF_CHECK = $(HANDOFF_DIR)/check.log

# Final layout that the hand-off reads
# The hand-off takes the final layout as it stands and never rebuilds it, so that its views are those of the
# layout that sign-off read, whatever settings or thread count make is given now. Run make final first.
HANDOFF_LAYOUT = $(FINAL_DB) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF)
HANDOFF_LAYOUT_STAMP = $(HANDOFF_WORK)/final.sha256

# Power-grid reports
# Targets named here write their reports into HANDOFF_GRID_DIR and join the hand-off.
HANDOFF_GRID_DIR = $(HANDOFF_DIR)/grid
HANDOFF_GRID_TARGETS ?= grid-reports

# Sessions of the hand-off script, in the layout tool and in OpenROAD, with the settings that they read
HANDOFF_ENV = FINAL_DB=$(FINAL_DB) FINAL_NETLIST=$(FINAL_NETLIST) HANDOFF_LEVEL='$(HANDOFF_LEVEL)' \
  ABSTRACT_OBSTRUCTED_LAYERS='$(ABSTRACT_OBSTRUCTED_LAYERS)' ABSTRACT_FREE_LAYERS='$(ABSTRACT_FREE_LAYERS)' \
  HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
  HANDOFF_SCALES='$(foreach corner,$(HANDOFF_CORNERS),$(call corner_scale,$(corner)))'
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV) $(PNR_RUN) $(HANDOFF_SCRIPT)
HANDOFF_VIEWER_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV) $(VIEWER_RUN) $(HANDOFF_SCRIPT)
# The check of the stand-alone constraints runs without the port budget helper's path.
HANDOFF_BARE_RUN = env -u SIGNOFF_SDC_HELPER HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_ENV) $(VIEWER_RUN) $(HANDOFF_SCRIPT)

# Run one step of the hand-off with its log: $(call run_handoff,LOG,COMMAND)
define run_handoff
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "Running $(1)"
	@start=$$(date +%s); \
	if $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/$(1).log; \
	else \
	  tail -30 $(HANDOFF_LOGS)/$(1).log; echo "$(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Levels
# make handoff writes the views of release 1.0, of ECO 1, of the power level, of the spare base, of ECO 2 and of the
# derivative, each from its own final layout and sign-off run. handoff-views writes one level's, from FINAL_DIR into
# HANDOFF_DIR, with the power run in IR_RUN_DIR. The grid reports of every level but release 1.0 join when the level's sign-off run has the
# power files that they read.
HANDOFF_LEVEL ?= release 1.0
HANDOFF_ECO_FINAL_DIR = $(ECO_BUILD)/final
HANDOFF_ECO_DIR = $(ECO_BUILD)/handoff
HANDOFF_ECO_RUN_DIR = build/signoff/$(ECO_NAME)
HANDOFF_ECO_POWER_FILES = $(addprefix $(HANDOFF_ECO_RUN_DIR)/,$(RUN_INPUTS))
HANDOFF_ECO_GRID_TARGETS = $(if $(filter $(words $(HANDOFF_ECO_POWER_FILES)),$(words $(wildcard $(HANDOFF_ECO_POWER_FILES)))),grid-reports)
# The power level's grid reports come from the analysis that its own checks made, in its checks folder.
HANDOFF_LP_DIR = $(LP_BUILD)/handoff
HANDOFF_LP_RUN_DIR = build/signoff/$(LP_NAME)
HANDOFF_LP_POWER_FILES = $(addprefix $(HANDOFF_LP_RUN_DIR)/,$(RUN_INPUTS))
HANDOFF_LP_GRID_TARGETS = $(if $(filter $(words $(HANDOFF_LP_POWER_FILES)),$(words $(wildcard $(HANDOFF_LP_POWER_FILES)))),grid-reports)

# Release 1.3's spare base and ECO 2 add the spare map to their views, and ECO 2 the list of masks that it changes
# against the spare base.
handoff_grid_targets = $(if $(filter $(words $(RUN_INPUTS)),$(words $(wildcard $(addprefix $(1)/,$(RUN_INPUTS))))),grid-reports)
HANDOFF_SPARE_DIR = $(SPARE_BUILD)/handoff
HANDOFF_SPARE_RUN_DIR = build/signoff/$(SPARE_NAME)
HANDOFF_SPARE_GRID_TARGETS = $(call handoff_grid_targets,$(HANDOFF_SPARE_RUN_DIR))
HANDOFF_ECO2_DIR = $(ECO2_BUILD)/handoff
HANDOFF_ECO2_RUN_DIR = build/signoff/$(ECO2_NAME)
HANDOFF_ECO2_GRID_TARGETS = $(call handoff_grid_targets,$(HANDOFF_ECO2_RUN_DIR))
# The derivative is handed off with its own settings, which name its macro's views.
HANDOFF_D640_DIR = $(D640_BUILD)/handoff
HANDOFF_D640_RUN_DIR = build/signoff/$(D640_NAME)
HANDOFF_D640_GRID_TARGETS = $(call handoff_grid_targets,$(HANDOFF_D640_RUN_DIR))

# Files that only these levels hand off, named when HANDOFF_MIX or HANDOFF_BASE_GDS is given
HANDOFF_SPARE_MAP = $(if $(HANDOFF_MIX),$(HANDOFF_DIR)/spare_map.csv)
HANDOFF_CHANGED_MASKS = $(if $(HANDOFF_BASE_GDS),$(HANDOFF_DIR)/changed_masks.txt)

.PHONY: handoff handoff-views handoff-eco1 handoff-lp handoff-spare handoff-eco2 handoff-d640 handoff-check-selftest
handoff: handoff-views handoff-eco1 handoff-lp handoff-spare handoff-eco2 handoff-d640

handoff-views: $(HANDOFF_LEF) $(HANDOFF_OUTLINE) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_FINAL_COPIES) $(HANDOFF_SDCS) \
  $(HANDOFF_CHECK) $(HANDOFF_GRID_TARGETS) $(HANDOFF_SPARE_MAP) $(HANDOFF_CHANGED_MASKS)

handoff-eco1:
	@echo "Hand-off of ECO 1 into $(HANDOFF_ECO_DIR)"
	$(if $(HANDOFF_ECO_GRID_TARGETS),,@echo "handoff: $(HANDOFF_ECO_RUN_DIR) has no power run, so ECO 1 is handed off without grid reports")
	@$(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL='ECO 1' FINAL_DIR=$(HANDOFF_ECO_FINAL_DIR) \
	  HANDOFF_DIR=$(HANDOFF_ECO_DIR) IR_RUN_DIR=$(HANDOFF_ECO_RUN_DIR) HANDOFF_GRID_TARGETS='$(HANDOFF_ECO_GRID_TARGETS)'

handoff-lp:
	@echo "Hand-off of release 1.2 into $(HANDOFF_LP_DIR)"
	$(if $(HANDOFF_LP_GRID_TARGETS),,@echo "handoff: $(HANDOFF_LP_RUN_DIR) has no power run, so release 1.2 is handed off without grid reports")
	@$(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL='release 1.2' FINAL_DIR=$(LP_FINAL_DIR) \
	  HANDOFF_DIR=$(HANDOFF_LP_DIR) IR_RUN_DIR=$(HANDOFF_LP_RUN_DIR) CHECKS_DIR=$(LP_CHECKS_DIR) \
	  HANDOFF_GRID_TARGETS='$(HANDOFF_LP_GRID_TARGETS)'

handoff-spare:
	@echo "Hand-off of the spare base into $(HANDOFF_SPARE_DIR)"
	$(if $(HANDOFF_SPARE_GRID_TARGETS),,@echo "handoff: $(HANDOFF_SPARE_RUN_DIR) has no power run, so the spare base is handed off without grid reports")
	@$(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL='spare base' FINAL_DIR=$(SPARE_FINAL_DIR) \
	  HANDOFF_DIR=$(HANDOFF_SPARE_DIR) IR_RUN_DIR=$(HANDOFF_SPARE_RUN_DIR) CHECKS_DIR=$(SPARE_CHECKS_DIR) \
	  HANDOFF_GRID_TARGETS='$(HANDOFF_SPARE_GRID_TARGETS)' HANDOFF_MIX=$(SPARE_MIX)

handoff-eco2:
	@echo "Hand-off of ECO 2 into $(HANDOFF_ECO2_DIR)"
	$(if $(HANDOFF_ECO2_GRID_TARGETS),,@echo "handoff: $(HANDOFF_ECO2_RUN_DIR) has no power run, so ECO 2 is handed off without grid reports")
	@$(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL='ECO 2' FINAL_DIR=$(ECO2_FINAL_DIR) \
	  HANDOFF_DIR=$(HANDOFF_ECO2_DIR) IR_RUN_DIR=$(HANDOFF_ECO2_RUN_DIR) CHECKS_DIR=$(ECO2_CHECKS_DIR) \
	  HANDOFF_GRID_TARGETS='$(HANDOFF_ECO2_GRID_TARGETS)' HANDOFF_MIX=$(SPARE_MIX) \
	  HANDOFF_SPARES_USED=$(ECO2_FINAL_DIR)/eco2_spares_used.txt HANDOFF_BASE_GDS=$(SPARE_FINAL_GDS)

handoff-d640:
	@echo "Hand-off of the derivative into $(HANDOFF_D640_DIR)"
	$(if $(HANDOFF_D640_GRID_TARGETS),,@echo "handoff: $(HANDOFF_D640_RUN_DIR) has no power run, so the derivative is handed off without grid reports")
	@$(MAKE) --no-print-directory handoff-views HANDOFF_LEVEL='derivative' FINAL_DIR=$(D640_BUILD)/final \
	  HANDOFF_DIR=$(HANDOFF_D640_DIR) IR_RUN_DIR=$(HANDOFF_D640_RUN_DIR) CHECKS_DIR=$(D640_BUILD)/checks \
	  HANDOFF_GRID_TARGETS='$(HANDOFF_D640_GRID_TARGETS)' HANDOFF_MIX=$(SPARE_MIX) LEVEL_CONFIG=$(D640_SETTINGS)

# Content stamp of the final layout
$(HANDOFF_LAYOUT_STAMP): FORCE
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: $$file is missing; build the final layout of $(HANDOFF_LEVEL) first"; exit 1; }; \
	done
	@new=$@.$$$$.new; sha256sum $(HANDOFF_LAYOUT) > $$new || { rm -f $$new; echo "handoff: the final layout is unreadable"; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@): final layout changed"; fi

# Abstract and L outline
$(HANDOFF_LEF) $(HANDOFF_OUTLINE) &: $(HANDOFF_LAYOUT_STAMP) $(HANDOFF_SCRIPT)
	$(call run_handoff,lef,HANDOFF_VIEW=lef $(HANDOFF_RUN))

# Parasitics of one corner
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(HANDOFF_LAYOUT_STAMP) $(SPEF_CORNER_SCRIPT)
	$(call run_handoff,spef_$*,python3 $(SPEF_CORNER_SCRIPT) $(call corner_scale,$*) $(FINAL_SPEF) $@)

# Constraints of one mode without port drivers
$(HANDOFF_WORK)/$(DESIGN_TOP).%.timing.sdc: $(MODE_SDCS) $(HANDOFF_SCRIPT)
	$(call run_handoff,sdc_$*,HANDOFF_VIEW=sdc HANDOFF_SDC=$(call mode_sdc,$*) HANDOFF_TIMING_SDC=$@ $(HANDOFF_RUN))

# Timing view of one mode at one corner, in a session of its own
define timing_view
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$(2).lib: $(HANDOFF_LAYOUT_STAMP) $(HANDOFF_WORK)/$(DESIGN_TOP).$(1).timing.sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(HANDOFF_SCRIPT)
	$$(call run_handoff,$(1)_$(2),HANDOFF_VIEW=timing HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(call corner_libs,$(2))' \
	  HANDOFF_TIMING_SDC=$(HANDOFF_WORK)/$(DESIGN_TOP).$(1).timing.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef $(HANDOFF_RUN))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# Copy the layout and netlist, which the final stage writes together
$(HANDOFF_FINAL_COPIES): $(HANDOFF_LAYOUT_STAMP)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(notdir $@) $@

# Constraints of one mode at one corner that read without the port budget helper
# OpenROAD reads the mode's constraints with the helper as sign-off does, and writes them with the clock arrivals
# that the helper measured as values. The layout tool's session picks other reference registers than sign-off's.
define standalone_sdc
$(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc: $(HANDOFF_LAYOUT_STAMP) $(call mode_sdc,$(1)) $(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef \
  $(HANDOFF_SCRIPT) $(SIGNOFF_SDC_HELPER)
	$$(call run_handoff,constraints_$(1)_$(2),HANDOFF_VIEW=constraints HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS='$(call corner_libs,$(2))' HANDOFF_SDC=$(call mode_sdc,$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(2).spef \
	  $(HANDOFF_VIEWER_RUN))

# Read them in a bare session and compare their timing with the project's constraints
$(HANDOFF_WORK)/constraints_check_$(1)_$(2).done: $(HANDOFF_DIR)/$(DESIGN_TOP)_$(1)_$(2).sdc $(HANDOFF_FINAL_COPIES) $(HANDOFF_SCRIPT)
	@rm -f $$@
	$$(call run_handoff,constraints_check_$(1)_$(2),HANDOFF_VIEW=constraints_check HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBS='$(call corner_libs,$(2))' $(HANDOFF_BARE_RUN))
	@touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call standalone_sdc,$(mode),$(corner)))))

# Check the abstract and outline against the layout, then every view against the abstract, the netlist and
# each other. OpenROAD reads the views, as the chip's tools will.
$(HANDOFF_CHECK): $(HANDOFF_LEF) $(HANDOFF_OUTLINE) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_FINAL_COPIES) $(HANDOFF_SDCS) \
  $(HANDOFF_SDC_CHECKS) $(HANDOFF_SCRIPT)
	@rm -f $@
	$(call run_handoff,abstract,HANDOFF_VIEW=abstract $(HANDOFF_RUN))
	$(call run_handoff,check,HANDOFF_VIEW=check $(HANDOFF_VIEWER_RUN))
	@cat $(HANDOFF_LOGS)/abstract.log $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_LOGS)/constraints_check_$(mode)_$(corner).log)) $(HANDOFF_LOGS)/check.log > $@

# Show the check failing on copies of the views with one fault each
HANDOFF_SELFTEST_DIR = $(HANDOFF_DIR)_selftest

handoff-check-selftest: $(HANDOFF_CHECK)
	@python3 tests/handoff_check/selftest.py $(HANDOFF_DIR) $(HANDOFF_SELFTEST_DIR) \
	  "HANDOFF_VIEW=abstract $(HANDOFF_ENV) $(PNR_RUN) $(abspath $(HANDOFF_SCRIPT))" \
	  "HANDOFF_VIEW=check $(HANDOFF_ENV) $(VIEWER_RUN) $(abspath $(HANDOFF_SCRIPT))" \
	  "HANDOFF_VIEW=constraints_check HANDOFF_MODE=$(MAIN_MODE) HANDOFF_CORNER=slow_1p08V_125C \
	  HANDOFF_LIBS='$(call corner_libs,slow_1p08V_125C)' env -u SIGNOFF_SDC_HELPER $(HANDOFF_ENV) $(VIEWER_RUN) \
	  $(abspath $(HANDOFF_SCRIPT))" $(SDC_FILE)

# Spare map and changed masks
# Their inputs are hashed rather than named as prerequisites, since the final layouts have rules of their own,
# which the hand-off must not run.
HANDOFF_INPUTS_spare_map = $(FINAL_DEF) $(HANDOFF_SPARES_USED)
HANDOFF_INPUTS_changed_masks = $(HANDOFF_BASE_GDS) $(FINAL_GDS)
KIT_LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

$(HANDOFF_WORK)/%.inputs.sha256: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@new=$@.$$$$.new; sha256sum $(HANDOFF_INPUTS_$*) > $$new || { rm -f $$new; echo "handoff: an input of $* is missing or unreadable"; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi

$(HANDOFF_DIR)/spare_map.csv: $(HANDOFF_WORK)/spare_map.inputs.sha256 $(HANDOFF_MIX) scripts/spare_map.py scripts/check_spares.py
	$(call run_handoff,spare_map,python3 scripts/spare_map.py --def $(FINAL_DEF) --mix $(HANDOFF_MIX) \
	  $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED)) --out $@)
	@grep '^spare map:' $(HANDOFF_LOGS)/spare_map.log

$(HANDOFF_DIR)/changed_masks.txt: $(HANDOFF_WORK)/changed_masks.inputs.sha256 scripts/changed_masks.py
	$(call run_handoff,changed_masks,python3 scripts/changed_masks.py --base $(HANDOFF_BASE_GDS) --changed $(FINAL_GDS) \
	  --layers $(KIT_LAYER_PROPERTIES) --out $@)
	@grep '^Masks that change' $(HANDOFF_LOGS)/changed_masks.log

# Show both failing on small cases of their own
.PHONY: spare-map-selftest changed-masks-selftest

spare-map-selftest:
	@python3 tests/spare_map/selftest.py $(CHECKS_DIR)/spare_map_selftest

changed-masks-selftest:
	@python3 tests/changed_masks/selftest.py $(CHECKS_DIR)/changed_masks_selftest $(KIT_LAYER_PROPERTIES)
