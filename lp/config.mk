# Power level settings

# The level reads every setting of flow/config.mk. A setting named here replaces the released one for this
# level alone, under the stage that reads it.

# Clock trees
# With the power patch's gates in the trees, the builder rooted all three clocks on inverters, which the root
# delay and trunk steps of the clock stage do not take. Buffers only, with the largest at each root.
CTS_ROOT_BUFFER = sg13g2_buf_16

# Clock gates
# The placer left four of the power patch's gates 650 to 860 um from their registers' centre. Each gate
# moves to the register nearest its registers' centre before the trees are built. The ingest units' pixel
# gates serve line state beside the unit and event counters by the CSR; groups more than 400 um apart, well
# beyond the 350 um that the slots' capture registers span under one gate, get a copy of the gate each.
CLOCK_GATE_PLACEMENT = sg13g2_slgcp_1
CLOCK_GATE_CLONE_UM = 400
# clk_axi's gates stay where the placer put them: moved, they shifted clk_axi's port registers 0.13 ns later
# against clk_link's, to the edge of the plan's 0.150 ns.
CLOCK_GATE_CLOCKS = clk_link clk_pix
