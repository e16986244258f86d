# Derivative aardwolf_advb_d640: layout, spare stage and own checks

D640_NAME = $(DESIGN)_d640
D640_CONFIG = signoff/$(D640_NAME).toml
D640_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(D640_DESIGN_JSON)"))["files"]))')
D640_SETTINGS = d640/config.mk
D640_LIMITS = signoff/$(D640_NAME).limits.toml

# Flow of the level
# Release 1.2's stages run in the level's own folder on its sources, with its settings over the released ones.
D640_FLOW_DIR = $(D640_BUILD)/flow
D640_FLOW = BUILD_DIR=$(D640_FLOW_DIR) DESIGN_JSON=$(D640_DESIGN_JSON) RTL_FILES="$(D640_RTL_FILES)" LEVEL_CONFIG=$(D640_SETTINGS)
D640_ROUTED_DIR = $(D640_FLOW_DIR)/final

.PHONY: d640-synth d640-floorplan d640-place d640-cts d640-route d640-routed d640-picture d640-layout d640-spare-plan \
  d640-fit-study

d640-synth d640-floorplan d640-place d640-cts d640-route d640-picture: d640-sources
	$(MAKE) -s $(patsubst d640-%,%,$@) $(D640_FLOW)

d640-routed: d640-sources
	$(MAKE) -s final $(D640_FLOW)

# Spare cells
# Release 1.3's rule (specification, section Spare cells) is applied to the derivative's routed layout. The plan is
# committed; d640-spare-plan writes it again.
D640_SPARE_PLAN = d640/spare_plan.csv

d640-spare-plan: d640-routed
	$(MAKE) -s spare-plan-write SPARE_PLAN_DEF=$(D640_ROUTED_DIR)/$(DESIGN_TOP).def SPARE_PLAN=$(D640_SPARE_PLAN) \
	  LEVEL_CONFIG=$(D640_SETTINGS)

# The spare stage of release 1.3, on the derivative's routed database, into the level's final folder
D640_SPARE = SPARE_BUILD=$(D640_BUILD) SPARE_START_DB=$(D640_ROUTED_DIR)/$(DESIGN_TOP).odb SPARE_PLAN=$(D640_SPARE_PLAN) \
  LEVEL_CONFIG=$(D640_SETTINGS)

d640-layout: d640-routed
	$(MAKE) -s spare-stage $(D640_SPARE)

# Fit study of the slot macros
# Channels are sized from wires counted across cuts of release 1.2's routed layout, which release 1.3 keeps:
# NAME_AT:h|v:POSITION:LOW:HIGH in um, counting upright wires across a level line or level wires across an
# upright one. The outline is judged from the derivative's placed and final cell areas.
D640_CROSSING_CUTS = ingest_strip_y1800:h:1800:10:310 ingest_strip_y700:h:700:10:310 \
  column_channel_y1800:h:1800:995.6:1105.9 column_channel_y700:h:700:995.6:1105.9 \
  bus_channel_y1480:h:1480:1791.4:2143.6 bus_channel_y1500:h:1500:1791.4:2143.6 bus_channel_y2000:h:2000:1791.4:2143.6 \
  corner_channel_y700:h:700:1791.4:2443.7 corner_channel_y300:h:300:1791.4:2443.7 \
  long_channel_x1000:v:1000:922.1:1035.7 long_channel_x2000:v:2000:922.1:1035.7 long_channel_x2300:v:2300:922.1:1035.7 \
  short_channel_x700:v:700:2366.1:2449.4 short_channel_x1500:v:1500:2366.1:2449.4 \
  south_strip_x1000:v:1000:11:128.5 south_strip_x1500:v:1500:11:128.5 south_strip_x2200:v:2200:11:128.5
D640_CROSSINGS = $(D640_BUILD)/fit/crossings_release_1_2.txt

$(D640_CROSSINGS): $(LP_FINAL_DIR)/$(DESIGN_TOP).def scripts/channel_crossings.py
	@mkdir -p $(dir $@)
	python3 scripts/channel_crossings.py $< $(D640_CROSSING_CUTS) > $@

d640-fit-study: d640-layout lp-final
	$(MAKE) -s $(D640_CROSSINGS)
	$(MAKE) -s fit-study $(D640_FLOW) FIT_FINAL_DEF=$(D640_BUILD)/final/$(DESIGN_TOP).def FIT_CROSSINGS=$(D640_CROSSINGS)

# The study of a level's outline and strips, read from its settings
.PHONY: fit-study

fit-study:
	python3 scripts/fit_study.py --lef $(SRAM_LEF) --cell-lef $(CELL_LEF) --placed $(PLACE_DEF) --final $(FIT_FINAL_DEF) \
	  --crossings $(FIT_CROSSINGS) --box $(DIE_WIDTH) $(DIE_HEIGHT) --margin $(CORE_MARGIN) \
	  --target $(TARGET_UTILISATION) --setting halo=$(MACRO_HALO) --setting macro_channel=$(MACRO_CHANNEL) \
	  --setting column_channel=$(COLUMN_CHANNEL) --setting ingest_strip=$(INGEST_STRIP) \
	  --setting bus_channel=$(SHORT_ARM_BUS_CHANNEL) --setting short_channel=$(SHORT_ARM_CHANNEL) \
	  --setting long_channel=$(LONG_ARM_CHANNEL) --setting south_strip=$(SOUTH_STRIP) \
	  --setting corner_clearance=$(CORNER_CLEARANCE)
