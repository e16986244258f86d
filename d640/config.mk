# Derivative settings

# The level reads every setting of flow/config.mk and release 1.2's clock-gate and tree settings. A setting
# named here replaces those for this level alone.
include lp/config.mk

# Slot macro
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist

# Floorplan: outline
DIE_WIDTH = 3468
DIE_HEIGHT = 2312

# Floorplan: macros
INGEST_STRIP = 40
SHORT_ARM_BUS_CHANNEL = 185
SHORT_ARM_CHANNEL = 150
SOUTH_STRIP = 160
LONG_ARM_CHANNEL = 150
# The 40 um strip carries the pixel pins' wires to the channels and holds no cells.
STRIP_ROWS_REMOVED = 1

# Scan
# The gates' copies stand up to 2.7 mm from their originals on the smaller outline, so scan_en is buffered
# again where they stand.
SCAN_ENABLE_REBUILD = 1

# Spare cells
# Cluster c078 of the plan falls in u_slot_1_1's read-capture strip, where no spare can stand.
SPARE_SKIP_REGIONS = 1
