# Block setup

set flow_dir [file dirname [info script]]
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the kit views
# Setup is timed at the slow corner, hold at both. The SRAM's fast view is named for -55 C, the cells'
# for -40 C: both go to the fast corner by the list they stand in.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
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
set_mode $::env(MAIN_MODE)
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

# Report slack by path group
# Setup is read at the slow corner of each mode, hold at every corner. Each group's ten worst paths go to a
# file of the stage. Returns the worst and the total negative slack of setup and of hold over all of them.
proc report_slack {stage} {
  set figures [dict create setup {1e9 0.0} hold {1e9 0.0}]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    foreach {check side} {setup max hold min} {
      if {$check eq "setup" && ![string match *slow $scene]} {
        continue
      }
      set worst [dict create]
      set total [dict create]
      set ends [dict create]
      foreach path_end [find_timing_paths -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -path_delay $side] {
        set group [$path_end path_group_name]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $worst $group]} {
          dict set worst $group $slack
          dict set total $group 0.0
        }
        dict set worst $group [expr {min([dict get $worst $group], $slack)}]
        if {$slack < 0} {
          dict set total $group [expr {[dict get $total $group] + $slack}]
        }
        dict incr ends $group
      }
      note "$stage timing, scene $scene, $check:"
      note [format "  %-14s %10s %12s %10s" group "WNS (ns)" "TNS (ns)" endpoints]
      foreach group [lsort [dict keys $worst]] {
        note [format "  %-14s %10.3f %12.3f %10d" $group [dict get $worst $group] [dict get $total $group] [dict get $ends $group]]
        set file_name [string map {" " _} $group]
        report_checks -scenes $scene -path_group $group -group_path_count 10 -path_delay $side -fields {slew cap fanout} \
          -digits 3 > $::reports/${stage}_${check}_${scene}_$file_name.txt
      }
      lassign [dict get $figures $check] all_worst all_total
      set all_worst [tcl::mathfunc::min $all_worst {*}[dict values $worst]]
      set all_total [tcl::mathop::+ $all_total {*}[dict values $total]]
      dict set figures $check [list $all_worst $all_total]
    }
  }
  note [format "$stage: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" \
    {*}[dict get $figures setup] {*}[dict get $figures hold]]
  return $figures
}

# Report limits and area
proc report_limits {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.txt
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  note [format "$stage: standard cell area %.0f um2 (fill aside); limit report in ${stage}_limits.txt" $area]
  return $area
}

# Read the clock arrival at a pin
# The mean of the early and late arrival of the rising edge at the given corner.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 60 "No clock arrival at $pin."
  }
  return [expr {($early + $late) / 2}]
}

# Count the markers of a router report
proc count_markers {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set channel [open $file_name r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Extract the routed wires and time with them
# The extraction goes to the timer through a SPEF file, which both corners read.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Add the scan shift and memory BIST modes
# Once the clocks are built their hold and removal checks join the functional ones, each mode at both
# corners, so that repairs see what sign-off times.
proc read_test_modes {} {
  foreach entry $::env(TEST_MODE_SDCS) {
    lassign [split $entry =] mode sdc
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode $::env(MAIN_MODE)
  set_propagated_clock [all_clocks]
}
