# Functional ECO 1 on the released layout

ECO_NAME = $(DESIGN)_eco1
ECO_CONFIG = signoff/$(ECO_NAME).toml
ECO_DESIGN_JSON = eco/design.json
# The ECO's design file names its sources here, so this folder is fixed.
ECO_BUILD = build/eco1
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_FLOW_DIR = $(ECO_BUILD)/flow
ECO_SYNTH_NETLIST = $(ECO_FLOW_DIR)/synth/$(DESIGN_TOP).synth.v
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

.PHONY: eco-sources eco-synth

# Patched copies of the released RTL and testbench
eco-sources: $(ECO_SOURCES)/stamp

$(ECO_BUILD)/stamps/sources.sha256: rtl/*.sv tb/*.sv $(ECO_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@set -o pipefail; sha256sum rtl/*.sv tb/*.sv $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(ECO_SOURCES)/stamp: $(ECO_BUILD)/stamps/sources.sha256
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, with the released settings
# The file list is passed on, since the flow exports the released one.
eco-synth: eco-sources
	$(MAKE) -s synth BUILD_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) RTL_FILES="$(ECO_RTL_FILES)"
