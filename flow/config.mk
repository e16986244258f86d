# Aardwolf-ADVB flow settings

# Design
DESIGN_TOP ?= aardwolf_advb
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/aardwolf_advb.func.sdc
MAIN_MODE = func
# The other modes join from the clock trees on, as mode=constraints.
TEST_MODE_SDCS = shift=constraints/aardwolf_advb.shift.sdc bist=constraints/aardwolf_advb.bist.sdc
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
# The SRAM has no -40 C view; its -55 C view serves the fast corner.
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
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
# The 3:2 bounding box; the northeast quarter is the notch. Fixed at RTL freeze from the placed cell area
# of 771,964 um2 and the macros' 3,962,509 um2: 52% utilisation needs an L core of 9,104,756 um2, 2.2%
# more than the first estimate of 4,260 x 2,840 um gave, so each side grows by 1.1%.
DIE_WIDTH = 4308
DIE_HEIGHT = 2872
CORE_MARGIN = 10
TARGET_UTILISATION = 52

# Floorplan: macros
MACRO_HALO = 20
MACRO_CHANNEL = 80
# Pin channel of the short arm's two upper rows
SHORT_ARM_CHANNEL = $(MACRO_CHANNEL)
# The long arm's two upper rows share one pin channel, which takes the arm's spare height.
LONG_ARM_CHANNEL = 110
# North-south wires cross the macro rows between the columns. At 80 to 100 um the grid laid an extra
# TopMetal1 strap piece in that gap, whose end vias broke the cut spacing of a rail's via stack.
COLUMN_CHANNEL = 110
# Cell-free strip along each macro's pin edge, for pin access.
PIN_EDGE_KEEPOUT = 2
CAPTURE_STRIP = 20
INGEST_STRIP = 300
SHORT_ARM_BUS_CHANNEL = 300
# The long arm's third macro column starts this far east of the short arm's edge, under the notch.
CORNER_CLEARANCE = 300
# The strip under the long arm's south row carries the AXI and test pins' wires east to the corner. At
# 100 um its tightest gcell (1,354 um east, 86 um north) overflowed by one track on the outline of RTL freeze,
# which left 16 um more height under the notch line than before; the strip takes it.
SOUTH_STRIP = 116
# Any value removes the rows of the west strip beside the macro rows, which then carries wires alone.
STRIP_ROWS_REMOVED =

# Floorplan: pins
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2
PIN_PITCH = 4
PIN_LENGTH = 1
PIN_CORNER_OFFSET = 20

# Floorplan: layers
SIGNAL_LAYERS = Metal1-Metal5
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
# Buffer between the scan output gates and their ports.
PORT_BUFFER = sg13g2_buf_2
# Low target density: at 0.45 the logic packed into the corner channel and the mouths of the pin channels
# overflowed at global routing (200 to 300 overflowed tracks); at 0.30 one gcell did.
PLACE_DENSITY = 0.30
# The functional constraints leave the scan inputs untimed; only the chains' first scan data pins see them.
UNTIMED_PORTS = scan_in*

# Pictures
PICTURE_WIDTH = 2000

# Clock trees
# SRAM clock pins that are hung beside their read-capture registers' leaves.
SRAM_READ_CLOCK_PINS = B_CLK A_BIST_CLK B_BIST_CLK
CLOCK_BUFFER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
# Root cell of each tree; empty leaves the choice of cells to the tree builder.
CTS_ROOT_BUFFER =
# Clock-gate cell that the clock stage places at its registers' centre, the distance between two groups of
# a gate's registers above which the gate is copied for the second group, and the clocks whose gates are so
# placed; empty leaves gates as placed.
CLOCK_GATE_PLACEMENT =
CLOCK_GATE_CLONE_UM =
CLOCK_GATE_CLOCKS =
# Any value builds the scan_en tree again once the gates stand at their registers.
SCAN_ENABLE_REBUILD =
# Clock slew limit at the slow corner (ns); sign-off holds clock pins to 0.15 ns at the typical corner.
CTS_MAX_SLEW = 0.15
# clk_axi's insertion delay must lie within this of clk_link's at the slow corner (ns).
AXI_LINK_MATCH = 0.150
TRUNK_CLOCKS = clk_link clk_pix
TRUNK_NDR_LAYERS = Metal4:Metal5
# Layers of the trunks. Held on all clock nets above the leaves, the range left a gcell beside the grid's
# via stacks one track short.
TRUNK_LAYERS = Metal4-Metal5
# Distance from each trunk's port to its first buffer (um).
TRUNK_ROOT_OFFSET = 20
# Hold slack that repairs aim for (ns): sign-off read hold up to 35 ps worse than this flow on the same layout.
HOLD_MARGIN = 0.10

# Routing
# Global-route capacity left free by layer. Metal1 keeps most of its tracks for the cells' pins. The
# higher values advised for detailed-routing speed (0.65 and 0.5 on Metal2 and Metal3) overflowed the
# mouths of the long arm's pin channel. With 0.05 on Metal3 one gcell there stayed a track over while
# its tracks were free; detailed routing takes seconds at these values.
ROUTE_ADJUSTMENTS = Metal1 0.4 Metal2 0.15 Metal3 0.0 Metal4 0.05 Metal5 0.05
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_MARGIN = 20
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Largest setup and hold misses at global route (ns), any mode and corner, with which detailed routing starts.
ROUTE_SETUP_LIMIT = 0.10
ROUTE_HOLD_LIMIT = 0.05
CONGESTION_SCALE = 2

# ECO on the routed layout
# Hold below this (ns) in any mode and corner is repaired to HOLD_MARGIN.
ECO_HOLD_FLOOR = 0.06

# Hand-off views
# Layers that the abstract obstructs over the L. TopMetal2 is the chip's; the supply taps there are pins.
ABSTRACT_OBSTRUCTED_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2
ABSTRACT_FREE_LAYERS = TopMetal2
# Capacitance of the max and min RC corners against the nominal rules (RCX_RULES). The factors are the
# spread of the kit's max and min extraction sets, as sign-off applies it to these rules; resistance stays.
RC_CORNER_SCALE = max=1.12 nom=1 min=0.88
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_NAME).gds
# The SRAM's GDS refers to bit-cell array cells that are empty in the kit.
GDS_ALLOW_EMPTY = RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Spare cells
# Any value keeps the fillers of the read-capture strips out of a spare cluster's room. Set here, ahead of
# a level's own settings, so that a make started from a level's checks cannot pass the level's value on.
SPARE_SKIP_REGIONS =
