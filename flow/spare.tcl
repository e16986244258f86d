# Spare cell clusters

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set report [open $reports/spare.txt w]
read_test_modes
set db [ord::get_db]
set final [file rootname $::env(STAGE_OUTPUT)]

# Count the violations of a limit report
proc count_violated {file_name} {
  set channel [open $file_name r]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

# Read a CSV file with a header, skipping comment lines
proc read_table {file_name} {
  set channel [open $file_name r]
  set rows {}
  set header {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$header eq ""} {
      set header [split $line ,]
      continue
    }
    set row [dict create]
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  if {[llength $rows] == 0} {
    utl::error FLW 201 "$file_name has no rows."
  }
  return $rows
}

# Time the layout before the spares
extract_routed $reports/spare_before.spef
set before [report_slack spare_before]
report_limits spare_before
set limits_before [count_violated $reports/spare_before_limits.txt]

# Read the plan and the mix
set clusters [read_table $::env(SPARE_PLAN)]
set mix [read_table $::env(SPARE_MIX)]
note "Plan: [llength $clusters] clusters; mix: [join [lmap row $mix {format %sx%s [dict get $row count] [dict get $row function]}] {, }]"

# Tie of each input pin
# Each tie cell drives eight inputs at most, the cells' fanout limit. The flop is held in reset with its
# clock, scan enable and scan data low, so it is on no clock tree and no scan chain.
set ties {
  nand2 {A lo0 B lo0}
  nor2 {A lo0 B lo0}
  inv {A lo0}
  a21oi {A1 lo0 A2 lo0 B1 lo0}
  flop {D lo1 SCD lo1 SCE lo1 CLK lo1 RESET_B lo1}
  buf {A lo1}
  xor2 {A lo1 B lo1}
  o21ai {A1 hi0 A2 hi0 B1 hi0}
  mux2 {A0 hi0 A1 hi0 S hi0}
  xnor2 {A hi0 B hi0}
}
set tie_cells {lo0 {tielo 0 L_LO} lo1 {tielo 1 L_LO} hi0 {tiehi 0 L_HI}}

# List the runs of abutting fillers, row by row, from {y x_min x_max} boxes, as {length y x_min}
proc filler_runs {boxes} {
  set runs {}
  set row ""
  set start 0
  set end 0
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $box y x_min x_max
    if {$y ne $row || $x_min != $end} {
      if {$row ne ""} {
        lappend runs [list [expr {$end - $start}] $row $start]
      }
      set row $y
      set start $x_min
    }
    set end $x_max
  }
  if {$row ne ""} {
    lappend runs [list [expr {$end - $start}] $row $start]
  }
  return $runs
}

# Longest run of fillers whose first site lies within reach of a point
# The flop takes that site, and in a narrow strip the longest run of the square lay beyond the reach.
proc longest_run {boxes x y reach} {
  set longest {0 0 0}
  foreach run [filler_runs $boxes] {
    lassign $run length run_y run_x
    if {hypot($run_x + $::site_width - $x, $run_y - $y) > $reach} {
      continue
    }
    if {$length > [lindex $longest 0]} {
      set longest $run
    }
  }
  return $longest
}

# Fit the gates, widest first, into the runs that the flop leaves
# The longest run holds the flop. Where free sites lie in short pieces, as in dense logic, the placer
# carried a gate 120 um off; the cluster's square then grows until every gate fits a run.
proc gates_fit {boxes widths} {
  set runs [lrange [lsort -integer -decreasing [lmap run [filler_runs $boxes] {lindex $run 0}]] 1 end]
  foreach width [lsort -integer -decreasing $widths] {
    set fitted 0
    for {set index 0} {$index < [llength $runs]} {incr index} {
      if {[lindex $runs $index] >= $width} {
        lset runs $index [expr {[lindex $runs $index] - $width}]
        set fitted 1
        break
      }
    }
    if {!$fitted} {
      return 0
    }
  }
  return 1
}

# The widest spare, with a free site on either side, must fit in one run of fillers.
set widest 0
foreach row [read_table $::env(SPARE_MIX)] {
  set master [$db findMaster [dict get $row cell]]
  if {$master ne "NULL"} {
    set widest [expr {max($widest, [$master getWidth])}]
  }
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set widest [expr {$widest + 2 * $site_width}]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Read the placement regions
# The read-capture strips are regions of their registers, where the placer puts no other cell, so a
# filler there frees no room for a spare. Release 1.3's base counted them, and keeps doing so.
set region_boxes {}
foreach region [expr {$::env(SPARE_SKIP_REGIONS) ne "" ? [$block getRegions] : {}}] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc in_region {inst} {
  set box [$inst getBBox]
  foreach region $::region_boxes {
    lassign $region x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      return 1
    }
  }
  return 0
}

# Group the fillers in squares of 100 um
set bucket_size [expr {100 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![in_region $inst]} {
    lassign [$inst getLocation] x y
    dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] $inst
  }
}
set removed [dict create]

# Open an incremental routing session
global_route -start_incremental

# Make each cluster at its planned point
set spares {}
set tie_nets {}
set fillers_removed 0
foreach cluster $clusters {
  set name [dict get $cluster cluster]
  set anchor_x [expr {round([dict get $cluster x_um] * $dbu)}]
  set anchor_y [expr {round([dict get $cluster y_um] * $dbu)}]
  set cells [dict create]
  foreach row $mix {
    set master [$db findMaster [dict get $row cell]]
    if {$master eq "NULL"} {
      utl::error FLW 202 "No cell [dict get $row cell] in the library."
    }
    for {set index 0} {$index < [dict get $row count]} {incr index} {
      set inst_name spare_${name}_[dict get $row function]_$index
      set inst [odb::dbInst_create $block $master $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 203 "Cell $inst_name could not be made."
      }
      $inst setLocation $anchor_x $anchor_y
      $inst setPlacementStatus PLACED
      dict set cells [dict get $row function]_$index $inst
      lappend spares $inst
    }
  }

  # Tie every input
  foreach {tie spec} $tie_cells {
    lassign $spec function index pin
    if {![dict exists $cells ${function}_$index]} {
      utl::error FLW 204 "The mix has no ${function} $index for tie $tie."
    }
    set net [odb::dbNet_create $block spare_${name}_$tie]
    [[dict get $cells ${function}_$index] findITerm $pin] connect $net
    set tie_net($tie) $net
    lappend tie_nets $net
  }
  dict for {key inst} $cells {
    set function [regsub {_\d+$} $key {}]
    if {$function in {tielo tiehi}} {
      continue
    }
    if {![dict exists $ties $function]} {
      utl::error FLW 205 "No ties are set for $function."
    }
    foreach {pin tie} [dict get $ties $function] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 206 "[[$inst getMaster] getName] has no pin $pin."
      }
      $iterm connect $tie_net($tie)
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        utl::error FLW 207 "[$inst getName]/[[$iterm getMTerm] getName] is left untied."
      }
    }
  }

  # Free four times the cluster's area from fillers around its point
  set cluster_area 0.0
  set gate_widths {}
  dict for {key inst} $cells {
    set cluster_area [expr {$cluster_area + [area_um2 $inst]}]
    if {$key ne "flop_0"} {
      lappend gate_widths [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    }
  }
  set near {}
  set column [expr {$anchor_x / $bucket_size}]
  set row [expr {$anchor_y / $bucket_size}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[dict exists $buckets $key]} {
        foreach inst [dict get $buckets $key] {
          if {![dict exists $removed $inst]} {
            lappend near $inst
          }
        }
      }
    }
  }
  set free 0.0
  set longest 0
  for {set half 10} {$half <= 100} {incr half 5} {
    set reach [expr {$half * $dbu}]
    set inside {}
    set free 0.0
    set runs {}
    foreach inst $near {
      set box [$inst getBBox]
      if {[$box xMax] > $anchor_x - $reach && [$box xMin] < $anchor_x + $reach &&
          [$box yMax] > $anchor_y - $reach && [$box yMin] < $anchor_y + $reach} {
        lappend inside $inst
        lappend runs [list [$box yMin] [$box xMin] [$box xMax]]
        set free [expr {$free + [area_um2 $inst]}]
      }
    }
    lassign [longest_run $runs $anchor_x $anchor_y [expr {$::env(SPARE_REACH_UM) * $dbu}]] longest run_y run_x
    set fits [gates_fit $runs $gate_widths]
    if {$free >= 4 * $cluster_area && $longest >= $widest && $fits} {
      break
    }
  }
  if {$free < 4 * $cluster_area || $longest < $widest || !$fits} {
    utl::error FLW 208 [format "Cluster %s: fillers within 100 um free %.1f um2 for %.1f um2, longest gap %.2f um." \
      $name $free $cluster_area [expr {double($longest) / $dbu}]]
  }
  foreach inst $inside {
    dict set removed $inst 1
    odb::dbInst_destroy $inst
  }
  incr fillers_removed [llength $inside]

  # Put the flop, the widest spare, in the longest gap
  # Left to the placer, the gates took the long gaps first and the flop landed hundreds of microns away.
  set flop [dict get $cells flop_0]
  $flop setOrient [dict get $row_orient $run_y]
  $flop setLocation [expr {$run_x + $site_width}] $run_y
  $flop setPlacementStatus LOCKED
  puts [format "Cluster %s at %.1f %.1f um: %.1f um2 of cells, %d fillers removed within %d um" \
    $name [dict get $cluster x_um] [dict get $cluster y_um] $cluster_area [llength $inside] $half]
}
global_connect
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [area_um2 $inst]}]
}
note [format "Spares: %d cells, %.1f um2, %d tie nets; %d fillers removed" \
  [llength $spares] $spare_area [llength $tie_nets] $fillers_removed]

# Place the spares with every other cell locked
# Each spare keeps a free site on either side, as the first ECO's cells did, so that the router can reach
# its pins beside the released cells.
set_placement_padding -instances [get_cells [lmap inst $spares {$inst getName}]] -left 1 -right 1
set statuses {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

# Check that every spare stands near its planned point
set farthest 0.0
foreach cluster $clusters {
  set name [dict get $cluster cluster]
  foreach inst $spares {
    if {![string match spare_${name}_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x / double($dbu) - [dict get $cluster x_um], $y / double($dbu) - [dict get $cluster y_um])}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::env(SPARE_REACH_UM)} {
      utl::error FLW 209 [format "%s stands %.1f um from its planned point." [$inst getName] $distance]
    }
  }
}
note [format "Farthest spare from its planned point: %.1f um" $farthest]

# Keep the spares as they are
# The trees and chains are built already, so the flops can be kept too.
foreach inst $spares {
  $inst setDoNotTouch 1
}

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $reports/spare_drc.rpt -verbose 1
note "Routed: [llength $tie_nets] tie nets; [count_markers $reports/spare_drc.rpt] router violations"
set antennas [check_antennas -report_file $reports/spare_antennas.txt]
note "Antenna violations: $antennas"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
note "Open supply pins: [open_supply_pins]"

# Time the layout with the spares
extract_routed $final.spef
set after [report_slack spare]
report_limits spare
set limits_after [count_violated $reports/spare_limits.txt]
note "Slack (ns), worst over modes and corners:"
note [format "  %-8s %10s %10s %10s %10s %8s" layout "setup WNS" "setup TNS" "hold WNS" "hold TNS" limits]
foreach {stage figures limits} [list "release 1.2" $before $limits_before spares $after $limits_after] {
  note [format "  %-12s %10.3f %10.3f %10.3f %10.3f %8d" $stage {*}[dict get $figures setup] {*}[dict get $figures hold] $limits]
}

# Write the base's database, DEF and netlist
close $report
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
