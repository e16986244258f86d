# Power grid and clock trunk checks

POWER_CHECKS_DIR = build/checks/power

# Sign-off runs that the checks read
# The power and IR run of the peak workload; a run of the BIST workload is reported beside it when one stands.
IR_RUN_DIR ?= build/signoff/$(DESIGN_TOP)
BIST_IR_RUN_DIR ?= build/signoff/$(DESIGN_TOP)_bist

# Requirement 12 at 1.25 times peak power
PEAK_POWER_SCALE = 1.25
# Static drop is analysed at the workload's own power and 25 C wire resistance. 2 % at 1.25 times peak power
# is 1.6 % at the workload's power; metal resistance about 40 % higher at 125 C leaves 1.6 / 1.4 = 1.14 %.
IR_DROP_LIMIT_PCT = 1.15
IR_SUPPLY_V = 1.2

# Layout whose clock trunks are checked
TRUNK_CHECK_INPUT ?= $(FINAL_DEF)
TRUNK_CHECK_SETTINGS = TECH_LEF CELL_LEF SRAM_LEF TRUNK_CLOCKS TRUNK_NDR_LAYERS SLOW_LIBS SDC_FILE RC_FILE RCX_RULES \
  SIGNOFF_SDC_HELPER
TRUNK_CHECK_ENV = $(foreach name,$(TRUNK_CHECK_SETTINGS),$(name)='$($(name))')
TRUNK_CHECK = scripts/check_clock_trunk.tcl

.PHONY: current-density current-density-selftest ir-check ir-check-selftest clock-trunk-check clock-trunk-check-selftest \
  tm2-spacing-selftest

$(POWER_CHECKS_DIR):
	mkdir -p $@

# Current density of every supply wire and via at 1.25 times peak power
current-density: | $(POWER_CHECKS_DIR)
	@set -o pipefail; python3 scripts/check_current_density.py --ir-dir $(IR_RUN_DIR)/ir --def $(IR_RUN_DIR)/layout/final.def \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(SRAM_LEF) --scale $(PEAK_POWER_SCALE) --share $(CURRENT_SHARE) \
	  --info-ir-dir $(BIST_IR_RUN_DIR)/ir --info-def $(BIST_IR_RUN_DIR)/layout/final.def \
	  2>&1 | tee $(POWER_CHECKS_DIR)/current_density.log

# Show the check failing on a segment over the limit and on broken inputs
current-density-selftest: | $(POWER_CHECKS_DIR)
	@python3 tests/current_density/selftest.py $(POWER_CHECKS_DIR)/current_density_selftest

# Static IR drop per rail with room for 125 C
ir-check: | $(POWER_CHECKS_DIR)
	@set -o pipefail; python3 scripts/check_ir_drop.py --report $(IR_RUN_DIR)/report.json --ir-dir $(IR_RUN_DIR)/ir \
	  --limit-pct $(IR_DROP_LIMIT_PCT) --supply-v $(IR_SUPPLY_V) 2>&1 | tee $(POWER_CHECKS_DIR)/ir_drop.log

# Show the check failing on a made-up report over the limit and on a missing figure
ir-check-selftest: | $(POWER_CHECKS_DIR)
	@python3 tests/ir_drop/selftest.py $(POWER_CHECKS_DIR)/ir_drop_selftest

# Width, spacing and layers of the link and pixel clock trunks on the routed layout
clock-trunk-check: | $(POWER_CHECKS_DIR)
	@set -o pipefail; CHECK_INPUT=$(TRUNK_CHECK_INPUT) CHECK_SPEF=$(POWER_CHECKS_DIR)/clock_trunk.spef $(TRUNK_CHECK_ENV) \
	  $(PNR_RUN) $(TRUNK_CHECK) 2>&1 | tee $(POWER_CHECKS_DIR)/clock_trunk.log \
	  | grep -E '^(Checking|Trunk|PASS|FAIL|      |Insertion|clock trunk check)'

# Show the check failing on copies of the layout with the clk_link trunk's rule or layer broken
clock-trunk-check-selftest: | $(POWER_CHECKS_DIR)
	@$(TRUNK_CHECK_ENV) python3 tests/clock_trunk/selftest.py $(TRUNK_CHECK_INPUT) $(POWER_CHECKS_DIR)/clock_trunk_selftest \
	  $(PNR_RUN) $(TRUNK_CHECK)

# Show the power grid's TopMetal2 spacing check stopping a floorplan whose tap bars stand too close
# The floorplan runs into a scratch folder; the flow's own stages are untouched.
tm2-spacing-selftest: $(SYNTH_NETLIST) | $(POWER_CHECKS_DIR)
	@python3 tests/tm2_spacing/selftest.py $(SYNTH_NETLIST) $(POWER_CHECKS_DIR)/tm2_spacing_selftest $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl
