# Checks of the placed design

CHECKS_DIR = build/checks
PLACED_DEF = $(PLACE_DEF)
LIMITS_FILE = signoff/$(DESIGN_TOP).limits.toml
FLOORPLAN_CHECK = scripts/check_floorplan.tcl
FLOORPLAN_SELFTEST = tests/floorplan_check/selftest.py

# Settings that the floorplan check holds to the targets, and the views it reads
FLOORPLAN_CHECK_SETTINGS = TECH_LEF CELL_LEF SRAM_LEF LIMITS_FILE TARGET_UTILISATION MACRO_HALO MACRO_CHANNEL \
  SIGNAL_LAYERS SCAN_CELL SCAN_CHAINS DIE_WIDTH DIE_HEIGHT
FLOORPLAN_CHECK_RUN = $(foreach name,$(FLOORPLAN_CHECK_SETTINGS),$(name)='$($(name))') $(PNR_RUN) $(FLOORPLAN_CHECK)

.PHONY: floorplan-check floorplan-check-selftest print-placed-def

$(CHECKS_DIR):
	mkdir -p $@

# Floorplan, pin and scan targets on the placed design
# The check reads the DEF that the placement writes beside its database, as the self-test does.
floorplan-check: $(PLACE_DB) | $(CHECKS_DIR)
	@set -o pipefail; CHECK_INPUT=$(PLACE_DEF) $(FLOORPLAN_CHECK_RUN) 2>&1 | tee $(CHECKS_DIR)/floorplan_check.log \
	  | grep -E '^(Checking|PASS|FAIL|      |floorplan check)'

# Show the check failing on placed designs with one fault each
floorplan-check-selftest: $(PLACE_DB) | $(CHECKS_DIR)
	@$(foreach name,$(FLOORPLAN_CHECK_SETTINGS),$(name)='$($(name))') python3 $(FLOORPLAN_SELFTEST) \
	  $(PLACE_DEF) $(CHECKS_DIR)/floorplan_selftest $(PNR_RUN) $(FLOORPLAN_CHECK)

print-placed-def:
	@echo $(PLACED_DEF)
