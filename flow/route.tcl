# Routing

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir congestion.tcl]
set report [open $reports/route.txt w]
read_test_modes

# Leave room for the cells' pins
# Metal1 keeps most of its tracks for the cells' own pins. Signals stay on Metal1 to Metal5; TopMetal1
# and TopMetal2 carry the grid alone.
set adjustments $::env(ROUTE_ADJUSTMENTS)
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and read the overflow
proc route_globally {args} {
  file delete $::reports/route_congestion.rpt
  utl::redirectStringBegin
  global_route -verbose -allow_congestion -congestion_report_file $::reports/route_congestion.rpt {*}$args
  set messages [utl::redirectStringEnd]
  puts $messages
  set overflow 0
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $messages -> overflow
  return $overflow
}

set overflow [route_globally]
note "Global route: overflow $overflow"
estimate_parasitics -global_routing
report_slack global_route_first

# Repair on the global routes
# The routes of the changed nets follow at the end of the session.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Protect the gates against antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_connect
check_placement -verbose

# Route globally once more, draw the congestion and judge
# Detailed routing starts only with no overflow and with setup and hold, in every mode and at both corners,
# within the limits.
set overflow [route_globally]
estimate_parasitics -global_routing
draw_congestion_map $::env(CONGESTION_PICTURE) $reports/route_congestion.rpt $adjustments $::env(CONGESTION_SCALE)
note "Global route: overflow $overflow; congestion map in [file tail $::env(CONGESTION_PICTURE)]"
set figures [report_slack global_route]
report_limits global_route
set setup_worst [lindex [dict get $figures setup] 0]
set hold_worst [lindex [dict get $figures hold] 0]
if {$overflow > 0 || $setup_worst < -$::env(ROUTE_SETUP_LIMIT) || $hold_worst < -$::env(ROUTE_HOLD_LIMIT)} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_global.odb
  utl::error FLW 70 [format "Global route not fit for detailed routing: overflow %d, setup %.3f ns, hold %.3f ns." \
    $overflow $setup_worst $hold_worst]
}

# Fill the rows
# Plain filler cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect

# Route in detail
# The clock trunks, the nets with a non-default rule, go first where the router allows it, so that
# no other wire narrows them.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
set route_options {}
if {$::env(PNR_ROUTE_HOOK) ne ""} {
  source $::env(PNR_ROUTE_HOOK)
}
set started [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_options
set violations [count_markers $reports/route_drc.rpt]
note "Detailed route: $violations violations, [expr {[clock seconds] - $started}] s"
set antennas [check_antennas -report_file $reports/route_antennas.txt]
note "Antenna violations: $antennas"

# Time the routed layout on extracted parasitics
extract_routed [file rootname $::env(STAGE_OUTPUT)].spef
report_slack route
report_limits route
report_design_area > $reports/route_area.txt

# Write the routed layout
close $report
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
