# Derivative own checks

# They are release 1.3's, on the derivative's layout, netlist and sign-off runs, with its own limits, outline,
# macro and spare plan. The floorplan check runs on the placed design and again on the final layout without its
# fillers, since utilisation must hold at both. The derivative has its own floorplan, so the comparison with
# release 1.0's is left out, and the pins are held to ECO 2's order instead.
D640_FINAL_DIR = $(D640_BUILD)/final
D640_FINAL_DEF = $(D640_FINAL_DIR)/$(DESIGN_TOP).def
D640_CHECKS_DIR = $(D640_BUILD)/checks
D640_OWN_CHECKS = $(filter-out floorplan-compare floorplan-compare-selftest,$(SPARE_OWN_CHECKS)) \
  floorplan-check-final pin-order-check pin-order-selftest

# Stuck cells within the 512 words, the second on the last address as in the released pair
D640_BIST_FAULTS = 2:1:337:13:0 4:2:511:31:1

# Release 1.2's power limit, x-check registers and clock gates come with its settings; the clock-gate check reads
# the level's own layout rather than the sign-off run's copy of it.
D640_CHECK_SETTINGS = $(LP_CHECK_SETTINGS) $(D640_FLOW) LIMITS_FILE=$(D640_LIMITS) \
  NETLIST=$(D640_FINAL_DIR)/$(DESIGN_TOP).v FINAL_DEF=$(D640_FINAL_DEF) \
  IR_RUN_DIR=$(BUILD)/signoff/$(D640_NAME) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(D640_NAME)_bist \
  CHECKS_DIR=$(D640_CHECKS_DIR) GATE_TESTS_DIR=$(D640_BUILD)/gatetests X_CHECK_RTL_FILES='$(D640_RTL_FILES)' \
  BIST_FAULTS='$(D640_BIST_FAULTS)' SPARE_CHECK_DEF=$(D640_FINAL_DEF) SPARE_PLAN=$(D640_SPARE_PLAN) \
  PIN_ORDER_DEF=$(D640_FINAL_DEF) GATE_PLACEMENT_DEF=$(D640_FINAL_DEF) \
  GATE_PLACEMENT_NETLIST=$(D640_FINAL_DIR)/$(DESIGN_TOP).v

.PHONY: d640-own-checks d640-bist-signoff d640-bist-power

d640-own-checks: d640-sources
	$(MAKE) -s own-checks OWN_CHECKS='$(D640_OWN_CHECKS)' $(D640_CHECK_SETTINGS)

# The at-speed BIST power case of the derivative, for information
d640-bist-signoff:
	$(MAKE) -s bist-signoff CONFIG=$(D640_CONFIG) BIST_IR_RUN_DIR=$(BUILD)/signoff/$(D640_NAME)_bist

d640-bist-power:
	$(MAKE) -s bist-power $(D640_CHECK_SETTINGS)

# Checks of the placed derivative, which CI runs
.PHONY: d640-floorplan-check d640-equiv-placed d640-print-placed-def

d640-floorplan-check d640-equiv-placed d640-print-placed-def: d640-sources
	@$(MAKE) -s --no-print-directory $(patsubst d640-%,%,$@) $(D640_CHECK_SETTINGS)
