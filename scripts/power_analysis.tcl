# Setup slack of every cell at the slow corner

# Check the settings and inputs
foreach name {TECH_LEF CELL_LEF SRAM_LEF SLOW_LIBS ANALYSIS_DEF ANALYSIS_SPEF SDC_FILE ANALYSIS_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
}
foreach path [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) {*}$::env(SLOW_LIBS) $::env(ANALYSIS_DEF) \
    $::env(ANALYSIS_SPEF) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Read the routed layout with the slow corner's libraries and parasitics
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(ANALYSIS_DEF)
read_spef $::env(ANALYSIS_SPEF)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end -digits 3

# Write the worst slack through each cell's outputs
# Paths through a cell all leave by an output, so its outputs carry the cell's worst slack.
set table [open $::env(ANALYSIS_SLACK) w]
puts $table "instance\tcell\tsetup_slack_ns"
set cells 0
set unconstrained 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} {
    continue
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    incr unconstrained
    set worst none
  } else {
    set worst [format %.4f $worst]
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $worst] \t]
  incr cells
}
close $table
puts "Wrote the setup slack of $cells cells, $unconstrained without a constrained path"
puts "power analysis slack: done"
