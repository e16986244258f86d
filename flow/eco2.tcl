# ECO 2: close flag on every BIST abort, in metal on the spare cells

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set report [open $reports/eco2.txt w]
read_test_modes
set db [ord::get_db]
set final [file rootname $::env(STAGE_OUTPUT)]
set fanout_limit $::env(FANOUT_LIMIT)

# Count the violations of a limit report
proc count_violated {file_name} {
  set channel [open $file_name r]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

# Time the spare base
extract_routed $reports/eco2_before.spef
set before [report_slack eco2_before]
report_limits eco2_before
set limits_before [count_violated $reports/eco2_before_limits.txt]

# Record every cell's master and place, fillers included, to show that none changes
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 301 "No cell $name in the spare base."
  }
  return $inst
}

proc pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 302 "[$inst getName]/$pin_name is on no net."
  }
  return [$iterm getNet]
}

proc load_count {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}

proc distance_um {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double($::dbu)}]
}

# Spares free to take, by cluster
# A cluster offers its NOR2 and inverter together while both are still tied.
proc free_pair {cluster} {
  set pair {}
  foreach function {nor2 inv} {
    set inst [$::block findInst spare_${cluster}_${function}_0]
    if {$inst eq "NULL"} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_${cluster}_* [[$iterm getNet] getName]]} {
        return {}
      }
    }
    lappend pair $inst
  }
  return $pair
}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
    lappend clusters $cluster
  }
}
set clusters [lsort -unique $clusters]
note "Spare base: [llength $clusters] clusters"

# Open an incremental routing session
global_route -start_incremental

set touched [dict create]
set used {}
proc eco_connect {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Map the change in each ingest unit
# close_d gains an OR with the synchronised BIST request: a NOR2 and an inverter in front of close_q's D pin.
for {set source 0} {$source < 5} {incr source} {
  set unit u_ingest$source
  set flag [find_cell "$unit.close_q\$_DFF_PP0_"]
  set request_flop [find_cell "$unit.u_sync_bist.stage2_q\$_DFF_PP0_"]
  set old_d [pin_net $flag D]
  set request [pin_net $request_flop Q]
  if {[load_count $request] + 1 > $fanout_limit} {
    utl::error FLW 303 "[$request getName] has [load_count $request] loads; one more breaks the fanout limit."
  }
  set driver ""
  foreach iterm [$old_d getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 304 "[$old_d getName] has no driver."
  }

  # Take the cluster nearest the flag, its D driver and the request together
  set best ""
  foreach cluster $clusters {
    set pair [free_pair $cluster]
    if {$pair eq ""} {
      continue
    }
    set nor [lindex $pair 0]
    set cost [expr {[distance_um $nor $flag] + [distance_um $nor $driver] + [distance_um $nor $request_flop]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $cluster {*}$pair]
    }
  }
  if {$best eq ""} {
    utl::error FLW 305 "No cluster has a free NOR2 and inverter for $unit."
  }
  lassign $best cost cluster nor inv

  # The spares are dont_touch, which stops any reconnection; they are released for the edit and kept again.
  $nor setDoNotTouch 0
  $inv setDoNotTouch 0
  set close_n [odb::dbNet_create $block eco2_${unit}_close_n]
  set close_d [odb::dbNet_create $block eco2_${unit}_close_d]
  eco_connect $nor A $old_d
  eco_connect $nor B $request
  eco_connect $nor Y $close_n
  eco_connect $inv A $close_n
  eco_connect $inv Y $close_d
  eco_connect $flag D $close_d
  $nor setDoNotTouch 1
  $inv setDoNotTouch 1
  lappend used [$nor getName] [$inv getName]
  note [format "%s: close_q D from %s and %s by %s and %s (cluster %s, %.0f um to the flag, %.0f um to the D driver, %.0f um to the request)" \
    $unit [$old_d getName] [$request getName] [$nor getName] [$inv getName] $cluster \
    [distance_um $nor $flag] [distance_um $nor $driver] [distance_um $nor $request_flop]]
}

# Route the touched nets again
# Every net whose pins changed loses its wires; all other wires stay, and no cell moves.
set wired 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
note "Routed again: [dict size $touched] nets, $wired of them with wires before; [count_markers $reports/eco2_drc.rpt] router violations"
note "Touched nets: [lsort [dict keys $touched]]"
set antennas [check_antennas -report_file $reports/eco2_antennas.txt]
note "Antenna violations: $antennas"

# Show that no cell was added, removed, moved or resized
set places_after [cell_places]
set changed 0
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
  if {![dict exists $places_before $name] || ![dict exists $places_after $name] ||
      [dict get $places_before $name] ne [dict get $places_after $name]} {
    incr changed
    note "  cell changed: $name"
  }
}
if {$changed > 0} {
  utl::error FLW 306 "$changed cells were added, removed, moved or resized."
}
note "Cells: [dict size $places_after], none added, removed, moved or resized; spares taken: [llength $used]"

# Time the ECO's layout
extract_routed $final.spef
set after [report_slack eco2]
report_limits eco2
set limits_after [count_violated $reports/eco2_limits.txt]
note "Slack (ns), worst over modes and corners:"
note [format "  %-12s %10s %10s %10s %10s %8s" layout "setup WNS" "setup TNS" "hold WNS" "hold TNS" limits]
foreach {stage figures limits} [list "spare base" $before $limits_before "ECO 2" $after $limits_after] {
  note [format "  %-12s %10.3f %10.3f %10.3f %10.3f %8d" $stage {*}[dict get $figures setup] {*}[dict get $figures hold] $limits]
}

# Report the new paths, which end at the flags' D pins
set ends [get_pins [lmap source {0 1 2 3 4} {format "u_ingest%d.close_q\$_DFF_PP0_/D" $source}]]
note "New paths, worst slack (ns):"
note [format "  %-12s %8s %8s" scene setup hold]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  set worst [dict create max - min -]
  foreach side {max min} {
    if {$side eq "max" && ![string match *slow $scene]} {
      continue
    }
    foreach path_end [find_timing_paths -scenes $scene -to $ends -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
      set slack [expr {[$path_end slack] * 1e9}]
      if {[dict get $worst $side] eq "-" || $slack < [dict get $worst $side]} {
        dict set worst $side [format %.3f $slack]
      }
    }
  }
  note [format "  %-12s %8s %8s" $scene [dict get $worst max] [dict get $worst min]]
  report_checks -scenes $scene -to $ends -path_delay min_max -fields {slew cap fanout} -digits 3 \
    > $reports/eco2_paths_$scene.txt
}

# Write the ECO's database, DEF, netlist and the spares it took
close $report
set channel [open [file dirname $final]/eco2_spares_used.txt w]
puts $channel [join $used \n]
close $channel
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
