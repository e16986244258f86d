# Routed-layout ECO and hand-off views

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set report [open $reports/eco.txt w]
read_test_modes

# Count the slew, load and fanout violations
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

# Record where each net's pins stand
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set where {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend where [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $where]
  }
  return $pins
}

# Route again each net whose pins were added, moved or resized since the record
# All other wires stay. Returns the number of nets routed again.
proc route_changed_nets {before drc_report} {
  set rerouted 0
  dict for {name where} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $where} {
      set wire [[$::block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  return $rerouted
}

# Time the routed layout
set final [file rootname $::env(STAGE_OUTPUT)]
extract_routed $final.spef
set figures [report_slack eco_before]
set setup_worst [lindex [dict get $figures setup] 0]
set hold_worst [lindex [dict get $figures hold] 0]
set limits [limit_violations]
note [format "Before the ECO: setup %.3f ns, hold %.3f ns, %d limit violations" $setup_worst $hold_worst $limits]

# Repair the last violations on the routed layout
# Hold is repaired under a floor above zero: sign-off read it up to 35 ps worse than this flow.
# Fillers make room for the new cells. Each net whose pins were added, moved or resized loses its wires
# and is routed again; all other wires stay.
if {$setup_worst < 0 || $hold_worst < $::env(ECO_HOLD_FLOOR) || $limits > 0} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  if {$setup_worst < 0} {
    repair_timing -setup
  }
  if {$hold_worst < $::env(ECO_HOLD_FLOOR)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  }
  detailed_placement
  set rerouted [route_changed_nets $before $reports/eco_drc.rpt]
  note "ECO: $rerouted nets routed again, [count_markers $reports/eco_drc.rpt] router violations"
  extract_routed $final.spef
  set figures [report_slack eco]
  note [format "After the ECO: setup %.3f ns, hold %.3f ns, %d limit violations" \
    [lindex [dict get $figures setup] 0] [lindex [dict get $figures hold] 0] \
    [limit_violations]]
} else {
  note "No setup or limit violation and hold above $::env(ECO_HOLD_FLOOR) ns: the ECO makes no edit."
}

# Repair the antennas that routing left
# The ports' nets are dont_touch, so that repairs keep their loads behind the port buffers, and that bars their
# diodes too. A diode moves no load, so the hold is lifted while the diodes go in.
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
if {$antennas > 0} {
  note "Antenna violations after routing: $antennas"
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
    }
  }
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  foreach net $held {
    $net setDoNotTouch 0
  }
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  foreach net $held {
    $net setDoNotTouch 1
  }
  detailed_placement
  set rerouted [route_changed_nets $before $reports/eco_antenna_drc.rpt]
  note "Antenna repair: $rerouted nets routed again, [count_markers $reports/eco_antenna_drc.rpt] router violations"
  extract_routed $final.spef
  report_slack eco_antenna
  set antennas [check_antennas -report_file $reports/eco_antennas.txt]
}
report_limits eco
note "Antenna violations: $antennas"

# Write the hand-off database, DEF and netlist
close $report
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
