# Netlist of a layout

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)
write_verilog $::env(STAGE_OUTPUT)
