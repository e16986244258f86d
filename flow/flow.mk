# Aardwolf-ADVB flow through placement

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk
include tools/tools.mk

# Design files
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"]))')
SDC_FILES = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)

# Port budget helper of the sign-off command, which the constraints source
SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# Stage files
SYNTH_NETLIST = $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB = $(BUILD_DIR)/2_floorplan.odb
PLACE_DB = $(BUILD_DIR)/3_place.odb
PLACE_DEF = $(BUILD_DIR)/3_place.def
FLOORPLAN_DEF = $(BUILD_DIR)/2_floorplan.def
FLOORPLAN_PICTURE = $(BUILD_DIR)/2_floorplan.png
PICTURE = $(BUILD_DIR)/3_place.png
REPORTS = $(BUILD_DIR)/reports
LOGS = $(BUILD_DIR)/logs
STAMPS = $(BUILD_DIR)/stamps

# Settings each stage depends on
KIT_SETTINGS = DESIGN_TOP TECH_LEF CELL_LEF SRAM_LEF SRAM_NAME SLOW_LIBS RC_FILE
LAYOUT_SETTINGS = $(KIT_SETTINGS) PNR_DONT_USE THREADS
SYNTH_SETTINGS = $(KIT_SETTINGS) SYNTH_EFFORT SYNTH_DONT_USE CLOCK_GATE_CELL RTL_INCLUDE_DIRS
FLOORPLAN_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL \
  PIN_EDGE_KEEPOUT CAPTURE_STRIP INGEST_STRIP SHORT_ARM_BUS_CHANNEL SOUTH_STRIP PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL \
  PIN_PITCH PIN_LENGTH PIN_CORNER_OFFSET NOTCH_BLOCKED_LAYERS SCAN_CELL SCAN_FLOP_CELLS RAIL_WIDTH METAL5_STRAP_WIDTH \
  METAL5_STRAP_PITCH TOPMETAL1_STRAP_WIDTH TOPMETAL1_STRAP_PITCH SHORT_ARM_CURRENT_MA TOPMETAL2_LIMIT_MA_PER_UM \
  TOPVIA2_LIMIT_MA CURRENT_SHARE TAP_SPACING TAP_MIN_WIDTH TARGET_UTILISATION
PLACE_SETTINGS = $(LAYOUT_SETTINGS) SIGNAL_LAYERS PLACE_DENSITY SCAN_CELL SCAN_CHAINS SCAN_AND_CELL SCAN_HOP_LIMIT SCAN_HOP_BUFFER \
  SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT TARGET_UTILISATION UNTIMED_PORTS
export $(sort $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS)) SDC_FILE SIGNOFF_SDC_HELPER THREADS RTL_FILES PICTURE_WIDTH

# Content stamp
# A stage's stamp holds the hash of its input files, settings and tool; it is rewritten only when that changes,
# so a stage reruns when the content of its inputs changes, not their dates.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) $(3); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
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

.PHONY: synth floorplan place picture FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
picture: $(PICTURE)

# Synthesis
$(STAMPS)/synth.sha256: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SIGNOFF_SDC_HELPER) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS),$(SYNTH) --version)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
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

# Pictures of the floorplan with its grid and of the placed layout
$(STAMPS)/picture.sha256: $(FLOORPLAN_DB) $(PLACE_DB) $(FLOW_DIR)/picture.tcl FORCE
	$(call content_stamp,$(FLOORPLAN_DEF) $(PLACE_DEF) $(FLOW_DIR)/picture.tcl,TECH_LEF CELL_LEF SRAM_LEF PICTURE_WIDTH,$(VIEWER) -version)

$(PICTURE): $(STAMPS)/picture.sha256
	$(call run_stage,2_picture,PICTURE_GRID=1 STAGE_INPUT=$(FLOORPLAN_DEF) STAGE_OUTPUT=$(FLOORPLAN_PICTURE) $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)
	$(call run_stage,3_picture,PICTURE_GRID=0 STAGE_INPUT=$(PLACE_DEF) STAGE_OUTPUT=$@ $(VIEWER_RUN) $(FLOW_DIR)/picture.tcl)

FORCE:
