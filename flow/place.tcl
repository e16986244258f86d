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

# Mend slew and load on the new scan wires, then legalise and join the new cells to the supplies
estimate_parasitics -placement
repair_design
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

# Time the placement at the slow corner
# Each clock is a path group; recovery and removal checks have a group of their own.
estimate_parasitics -placement
set worst [dict create]
set total [dict create]
set ends [dict create]
foreach path_end [find_timing_paths -group_path_count 1000000 -endpoint_path_count 1 -path_delay max] {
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
note "Placed timing, slow corner, setup:"
note [format "  %-14s %10s %12s %10s" group "WNS (ns)" "TNS (ns)" endpoints]
foreach group [lsort [dict keys $worst]] {
  note [format "  %-14s %10.3f %12.3f %10d" $group [dict get $worst $group] [dict get $total $group] [dict get $ends $group]]
  set file_name [string map {" " _} $group]
  report_checks -path_group $group -group_path_count 10 -path_delay max -fields {slew cap fanout} \
    -digits 3 > $reports/place_timing_$file_name.txt
}
report_tns -digits 3 > $reports/place_tns.txt
report_wns -digits 3 > $reports/place_wns.txt

# Write the placement
close $report
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
