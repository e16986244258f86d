# Derivative aardwolf_advb_d640: 512-word slots and 640-pixel lines

D640_DESIGN_JSON = d640/design.json
# The design file names its sources here, so this folder is fixed.
D640_BUILD = build/d640
D640_RTL_PATCH = d640/rtl.patch
D640_PATCHES = $(ECO2_PATCHES) $(wildcard $(D640_RTL_PATCH)) d640/tb.patch
D640_RELEASED_PATCHES = $(filter-out $(D640_RTL_PATCH),$(D640_PATCHES))
# the slots' macro, as the design file names it
D640_SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist

.PHONY: d640-sources d640-released-sources d640-tests d640-tests-released

# Bench runs of the derivative's testbench, on its RTL and on release 1.3's
# The derivative's RTL runs with the 512-word macro's model, and release 1.3's with the 1,024-word one. Release
# 1.3 keeps 1,280-pixel lines and 1,024-word slots, so d640-tests-released fails and stays out of CI.
$(eval $(call eco2_level_bench,d640,$(D640_DESIGN_JSON),$(D640_BUILD),$(D640_PATCHES),$(D640_RELEASED_PATCHES)))

d640-tests: SRAM_NAME = $(D640_SRAM_NAME)
