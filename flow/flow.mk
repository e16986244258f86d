# Aardwolf-ADVB flow

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

# Settings of a level built on the released ones
# A level's file is read after flow/config.mk and overrides only what it names. The released levels read none.
LEVEL_CONFIG ?=
ifneq ($(LEVEL_CONFIG),)
include $(LEVEL_CONFIG)
endif

include tools/tools.mk

# Design files
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
SDC_FILES = $(SDC_FILE) $(foreach entry,$(TEST_MODE_SDCS),$(lastword $(subst =, ,$(entry)))) $(wildcard $(dir $(SDC_FILE))*.tcl)

# Port budget helper of the sign-off command, which the constraints source
SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# Stage files
# The sign-off configuration names this netlist as the synthesized one.
SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN_TOP).synth.v
FLOORPLAN_DB = $(BUILD_DIR)/2_floorplan.odb
PLACE_DB = $(BUILD_DIR)/3_place.odb
PLACE_DEF = $(BUILD_DIR)/3_place.def
FLOORPLAN_DEF = $(BUILD_DIR)/2_floorplan.def
FLOORPLAN_PICTURE = $(BUILD_DIR)/2_floorplan.png
PICTURE = $(BUILD_DIR)/3_place.png
CTS_DB = $(BUILD_DIR)/4_cts.odb
ROUTE_DB = $(BUILD_DIR)/5_route.odb
CONGESTION_PICTURE = $(BUILD_DIR)/5_route_congestion.png
FINAL_DIR = $(BUILD_DIR)/final
FINAL_DB = $(FINAL_DIR)/$(DESIGN_TOP).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds
FINAL_PICTURE = $(FINAL_DIR)/$(DESIGN_TOP).png
REPORTS = $(BUILD_DIR)/reports
LOGS = $(BUILD_DIR)/logs
STAMPS = $(BUILD_DIR)/stamps

# Settings each stage depends on
KIT_SETTINGS = DESIGN_TOP TECH_LEF CELL_LEF SRAM_LEF SRAM_NAME SLOW_LIBS RC_FILE
LAYOUT_SETTINGS = $(KIT_SETTINGS) FAST_LIBS PNR_DONT_USE THREADS MAIN_MODE TEST_MODE_SDCS
SYNTH_SETTINGS = $(KIT_SETTINGS) SYNTH_EFFORT SYNTH_DONT_USE CLOCK_GATE_CELL RTL_INCLUDE_DIRS
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL LONG_ARM_CHANNEL COLUMN_CHANNEL \
  PIN_EDGE_KEEPOUT CAPTURE_STRIP INGEST_STRIP SHORT_ARM_CHANNEL SHORT_ARM_BUS_CHANNEL CORNER_CLEARANCE SOUTH_STRIP STRIP_ROWS_REMOVED PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
  PIN_PITCH PIN_LENGTH PIN_CORNER_OFFSET NOTCH_BLOCKED_LAYERS SCAN_CELL SCAN_FLOP_CELLS RAIL_WIDTH METAL5_STRAP_WIDTH \
  METAL5_STRAP_PITCH TOPMETAL1_STRAP_WIDTH TOPMETAL1_STRAP_PITCH SHORT_ARM_CURRENT_MA TOPMETAL2_LIMIT_MA_PER_UM \
  TOPVIA2_LIMIT_MA CURRENT_SHARE TAP_SPACING TAP_MIN_WIDTH TARGET_UTILISATION
PLACE_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS PLACE_DENSITY PORT_BUFFER SCAN_CELL SCAN_CHAINS SCAN_AND_CELL SCAN_HOP_LIMIT SCAN_HOP_BUFFER \
  SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT TARGET_UTILISATION UNTIMED_PORTS
CLOCK_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS SRAM_READ_CLOCK_PINS CLOCK_BUFFER_CELLS CTS_CLUSTER_SIZE CTS_ROOT_BUFFER CLOCK_GATE_PLACEMENT CLOCK_GATE_CLONE_UM CLOCK_GATE_CLOCKS SCAN_ENABLE_REBUILD CTS_MAX_SLEW AXI_LINK_MATCH TRUNK_CLOCKS \
  TRUNK_NDR_LAYERS TRUNK_LAYERS TRUNK_ROOT_OFFSET HOLD_MARGIN PNR_TRUNK_HOOK
ROUTE_SETTINGS = $(CLOCK_SETTINGS) ROUTE_ADJUSTMENTS PNR_ROUTE_HOOK ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS RCX_RULES ROUTE_SETUP_LIMIT \
  ROUTE_HOLD_LIMIT CONGESTION_SCALE
FINAL_SETTINGS = $(ROUTE_SETTINGS) ECO_HOLD_FLOOR KLAYOUT_TECH GDS_CELLS GDS_ALLOW_EMPTY
export $(sort $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS) $(FINAL_SETTINGS)) SDC_FILE SIGNOFF_SDC_HELPER THREADS RTL_FILES PICTURE_WIDTH

# Content stamp
# A stage's stamp holds the hash of its input files, settings and tool; it is rewritten only when that changes,
# so a stage reruns when the content of its inputs changes, not their dates. Each make writes its own
# temporary file, so that makes running side by side never share one.
define content_stamp
	@mkdir -p $(STAMPS)
	@set -o pipefail; new=$@.$$$$.new; { sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) $(3); } | sha256sum > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run a stage with its log and run time
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "Running $(1)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log; \
	else \
	  tail -30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: synth floorplan place cts route final picture FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_GDS)
picture: $(PICTURE)

# Synthesis
$(STAMPS)/synth.sha256: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS),$(SYNTH) --version)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(dir $@)
	$(call run_stage,1_synth,SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) $(SYNTH_RUN))

# Floorplan, scan flops and power grid
FLOORPLAN_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/pdn.tcl

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SETTINGS),$(PNR) --version)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run_stage,2_floorplan,STAGE_INPUT=$(SYNTH_NETLIST) STAGE_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl)

# Global placement, scan chains and placed timing
PLACE_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan.tcl

$(STAMPS)/place.sha256: $(FLOORPLAN_DB) $(SDC_FILES) $(PLACE_SCRIPTS) FORCE
	$(call content_stamp,$(FLOORPLAN_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(PLACE_SCRIPTS),$(PLACE_SETTINGS),$(PNR) --version)

$(PLACE_DB): $(STAMPS)/place.sha256
	$(call run_stage,3_place,STAGE_INPUT=$(FLOORPLAN_DB) STAGE_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/place.tcl)

# Clock trees, then setup and hold repair on propagated clocks
CLOCK_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/clock.tcl $(FLOW_DIR)/scan.tcl $(PNR_TRUNK_HOOK)

$(STAMPS)/cts.sha256: $(PLACE_DB) $(SDC_FILES) $(CLOCK_SCRIPTS) FORCE
	$(call content_stamp,$(PLACE_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(CLOCK_SCRIPTS),$(CLOCK_SETTINGS),$(PNR) --version)

$(CTS_DB): $(STAMPS)/cts.sha256
	$(call run_stage,4_cts,STAGE_INPUT=$(PLACE_DB) STAGE_OUTPUT=$@ FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/clock.tcl)

# Global and detailed routing, with the congestion map
ROUTE_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/congestion.tcl $(PNR_ROUTE_HOOK)

$(STAMPS)/route.sha256: $(CTS_DB) $(SDC_FILES) $(ROUTE_SCRIPTS) FORCE
	$(call content_stamp,$(CTS_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS),$(PNR) --version)

$(ROUTE_DB): $(STAMPS)/route.sha256
	$(call run_stage,5_route,STAGE_INPUT=$(CTS_DB) STAGE_OUTPUT=$@ CONGESTION_PICTURE=$(CONGESTION_PICTURE) FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/route.tcl)

# ECO on the routed layout, then the hand-off database, DEF, netlist, GDS and picture
# The GDS merge reads the final DEF with the kit's cell and SRAM layouts.
FINAL_SCRIPTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/stream.py $(FLOW_DIR)/picture.tcl
STREAM = klayout
STREAM_RUN = $(STREAM) -zz -r $(FLOW_DIR)/stream.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
  -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd design=$(FINAL_DEF) -rd gds=$(FINAL_GDS)

$(STAMPS)/final.sha256: $(ROUTE_DB) $(SDC_FILES) $(FINAL_SCRIPTS) FORCE
	$(call content_stamp,$(ROUTE_DB) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(FINAL_SCRIPTS) $(GDS_CELLS),$(FINAL_SETTINGS),$(PNR) --version; $(STREAM) -v)

$(FINAL_GDS): $(STAMPS)/final.sha256
	@mkdir -p $(FINAL_DIR)
	$(call run_stage,6_final,STAGE_INPUT=$(ROUTE_DB) STAGE_OUTPUT=$(FINAL_DB) FLOW_REPORTS=$(REPORTS) $(PNR_RUN) $(FLOW_DIR)/eco.tcl)
	$(call run_stage,6_gds,$(STREAM_RUN))
	$(call run_stage,6_picture,PICTURE_GRID=0 STAGE_INPUT=$(FINAL_DEF) STAGE_OUTPUT=$(FINAL_PICTURE) $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)

# Pictures of the floorplan with its grid and of the placed layout
$(STAMPS)/picture.sha256: $(FLOORPLAN_DB) $(PLACE_DB) $(FLOW_DIR)/picture.tcl FORCE
	$(call content_stamp,$(FLOORPLAN_DEF) $(PLACE_DEF) $(FLOW_DIR)/picture.tcl,TECH_LEF CELL_LEF SRAM_LEF PICTURE_WIDTH,$(VIEWER) -version)

$(PICTURE): $(STAMPS)/picture.sha256
	$(call run_stage,2_picture,PICTURE_GRID=1 STAGE_INPUT=$(FLOORPLAN_DEF) STAGE_OUTPUT=$(FLOORPLAN_PICTURE) $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)
	$(call run_stage,3_picture,PICTURE_GRID=0 STAGE_INPUT=$(PLACE_DEF) STAGE_OUTPUT=$@ $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)

FORCE:
