# Block setup

set flow_dir [file dirname [info script]]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the kit views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Read the design
# A stage starts from the netlist of synthesis or from the database of the stage before.
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $stage_input
  link_design $::env(DESIGN_TOP)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Read the functional constraints
# Every object that the constraints name must exist: a warning of that kind ends the stage.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts $sdc_messages
set unmatched [regexp -all -line {not found\.|does nothing} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 1 "$unmatched constraints of $::env(SDC_FILE) match nothing."
}

# Keep repair off the scan flops and clock gates
set_dont_use $::env(PNR_DONT_USE)

# Set the wire values
# A floorplan sets the signal layers once it has laid the tracks.
source $::env(RC_FILE)
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

# Stage report
proc note {text} {
  puts $text
  puts $::report $text
}

# Count supply pins left off their nets
proc open_supply_pins {} {
  set open 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  return $open
}

# Measure the utilisation of the L core
# The outline that meets the target is a 3:2 box less its northeast quarter, 0.75 x 1.5 H x H in area.
proc report_utilisation {} {
  set cell_area 0
  set macro_area 0
  set cell_count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core_area [[odb::dbDoubleProperty_find $::block l_core_area_um2] getValue]
  set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]
  set needed_area [expr {($cell_area + $macro_area) / ($::env(TARGET_UTILISATION) / 100.0)}]
  set height [expr {sqrt($needed_area / 1.125)}]
  note [format "Cells: %d, %.0f um2; macros %.0f um2; L core %.0f um2; utilisation %.1f%%" \
    $cell_count $cell_area $macro_area $core_area $utilisation]
  note [format "Outline for %s%% utilisation: %.0f x %.0f um bounding box" $::env(TARGET_UTILISATION) [expr {1.5 * $height}] $height]
}

