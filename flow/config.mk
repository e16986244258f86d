# Aardwolf-ADVB flow settings

# Design
DESIGN_TOP ?= aardwolf_advb
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/aardwolf_advb.func.sdc
BUILD_DIR ?= build/flow
THREADS ?= 8

# Kit views
# Cells as sign-off reads them: the flow platform's copy of the kit; the SRAM from the kit itself.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_LEF = $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_NAME).lef
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# Synthesis
SYNTH_EFFORT = medium
# Synthesis maps to plain flops of one size; the layout swaps them for scan flops after the floorplan.
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2
CLOCK_GATE_CELL = sg13g2_slgcp_1

# Layout
# Scan flops stay sg13g2_sdfrbp_1: repair may not size them; the clock gate is placed only by the RTL.
PNR_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# Floorplan: outline
# First estimate of the 3:2 bounding box; the northeast quarter is the notch.
DIE_WIDTH = 4260
DIE_HEIGHT = 2840
CORE_MARGIN = 10
TARGET_UTILISATION = 52

# Floorplan: macros
MACRO_HALO = 20
MACRO_CHANNEL = 80
# Cell-free strip along each macro's pin edge, for pin access.
PIN_EDGE_KEEPOUT = 2
CAPTURE_STRIP = 20
INGEST_STRIP = 300
SHORT_ARM_BUS_CHANNEL = 300
SOUTH_STRIP = 100

# Floorplan: pins
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2
PIN_PITCH = 4
PIN_LENGTH = 1
PIN_CORNER_OFFSET = 20

# Floorplan: layers
SIGNAL_LAYERS = Metal2-Metal5
NOTCH_BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# Scan
SCAN_CELL = sg13g2_sdfrbp_1
SCAN_FLOP_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_1
SCAN_CHAINS = clk_pix:3 clk_link:4 clk_axi:1
SCAN_AND_CELL = sg13g2_and2_1
SCAN_HOP_LIMIT = 150
SCAN_HOP_BUFFER = sg13g2_buf_2
SCAN_ENABLE_BUFFER = sg13g2_buf_4
SCAN_ENABLE_FANOUT = 8

# Power grid
RAIL_WIDTH = 0.44
METAL5_STRAP_WIDTH = 2.0
METAL5_STRAP_PITCH = 40
TOPMETAL1_STRAP_WIDTH = 6.0
TOPMETAL1_STRAP_PITCH = 75
# Current that the short arm's tap carries at 1.25 times peak power, first estimate.
SHORT_ARM_CURRENT_MA = 30
# Kit LEF DC limits: TopMetal2 per um of width, TopVia2 per cut.
TOPMETAL2_LIMIT_MA_PER_UM = 16
TOPVIA2_LIMIT_MA = 10
# Share of the LEF limit allowed at 1.25 times peak power: 70% of the limit derated to 50%.
CURRENT_SHARE = 0.35
TAP_SPACING = 10
TAP_MIN_WIDTH = 10

# Placement
PLACE_DENSITY = 0.60
# The functional constraints leave the scan inputs untimed; only the chains' first scan data pins see them.
UNTIMED_PORTS = scan_in*

# Pictures
PICTURE_WIDTH = 2000
