# Block synthesis

set top $::env(DESIGN_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Read the slow corner
# The cell library comes first: it sets the time unit.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Read the layers and cell outlines
# Wire loads then come from the process, not from the library's wire load model.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Set the effort
set_thread_count $::env(THREADS)
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source
# Registers stay one to one with the RTL and store its value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set include_options {}
foreach directory $::env(RTL_INCLUDE_DIRS) {
  lappend include_options -include $directory
}
read_rtl -top $top {*}$include_options {*}$::env(RTL_FILES)
link_design $top

# Read the functional constraints
# They source the sign-off command's port budget helper, which lies outside their folder.
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SDC_FILE)

# Keep the clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "Kept [llength $clock_gates] clock gates"

# Build the netlist
synthesize -effort $::env(SYNTH_EFFORT)

# Write reports and netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_checks.txt
write_register_record $reports/synth_registers.tsv
write_netlist -flat $netlist
