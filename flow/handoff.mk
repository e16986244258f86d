# Aardwolf-ADVB hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SCRIPT = $(FLOW_DIR)/handoff.tcl
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_TOP).v
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN_TOP).spef
MODE_SDCS = $(SDC_FILE) $(foreach entry,$(TEST_MODE_SDCS),$(lastword $(subst =, ,$(entry))))

# Kit views by corner
# The SRAM has no -40 C view; its -55 C view serves the fast corner.
SRAM_CORNER_slow_1p08V_125C = slow_1p08V_125C
SRAM_CORNER_typ_1p20V_25C = typ_1p20V_25C
SRAM_CORNER_fast_1p32V_m40C = fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_$(SRAM_CORNER_$(1)).lib

# Hand-off files
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_TOP).lef
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_TIMING_SDC = $(HANDOFF_DIR)/$(DESIGN_TOP).timing.sdc
HANDOFF_FINAL_COPIES = $(addprefix $(HANDOFF_DIR)/,$(notdir $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF)))
HANDOFF_SDC_COPIES = $(addprefix $(HANDOFF_DIR)/,$(notdir $(MODE_SDCS)))
HANDOFF_CHECK = $(HANDOFF_DIR)/check.log

# Run one session of the hand-off script with its log
define run_handoff
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Running $(1)"
	@start=$$(date +%s); \
	if HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/$(1).log; \
	else \
	  tail -30 $(HANDOFF_LOGS)/$(1).log; echo "$(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

.PHONY: handoff
handoff: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_FINAL_COPIES) $(HANDOFF_SDC_COPIES) $(HANDOFF_CHECK)

# Functional constraints without port drivers
$(HANDOFF_TIMING_SDC): $(SDC_FILE) $(HANDOFF_SCRIPT)
	$(call run_handoff,sdc,$(PNR_RUN) $(HANDOFF_SCRIPT))

# Abstract, checked against the layout
$(HANDOFF_LEF): $(FINAL_GDS) $(HANDOFF_SCRIPT)
	$(call run_handoff,lef,$(PNR_RUN) $(HANDOFF_SCRIPT))

# Timing view of one corner, in a session of its own
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_GDS) $(HANDOFF_TIMING_SDC) $(HANDOFF_SCRIPT)
	$(call run_handoff,$*,HANDOFF_LIBS='$(call corner_libs,$*)' $(PNR_RUN) $(HANDOFF_SCRIPT))

# Copy the layout, netlist and parasitics, which the final stage writes together
$(HANDOFF_FINAL_COPIES): $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/$(notdir $@) $@

# Copy the mode constraints
$(HANDOFF_SDC_COPIES): $(HANDOFF_DIR)/%: $(dir $(SDC_FILE))%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Read the timing views in OpenROAD itself and compare their pins with the abstract's
$(HANDOFF_CHECK): $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SCRIPT)
	$(call run_handoff,check,HANDOFF_LIBS='$(HANDOFF_LIBS)' $(VIEWER_RUN) $(HANDOFF_SCRIPT))
	@cp $(HANDOFF_LOGS)/check.log $@
