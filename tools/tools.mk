# Tools of the flow

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
# The layout scripts keep to OpenROAD's commands, which this tool takes.
PNR = laypnr
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
# Hook of the clock stage that holds the trunks to their layers by the tool's own command
PNR_TRUNK_HOOK = tools/trunk_layers.tcl
# Hook of the routing stage that routes the trunks first by the tool's own option
PNR_ROUTE_HOOK = tools/trunk_first.tcl

# Layout pictures
# The place-and-route tool draws none; OpenROAD reads the DEF and draws offscreen.
VIEWER = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Power and supply grid analysis
# The place-and-route tool takes the commands, but it gives every flop half the clock-pin internal power that
# OpenROAD gives (sg13g2_sdfrbp_1 u_axil.ar_full_q: 1.131 against 2.263 uW), 21.6 against 26.9 mW over the
# block. OpenROAD, which the sign-off command also runs, makes the analysis.
GRID_TOOL = openroad
GRID_RUN = $(GRID_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM = poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV = eqcheck
EQUIV_REFERENCE = $(SYNTH) ref
EQUIV_RUN = $(EQUIV) --config
