# Power grid and clock trunk checks

POWER_CHECKS_DIR ?= $(CHECKS_DIR)/power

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

# Corrected power and grid analysis of each run
# The runs' own power takes each SRAM port's memory enable and its read or write enable as independent, so a
# port's access state gets the square of the enable's duty. The analysis sets the memory enable's duty to 1.
# Each run has its own folder, so that a run read by another IR_RUN_DIR is analysed anew.
GRID_DIR = $(POWER_CHECKS_DIR)/grid_$(notdir $(IR_RUN_DIR))
BIST_GRID_DIR = $(POWER_CHECKS_DIR)/grid_$(notdir $(BIST_IR_RUN_DIR))
BIST_PEAK_GRID_DIR = $(BIST_GRID_DIR)_peak
POWER_CORNER = typ_1p20V_25C
POWER_LIBS = $(call corner_libs,$(POWER_CORNER))
SRAM_TYP_LIB = $(lastword $(POWER_LIBS))
SRAM_ENABLE_PINS = A_MEN:A_WEN B_MEN:B_REN A_BIST_MEN:A_BIST_WEN B_BIST_MEN:B_BIST_REN
SUPPLY_NETS = VDD VSS
BIST_SDC = constraints/$(DESIGN_TOP).bist.sdc
GRID_SETTINGS = TECH_LEF CELL_LEF SRAM_LEF POWER_LIBS SRAM_NAME SRAM_ENABLE_PINS IR_SUPPLY_V SUPPLY_NETS SIGNOFF_SDC_HELPER
GRID_ENV = $(foreach name,$(GRID_SETTINGS),$(name)='$($(name))')
GRID_SCRIPT = scripts/grid_power.tcl
RUN_INPUTS = report.json layout/final.def parasitics/$(POWER_CORNER).spef activity/activity.tcl power/instances.tsv
GRID_OUTPUTS = power_corrected.json instances.tsv $(foreach net,$(SUPPLY_NETS),$(net).voltage.csv $(net).current.csv)
# The read-write elements of March C- access every macro on both ports in each cycle.
BIST_PEAK_ACCESS_DUTY = 1.0

# Stop where a file is missing
require = @for input in $(1); do test -f $$input || { echo "$(2): input $$input missing"; exit 1; }; done

# Analyse one sign-off run: run folder, mode SDC, output folder, extra settings
define grid_analysis
	$(call require,$(addprefix $(1)/,$(RUN_INPUTS)) $(GRID_SCRIPT),grid analysis)
	@rm -rf $(3) && mkdir -p $(3)
	@echo "Analysing $(1) into $(3)"
	@$(GRID_ENV) GRID_DEF=$(1)/layout/final.def GRID_SPEF=$(1)/parasitics/$(POWER_CORNER).spef \
	  GRID_ACTIVITY=$(1)/activity/activity.tcl GRID_SDC=$(2) GRID_OUT=$(3) $(4) $(GRID_RUN) $(GRID_SCRIPT) \
	  > $(3)/grid_power.log 2>&1 || { tail -n 20 $(3)/grid_power.log; echo "grid analysis: FAIL"; exit 1; }
	@grep -E '^(Annotated|Set the|Total|Analysing|Worstcase IR|Percentage|grid power)' $(3)/grid_power.log
	@touch $(3)/done
endef

$(GRID_DIR)/done: $(wildcard $(addprefix $(IR_RUN_DIR)/,$(RUN_INPUTS))) $(GRID_SCRIPT) $(SDC_FILE)
	$(call grid_analysis,$(IR_RUN_DIR),$(SDC_FILE),$(GRID_DIR))

$(BIST_GRID_DIR)/done: $(wildcard $(addprefix $(BIST_IR_RUN_DIR)/,$(RUN_INPUTS))) $(GRID_SCRIPT) $(BIST_SDC)
	$(call grid_analysis,$(BIST_IR_RUN_DIR),$(BIST_SDC),$(BIST_GRID_DIR))

$(BIST_PEAK_GRID_DIR)/done: $(wildcard $(addprefix $(BIST_IR_RUN_DIR)/,$(RUN_INPUTS))) $(GRID_SCRIPT) $(BIST_SDC)
	$(call grid_analysis,$(BIST_IR_RUN_DIR),$(BIST_SDC),$(BIST_PEAK_GRID_DIR),SRAM_ACCESS_DUTY=$(BIST_PEAK_ACCESS_DUTY))

# Count each macro's accesses in a run's window and the power they draw: run folder, its analysis, name, log
define sram_count
	$(call require,$(addprefix $(1)/,$(RUN_INPUTS)) $(addprefix $(2)/,$(GRID_OUTPUTS)),sram power)
	@set -o pipefail; python3 scripts/sram_accesses.py --report $(1)/report.json --activity $(1)/activity/activity.tcl \
	  --liberty $(SRAM_TYP_LIB) --instances $(1)/power/instances.tsv --corrected $(2)/instances.tsv \
	  --corrected-power $(2)/power_corrected.json --name '$(3)' 2>&1 | tee $(4)
endef

# Hand-off reports of the grid
GRID_REPORTS_DIR = $(HANDOFF_DIR)/grid
# A commit with uncommitted changes to tracked files is marked with a plus.
GRID_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+)

# Write the reports of one analysis: run folder, analysis, output folder, make target, case
define grid_report
	@python3 scripts/grid_reports.py --analysis $(2) --power $(2)/power_corrected.json --report $(1)/report.json \
	  --def $(1)/layout/final.def --layout-key $(FINAL_DEF) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(SRAM_LEF) \
	  --out $(3) --commit $(GRID_COMMIT) --target $(4) --case '$(5)' --corner $(POWER_CORNER) --supply-v $(IR_SUPPLY_V) \
	  --scale $(PEAK_POWER_SCALE) --share $(CURRENT_SHARE) --limit-pct $(IR_DROP_LIMIT_PCT)
endef

# Layout whose clock trunks are checked
TRUNK_CHECK_INPUT ?= $(FINAL_DEF)
TRUNK_CHECK_SETTINGS = TECH_LEF CELL_LEF SRAM_LEF TRUNK_CLOCKS TRUNK_NDR_LAYERS SLOW_LIBS SDC_FILE RC_FILE RCX_RULES \
  SIGNOFF_SDC_HELPER
TRUNK_CHECK_ENV = $(foreach name,$(TRUNK_CHECK_SETTINGS),$(name)='$($(name))')
TRUNK_CHECK = scripts/check_clock_trunk.tcl

.PHONY: current-density current-density-selftest ir-check ir-check-selftest clock-trunk-check clock-trunk-check-selftest \
  tm2-spacing-selftest power-limit power-limit-selftest \
  grid-power sram-power bist-power grid-reports

$(POWER_CHECKS_DIR):
	mkdir -p $@

# Corrected power and grid of the peak workload
grid-power: $(GRID_DIR)/done

# SRAM accesses of the peak workload and the power from them
sram-power: $(GRID_DIR)/done | $(POWER_CHECKS_DIR)
	$(call sram_count,$(IR_RUN_DIR),$(GRID_DIR),peak workload,$(POWER_CHECKS_DIR)/sram_power.log)

# The at-speed BIST case, for information: its window and its read-write elements
bist-power: $(BIST_GRID_DIR)/done $(BIST_PEAK_GRID_DIR)/done | $(POWER_CHECKS_DIR)
	$(call sram_count,$(BIST_IR_RUN_DIR),$(BIST_GRID_DIR),BIST workload,$(POWER_CHECKS_DIR)/bist_power.log)
	$(call grid_report,$(BIST_IR_RUN_DIR),$(BIST_GRID_DIR),$(POWER_CHECKS_DIR)/bist_reports,bist-power,BIST window)
	$(call grid_report,$(BIST_IR_RUN_DIR),$(BIST_PEAK_GRID_DIR),$(POWER_CHECKS_DIR)/bist_peak_reports,bist-power,BIST read-write elements)
	@grep -hE '^(Power analysed|VDD |VSS |Largest)' $(POWER_CHECKS_DIR)/bist_reports/ir_drop.rpt \
	  $(POWER_CHECKS_DIR)/bist_peak_reports/ir_drop.rpt | tee -a $(POWER_CHECKS_DIR)/bist_power.log

# IR drop, current density and tap reports at the corrected peak power, for the hand-off
grid-reports: $(GRID_DIR)/done
	$(call require,$(IR_RUN_DIR)/report.json $(IR_RUN_DIR)/layout/final.def $(addprefix $(GRID_DIR)/,$(GRID_OUTPUTS)),grid reports)
	@rm -rf $(GRID_REPORTS_DIR)
	$(call grid_report,$(IR_RUN_DIR),$(GRID_DIR),$(GRID_REPORTS_DIR),grid-reports,corrected peak power)

# Current density of every supply wire and via at 1.25 times the corrected peak power
current-density: $(GRID_DIR)/done | $(POWER_CHECKS_DIR)
	$(call require,$(IR_RUN_DIR)/layout/final.def $(addprefix $(GRID_DIR)/,$(GRID_OUTPUTS)),current density)
	@set -o pipefail; python3 scripts/check_current_density.py --ir-dir $(GRID_DIR) --def $(IR_RUN_DIR)/layout/final.def \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(SRAM_LEF) --scale $(PEAK_POWER_SCALE) --share $(CURRENT_SHARE) \
	  $$(test -f $(BIST_GRID_DIR)/done && echo --info-ir-dir $(BIST_GRID_DIR) --info-def $(BIST_IR_RUN_DIR)/layout/final.def) \
	  2>&1 | tee $(POWER_CHECKS_DIR)/current_density.log

# Show the check failing on a segment over the limit and on broken inputs
current-density-selftest: | $(POWER_CHECKS_DIR)
	@python3 tests/current_density/selftest.py $(POWER_CHECKS_DIR)/current_density_selftest

# Static IR drop per rail at the corrected peak power, with room for 125 C
ir-check: $(GRID_DIR)/done | $(POWER_CHECKS_DIR)
	$(call require,$(IR_RUN_DIR)/report.json $(addprefix $(GRID_DIR)/,$(GRID_OUTPUTS)),ir drop)
	@set -o pipefail; python3 scripts/check_ir_drop.py --report $(IR_RUN_DIR)/report.json --ir-dir $(GRID_DIR) \
	  --power $(GRID_DIR)/power_corrected.json --limit-pct $(IR_DROP_LIMIT_PCT) --supply-v $(IR_SUPPLY_V) \
	  2>&1 | tee $(POWER_CHECKS_DIR)/ir_drop.log

# Show the check failing on a made-up report over the limit and on a missing figure
ir-check-selftest: | $(POWER_CHECKS_DIR)
	@python3 tests/ir_drop/selftest.py $(POWER_CHECKS_DIR)/ir_drop_selftest

# Corrected peak power against the level's limit
# Only a level that sets POWER_LIMIT_MW is held to one; without it the check fails.
POWER_LIMIT_MW ?=

power-limit: $(GRID_DIR)/done | $(POWER_CHECKS_DIR)
	$(if $(POWER_LIMIT_MW),,@echo "power limit: no POWER_LIMIT_MW for $(notdir $(IR_RUN_DIR)), FAIL"; exit 1)
	@set -o pipefail; python3 scripts/check_power_limit.py --power $(GRID_DIR)/power_corrected.json \
	  --limit-mw $(POWER_LIMIT_MW) --name $(notdir $(IR_RUN_DIR)) 2>&1 | tee $(POWER_CHECKS_DIR)/power_limit.log

# Show the check failing on a made-up report over the limit and on a missing figure
power-limit-selftest: | $(POWER_CHECKS_DIR)
	@python3 tests/power_limit/selftest.py $(POWER_CHECKS_DIR)/power_limit_selftest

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

# Peak power by group, unit, clock gate and register, with the causes and what fixing each recovers
# The sign-off run, its corrected analysis and its layout are settings, so that any level can be analysed. A level
# is compared with another by POWER_COMPARE_BEFORE, an analysis folder, and POWER_COMPARE_AFTER.
POWER_ANALYSIS_DIR ?= $(POWER_CHECKS_DIR)/analysis
POWER_ANALYSIS_LEVEL ?= $(notdir $(IR_RUN_DIR))
POWER_ANALYSIS_DEF ?= $(IR_RUN_DIR)/layout/final.def
POWER_ANALYSIS_NETLIST ?= $(IR_RUN_DIR)/layout/final.v
POWER_ANALYSIS_SYNTH ?= $(SYNTH_NETLIST)
POWER_ANALYSIS_SPEF ?= $(IR_RUN_DIR)/parasitics/$(POWER_CORNER).spef
POWER_ANALYSIS_SLOW_SPEF ?= $(IR_RUN_DIR)/parasitics/slow_1p08V_125C.spef
POWER_ANALYSIS_INPUTS = $(addprefix $(IR_RUN_DIR)/,report.json activity/activity.tcl power/instances.tsv) \
  $(addprefix $(GRID_DIR)/,instances.tsv power_corrected.json) $(POWER_ANALYSIS_DEF) $(POWER_ANALYSIS_NETLIST) $(POWER_ANALYSIS_SYNTH) \
  $(POWER_ANALYSIS_SPEF) $(POWER_ANALYSIS_SLOW_SPEF)
POWER_COMPARE_BEFORE ?= $(POWER_ANALYSIS_DIR)
POWER_COMPARE_AFTER ?=

.PHONY: power-analysis power-compare power-analysis-selftest gate-placement

power-analysis:
	$(call require,$(POWER_ANALYSIS_INPUTS),power analysis)
	@mkdir -p $(POWER_ANALYSIS_DIR)
	@echo "Timing $(POWER_ANALYSIS_DEF) at the slow corner"
	@TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) SLOW_LIBS='$(SLOW_LIBS)' SDC_FILE=$(SDC_FILE) \
	  SIGNOFF_SDC_HELPER=$(SIGNOFF_SDC_HELPER) ANALYSIS_DEF=$(POWER_ANALYSIS_DEF) \
	  ANALYSIS_SPEF=$(POWER_ANALYSIS_SLOW_SPEF) ANALYSIS_SLACK=$(POWER_ANALYSIS_DIR)/slack.tsv \
	  $(PNR_RUN) scripts/power_analysis.tcl > $(POWER_ANALYSIS_DIR)/slack.log 2>&1 \
	  && grep -q '^power analysis slack: done' $(POWER_ANALYSIS_DIR)/slack.log \
	  || { tail -n 20 $(POWER_ANALYSIS_DIR)/slack.log; echo "power analysis: FAIL (slack)"; exit 1; }
	@grep -E '^(Wrote|power analysis)' $(POWER_ANALYSIS_DIR)/slack.log
	@set -o pipefail; python3 scripts/power_analysis.py analyse --level $(POWER_ANALYSIS_LEVEL) \
	  --report $(IR_RUN_DIR)/report.json --activity $(IR_RUN_DIR)/activity/activity.tcl \
	  --command-power $(IR_RUN_DIR)/power/instances.tsv --corrected-power $(GRID_DIR)/instances.tsv \
	  --corrected-json $(GRID_DIR)/power_corrected.json --netlist $(POWER_ANALYSIS_NETLIST) --liberty $(POWER_LIBS) \
	  --def $(POWER_ANALYSIS_DEF) --lef $(CELL_LEF) \
	  --spef $(POWER_ANALYSIS_SPEF) --slack $(POWER_ANALYSIS_DIR)/slack.tsv \
	  --synthesized $(POWER_ANALYSIS_SYNTH) --out $(POWER_ANALYSIS_DIR) \
	  2>&1 | tee $(POWER_ANALYSIS_DIR)/analysis.log

# Before and after by group and unit
power-compare:
	@test -n "$(POWER_COMPARE_AFTER)" || { echo "power compare: POWER_COMPARE_AFTER is not given"; exit 1; }
	@python3 scripts/power_analysis.py compare --before $(POWER_COMPARE_BEFORE) --after $(POWER_COMPARE_AFTER) \
	  --out $(POWER_COMPARE_AFTER)/compare.csv

# Show the analysis failing on a missing file, an unparsed line and a missing section, and the gate placement check
# failing on a missing layout, a gate over its bound, a gate without flops and a pattern that names no gate
power-analysis-selftest: | $(POWER_CHECKS_DIR)
	@python3 tests/power_analysis/selftest.py $(POWER_CHECKS_DIR)/power_analysis_selftest

# Each clock gate against the centroid of the flops below it
# A gate fails where it lies farther from that centroid than the larger of the two bounds below, or gates no flop.
# The floor is under the median spread of one leaf buffer's flops (54 um in release 1.1, 57 um on the power level),
# so a gate that close adds no reach to its tree. Above it, a gate at distance d from the centroid of flops spread
# over s reaches its farthest flop over at most d + s, and half the spread lets that reach grow by half. Release
# 1.1's 111 gates lie within 0.49 of their spread; on the power level's layout 8 of 159 lie at 0.50 to 0.74.
GATE_PLACEMENT_GATES ?= *
GATE_PLACEMENT_LIMIT_UM ?= 50
GATE_PLACEMENT_SPREAD_RATIO ?= 0.5
GATE_PLACEMENT_DEF ?= $(POWER_ANALYSIS_DEF)
GATE_PLACEMENT_NETLIST ?= $(POWER_ANALYSIS_NETLIST)

gate-placement: | $(POWER_CHECKS_DIR)
	$(call require,$(GATE_PLACEMENT_DEF) $(GATE_PLACEMENT_NETLIST),gate placement)
	@set -o pipefail; python3 scripts/power_analysis.py gate-placement --netlist $(GATE_PLACEMENT_NETLIST) \
	  --liberty $(POWER_LIBS) --def $(GATE_PLACEMENT_DEF) --lef $(CELL_LEF) \
	  --gates $(foreach pattern,$(GATE_PLACEMENT_GATES),'$(pattern)') --limit-um $(GATE_PLACEMENT_LIMIT_UM) \
	  --spread-ratio $(GATE_PLACEMENT_SPREAD_RATIO) --out $(POWER_CHECKS_DIR)/gate_placement.csv \
	  2>&1 | tee $(POWER_CHECKS_DIR)/gate_placement.log
