# Simulator commands of the netlist tests

# Cell and SRAM models
# The netlist has no delays, so the cells run without their specify blocks; the SRAM runs its functional model.
SIM_MODEL_OPTIONS = +define+FUNCTIONAL -nospecify
SIM_SEED ?= 1
SIM_THREADS ?= 4

# Run a testbench in four states from X: $(call sim_run,FILE_LIST,TOP,PLUSARGS)
sim_run = $(SIM_RUN) -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(3)

# Netlist of a layout database
NETLIST_WRITE_RUN = $(PNR_RUN)
