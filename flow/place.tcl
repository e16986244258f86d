# Global placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
set report [open $reports/place.txt w]

# Place the cells
# Macros stay where the floorplan put them; timing weights the nets.
# Repair leaves scan_en alone: its tree is built by location once the chains are stitched.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_enable
global_placement -timing_driven -density $::env(PLACE_DENSITY)
unset_dont_touch $scan_enable

# Stitch the scan chains
foreach line [scan_stitch_chains] {
  note "Scan $line"
}

# Buffer the ports
# Clock ports get their buffers from the tree; test_mode and scan_en are constant in every mode.
estimate_parasitics -placement
buffer_ports

# Buffer the scan outputs
# buffer_ports leaves them out, since they are constant in the functional mode, but they switch in scan shift.
foreach port [get_ports scan_out*] {
  set name [get_name $port]
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
    -buffer_name scan_out_buffer -net_name scan_out_buffer \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 5}]]
}

# Keep the ports' own nets as they are
# Later repairs would otherwise move loads onto a port ahead of its buffer, as hold repair did at rst_n.
# The clock ports' nets are left to the tree builder.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND} && [llength [get_clocks -quiet [$bterm getName]]] == 0} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Mend slew, load and fanout, the new scan wires included
repair_design
detailed_placement

# Repair setup on the placement
# The clocks are still ideal; hold is repaired once the tree is built.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

# Check the constraints
# An endpoint that no constraint reaches ends the stage, unless only ports that the constraints leave
# untimed on purpose reach it.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [utl::redirectStringEnd]
set unconstrained 0
set untimed 0
foreach line [lrange [split [string trim $unconstrained_report] "\n"] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $line]]
  }
  set allowed [llength $pin]
  foreach start [get_fanin -to $pin -startpoints_only] {
    set name [get_full_name $start]
    set matched 0
    foreach pattern $::env(UNTIMED_PORTS) {
      if {[string match $pattern $name] && [string first / $name] < 0} {
        set matched 1
      }
    }
    if {!$matched} {
      set allowed 0
    }
  }
  if {$allowed} {
    incr untimed
  } else {
    puts "  unconstrained: [string trim $line]"
    incr unconstrained
  }
}
note "Unconstrained endpoints: $unconstrained; untimed on purpose (reached only from $::env(UNTIMED_PORTS)): $untimed"
if {$unconstrained > 0} {
  utl::error FLW 40 "$unconstrained unconstrained endpoints after placement."
}

# Check the supplies
set open_supplies [open_supply_pins]
note "Supply pins left open: $open_supplies"
check_power_grid -net VDD
check_power_grid -net VSS
if {$open_supplies > 0} {
  utl::error FLW 41 "$open_supplies supply pins left open."
}

# Check that no cell lies in the notch
set notch_x [[odb::dbIntProperty_find $block notch_x] getValue]
set notch_y [[odb::dbIntProperty_find $block notch_y] getValue]
set notch_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr notch_cells
  }
}
note "Cells in the notch: $notch_cells"
if {$notch_cells > 0} {
  utl::error FLW 42 "$notch_cells cells lie in the notch."
}

# Measure the utilisation of the L
report_utilisation

# Time the placement
estimate_parasitics -placement
report_slack place
report_limits place

# Write the placement
close $report
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
