# Checks of the placed design

CHECKS_DIR ?= build/checks
PLACED_DEF = $(PLACE_DEF)
LIMITS_FILE = signoff/$(DESIGN_TOP).limits.toml
FLOORPLAN_CHECK = scripts/check_floorplan.tcl
FLOORPLAN_SELFTEST = tests/floorplan_check/selftest.py

# Settings that the floorplan check holds to the targets, and the views it reads
FLOORPLAN_CHECK_SETTINGS = TECH_LEF CELL_LEF SRAM_LEF LIMITS_FILE TARGET_UTILISATION MACRO_HALO MACRO_CHANNEL \
  SIGNAL_LAYERS SCAN_CELL SCAN_CHAINS DIE_WIDTH DIE_HEIGHT SRAM_NAME DESIGN_JSON
FLOORPLAN_CHECK_RUN = $(foreach name,$(FLOORPLAN_CHECK_SETTINGS),$(name)='$($(name))') $(PNR_RUN) $(FLOORPLAN_CHECK)

.PHONY: floorplan-check floorplan-check-final floorplan-check-selftest floorplan-compare floorplan-compare-selftest \
  spare-check spare-check-selftest pin-order-check pin-order-selftest print-placed-def print-check-inputs

$(CHECKS_DIR):
	mkdir -p $@

# Placed design that the floorplan check reads, and the file that it is made from
FLOORPLAN_CHECK_INPUT ?= $(PLACE_DEF)
FLOORPLAN_CHECK_SOURCE ?= $(PLACE_DB)
FLOORPLAN_CHECK_LOG ?= $(CHECKS_DIR)/floorplan_check.log

# Floorplan, pin and scan targets on the placed design
# The check reads the DEF that the placement writes beside its database, as the self-test does.
floorplan-check: $(FLOORPLAN_CHECK_SOURCE) | $(CHECKS_DIR)
	@set -o pipefail; CHECK_INPUT=$(FLOORPLAN_CHECK_INPUT) $(FLOORPLAN_CHECK_RUN) 2>&1 | tee $(FLOORPLAN_CHECK_LOG) \
	  | grep -E '^(Checking|PASS|FAIL|      |floorplan check)'

# The same check on the final layout without its fillers, for a level whose utilisation is held after the spare stage
floorplan-check-final:
	@$(MAKE) -s --no-print-directory floorplan-check FLOORPLAN_CHECK_INPUT=$(FINAL_PLACED_DEF) \
	  FLOORPLAN_CHECK_SOURCE=$(FINAL_PLACED_DEF) FLOORPLAN_CHECK_LOG=$(CHECKS_DIR)/floorplan_check_final.log

# Show the check failing on placed designs with one fault each
floorplan-check-selftest: $(FLOORPLAN_CHECK_SOURCE) | $(CHECKS_DIR)
	@$(foreach name,$(FLOORPLAN_CHECK_SETTINGS),$(name)='$($(name))') python3 $(FLOORPLAN_SELFTEST) \
	  $(FLOORPLAN_CHECK_INPUT) $(CHECKS_DIR)/floorplan_selftest $(PNR_RUN) $(FLOORPLAN_CHECK)

# Floorplan of a level against release 1.0's
# Outline, pins, macros and the supply grid must stay as released, so that the chip's floorplan does not change.
FLOORPLAN_REFERENCE = $(BUILD)/flow/2_floorplan.def
FLOORPLAN_COMPARE = scripts/compare_floorplan.py

floorplan-compare: | $(CHECKS_DIR)
	@set -o pipefail; python3 $(FLOORPLAN_COMPARE) --reference $(FLOORPLAN_REFERENCE) --floorplan $(FLOORPLAN_DEF) \
	  --macros $(SRAM_NAME) 2>&1 | tee $(CHECKS_DIR)/floorplan_compare.log

# Show the comparison failing on copies of the floorplan with a pin, a macro, a strap or the outline moved
floorplan-compare-selftest: | $(CHECKS_DIR)
	@python3 tests/floorplan_compare/selftest.py $(FLOORPLAN_DEF) $(CHECKS_DIR)/floorplan_compare_selftest $(SRAM_NAME)

# Spare cells of the spare level against their plan and mix
# SPARE_USED names the spares that an ECO has taken, which are then held only to their place and master.
SPARE_CHECK_DEF ?= $(BUILD)/spare/final/$(DESIGN_TOP).def
SPARE_PLAN ?= spare/plan.csv
SPARE_MIX ?= spare/mix.csv
SPARE_USED ?=

spare-check: | $(CHECKS_DIR)
	@set -o pipefail; python3 scripts/check_spares.py --def $(SPARE_CHECK_DEF) --plan $(SPARE_PLAN) --mix $(SPARE_MIX) \
	  --lef $(CELL_LEF) --lef $(SRAM_LEF) $(if $(SPARE_USED),--used $(SPARE_USED)) 2>&1 | tee $(CHECKS_DIR)/spare_check.log

# Show the spare check failing on small layouts with one fault each
spare-check-selftest: | $(CHECKS_DIR)
	@python3 tests/spare_check/selftest.py $(CHECKS_DIR)/spare_check_selftest

# Pin order of a layout against ECO 2's final layout
# Each edge of the L must carry the same signal ports in the same order as the reference, on any outline. ECO 2's
# layout is built first when it is the reference, by a make that inherits none of this level's settings and runs
# at its chain's thread count, which its stages' stamps hold.
PIN_ORDER_REFERENCE ?= $(ECO2_FINAL_DEF)
PIN_ORDER_DEF ?= $(FINAL_DEF)
COMMAND_LINE_VARIABLES = $(strip $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name))))

pin-order-check: MAKEOVERRIDES =
pin-order-check: | $(CHECKS_DIR)
	$(if $(filter $(ECO2_FINAL_DEF),$(PIN_ORDER_REFERENCE)),@env $(addprefix -u ,$(COMMAND_LINE_VARIABLES)) \
	  $(MAKE) -s --no-print-directory eco2-layout THREADS=$(POWER_CHAIN_THREADS))
	@set -o pipefail; python3 scripts/compare_pin_order.py --reference $(PIN_ORDER_REFERENCE) --layout $(PIN_ORDER_DEF) \
	  2>&1 | tee $(CHECKS_DIR)/pin_order.log

# Show the comparison failing on copies of a layout's pins with a pair swapped, a pin moved or left out, or a file cut
pin-order-selftest: | $(CHECKS_DIR)
	@python3 tests/pin_order/selftest.py $(CHECKS_DIR)/pin_order_selftest $(PIN_ORDER_DEF)

# Placed view of a final layout, for a level that has no placed design of its own
# The fillers are left out, since the check counts every cell in the utilisation.
FINAL_PLACED_DEF = $(CHECKS_DIR)/$(DESIGN_TOP).placed.def

$(FINAL_PLACED_DEF): $(FINAL_DEF) tests/floorplan_check/drop_fillers.py | $(CHECKS_DIR)
	@python3 tests/floorplan_check/drop_fillers.py $(FINAL_DEF) $@ $(FILL_CELLS)

print-placed-def:
	@echo $(PLACED_DEF)

# Files that the own checks read and the folders they write
print-check-inputs:
	@echo "netlist $(NETLIST)"
	@echo "layout $(FINAL_DEF), placed design $(FLOORPLAN_CHECK_INPUT)"
	@echo "sign-off runs $(IR_RUN_DIR), $(BIST_IR_RUN_DIR)"
	@echo "results in $(CHECKS_DIR), $(POWER_CHECKS_DIR), $(GATE_TESTS_DIR)"
