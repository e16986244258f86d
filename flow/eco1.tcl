# ECO 1: open-container flags

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set report [open $reports/eco1.txt w]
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

# Time the released layout
extract_routed $reports/eco1_before.spef
set before [report_slack eco1_before]
report_limits eco1_before
set limits_before [count_violated $reports/eco1_before_limits.txt]

# Find the frame builder's registers
# Synthesis merged some registers, so a Q net may carry another register's name. Objects are found by
# instance and pin.
proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 101 "No register $name in the released layout."
  }
  return $inst
}

set starting [register {u_fb.starting\[0\]$_DFF_PP0_}]
set sending_close [register {u_fb.sending_close$_DFFE_PP0P_}]
foreach field {half first last close} {
  set granted($field) [register "u_fb.granted_$field\$_DFFE_PP0P_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set granted(src$bit) [register "u_fb.granted_src\\\[$bit\\\]\$_DFFE_PP0P_"]
}
set neighbours [list $sending_close $starting {*}[lmap field [lsort [array names granted]] {set granted($field)}]]

proc q_net {inst} {
  return [[$inst findITerm Q] getNet]
}

# Return the driver of a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Collect the logic cone behind a register's D pin
proc input_cone {inst} {
  set cone [dict create]
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver getInst]
    if {[is_register $cell] || [dict exists $cone [$cell getName]]} {
      continue
    }
    dict set cone [$cell getName] $cell
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

# Collect the register pins and ports that a cell's output reaches
proc output_ends {inst} {
  set ends [dict create]
  set cells [list $inst]
  set seen [dict create]
  while {[llength $cells] > 0} {
    set cells [lassign $cells cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        dict set ends [$bterm getName] 1
      }
      foreach load [$net getITerms] {
        set load_cell [$load getInst]
        if {[$load isOutputSignal] || [dict exists $seen [$load_cell getName]]} {
          continue
        }
        if {[is_register $load_cell]} {
          dict set ends [$load_cell getName]/[[$load getMTerm] getName] 1
        } else {
          dict set seen [$load_cell getName] 1
          lappend cells $load_cell
        }
      }
    }
  }
  return [dict keys $ends]
}

# Find the granted_close load that sets sending_close
# Its Q net also feeds its own hold mux and a scan data pin, which keep it. The one load in sending_close's
# D cone must reach nothing else, or moving it would change other logic.
set cone [input_cone $sending_close]
set close_loads {}
foreach iterm [[q_net $granted(close)] getITerms] {
  if {![$iterm isOutputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
    lappend close_loads $iterm
  }
}
if {[llength $close_loads] != 1} {
  utl::error FLW 102 "granted_close has [llength $close_loads] loads in the D cone of sending_close, not one."
}
set close_load [lindex $close_loads 0]
set close_cell [$close_load getInst]
set sending_close_d [$sending_close getName]/D
set reached [output_ends $close_cell]
if {$reached ne [list $sending_close_d]} {
  utl::error FLW 103 "[$close_cell getName] reaches $reached, not $sending_close_d alone."
}
note "sending_close cone: [dict size $cone] cells; granted_close enters at [$close_cell getName]/[[$close_load getMTerm] getName] ([[$close_cell getMaster] getName])"

# Walk a scan chain from a flop
# Scan data passes from Q to SCD, through hop buffers and the inverter pairs of repair, and leaves at a scan
# output gate.
proc single_output {inst} {
  set inputs [lsearch -all [lmap iterm [$inst getITerms] {$iterm isInputSignal}] 1]
  if {[$inst findITerm A] eq "NULL" || [llength $inputs] != 1} {
    return ""
  }
  foreach pin_name {X Y} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc scan_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
      return $iterm
    }
    set output [single_output $inst]
    if {$output ne ""} {
      set found [scan_next $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc scan_chain {flop} {
  set cells [llength [$::block getInsts]]
  set before 0
  set inst $flop
  while {$before < $cells} {
    set driver [net_driver [[$inst findITerm [expr {[$inst findITerm SCD] ne "NULL" ? "SCD" : "A"}]] getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
      incr before
    }
  }
  set after 0
  set net [q_net $flop]
  while {$after < $cells} {
    set iterm [scan_next $net]
    if {$iterm eq ""} {
      utl::error FLW 104 "The scan chain through [$flop getName] ends at [$net getName] without a scan output."
    }
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    incr after
    set net [q_net $inst]
  }
  set chain [string range [$inst getName] [string length scan_out_gate_] end]
  return [list $chain [expr {$before + 1 + $after}]]
}

lassign [scan_chain $granted(close)] chain chain_before
set scan_load [scan_next [q_net $granted(close)]]
if {[$scan_load getNet] ne [q_net $granted(close)]} {
  utl::error FLW 111 "granted_close reaches its scan successor through other cells."
}
note "Scan chain $chain: $chain_before flops; granted_close feeds [[$scan_load getInst] getName]/[[$scan_load getMTerm] getName]"

# Place the new cells among the registers that they join
# granted_src lies far north of the others and is left out of the centre.
set sum_x 0
set sum_y 0
set anchor_registers [list $sending_close $granted(half) $granted(first) $granted(last) $granted(close)]
foreach inst $anchor_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set anchor [list [expr {$sum_x / [llength $anchor_registers]}] [expr {$sum_y / [llength $anchor_registers]}]]
note [format "New cells start at %.2f %.2f um" {*}[lmap value $anchor {expr {double($value) / $dbu}}]]

# Open an incremental routing session
global_route -start_incremental

# Make the edits, noting each net whose pins change
set touched [dict create]
set new_cells {}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 105 "Net $name exists already."
  }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 106 "[[$inst getMaster] getName] has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc eco_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 107 "Cell $name of $master could not be made."
  }
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  $inst setLocation {*}$::anchor
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

set starting_q [q_net $starting]
foreach field [array names granted] {
  set g($field) [q_net $granted($field)]
}
foreach name {half_n first_or_close update value load load_low load_high src_n_0 src_n_1 open_low open_high open close_frame} {
  set n($name) [eco_net eco1_$name]
}
for {set source 0} {$source < 5} {incr source} {
  set n(select_$source) [eco_net eco1_select_$source]
  set n(next_$source) [eco_net eco1_next_$source]
  set open($source) [eco_net "u_fb.container_open\\\[$source\\\]"]
}

# Decide when a flag loads, and what
# A frame A that opens or closes a container loads granted_first; frame B of the last line loads 0.
eco_cell sg13g2_inv_1 eco1_cell_half_n [list A $g(half) Y $n(half_n)]
eco_cell sg13g2_or2_1 eco1_cell_first_or_close [list A $g(first) B $g(close) X $n(first_or_close)]
eco_cell sg13g2_mux2_1 eco1_cell_update [list A0 $g(last) A1 $n(first_or_close) S $n(half_n) X $n(update)]
eco_cell sg13g2_and2_1 eco1_cell_value [list A $n(half_n) B $g(first) X $n(value)]
eco_cell sg13g2_and2_1 eco1_cell_load [list A $starting_q B $n(update) X $n(load)]

# Decode the granted source
eco_cell sg13g2_inv_1 eco1_cell_src_n_0 [list A $g(src0) Y $n(src_n_0)]
eco_cell sg13g2_inv_1 eco1_cell_src_n_1 [list A $g(src1) Y $n(src_n_1)]
eco_cell sg13g2_nor2b_1 eco1_cell_load_low [list A $g(src2) B_N $n(load) Y $n(load_low)]
eco_cell sg13g2_and2_1 eco1_cell_load_high [list A $g(src2) B $n(load) X $n(load_high)]
set decode {
  0 load_low src_n_1 src_n_0
  1 load_low src_n_1 src0
  2 load_low src1 src_n_0
  3 load_low src1 src0
  4 load_high src_n_1 src_n_0
}
foreach {source group high low} $decode {
  set pins {}
  foreach {pin name} [list A $group B $high C $low] {
    lappend pins $pin [expr {[info exists n($name)] ? $n($name) : $g($name)}]
  }
  eco_cell sg13g2_and3_1 eco1_cell_select_$source [list {*}$pins X $n(select_$source)]
}

# Add the five flags as scan flops
# Synthesis names them so, and the equivalence check pairs registers by name.
set scan_enable [dict create]
set reset [dict create]
set flags {}
for {set source 0} {$source < 5} {incr source} {
  eco_cell sg13g2_mux2_1 eco1_cell_next_$source [list A0 $open($source) A1 $n(value) S $n(select_$source) X $n(next_$source)]
  lappend flags [eco_cell $::env(SCAN_CELL) "u_fb.container_open\\\[$source\\\]\$_DFFE_PP0P_" \
    [list D $n(next_$source) Q $open($source)]]
}

# Select the granted source's flag and form the close-frame term
eco_cell sg13g2_mux4_1 eco1_cell_open_low [list A0 $open(0) A1 $open(1) A2 $open(2) A3 $open(3) S0 $g(src0) S1 $g(src1) X $n(open_low)]
eco_cell sg13g2_and3_1 eco1_cell_open_high [list A $open(4) B $n(src_n_1) C $n(src_n_0) X $n(open_high)]
eco_cell sg13g2_mux2_1 eco1_cell_open [list A0 $n(open_low) A1 $n(open_high) S $g(src2) X $n(open)]
eco_cell sg13g2_and2_1 eco1_cell_close_frame [list A $n(open) B $n(first_or_close) X $n(close_frame)]

# Move sending_close's load to the close-frame term
eco_connect $close_cell [[$close_load getMTerm] getName] $n(close_frame)

# Find a neighbour's net with room on a pin
# Returns the nearest of the nets that the neighbours have on the pin whose loads stay within the limit.
proc net_with_room {neighbours pin_name added} {
  set ranked {}
  foreach inst $neighbours {
    set net [[$inst findITerm $pin_name] getNet]
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads + $added > $::fanout_limit} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - [lindex $::anchor 0]) + abs($y - [lindex $::anchor 1])}] $net]
  }
  if {[llength $ranked] == 0} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $ranked] 0 1]
}

# Join the flags to the neighbours' scan enable and reset nets
foreach flop $flags {
  foreach pin_name {SCE RESET_B} {
    set net [net_with_room $neighbours $pin_name 1]
    if {$net eq ""} {
      utl::error FLW 108 "No neighbour's $pin_name net has room for [$flop getName]."
    }
    eco_connect $flop $pin_name $net
    note "[$flop getName] $pin_name on [$net getName]"
  }
}

# Clock the flags from a leaf of the neighbours' tree
# A neighbour's leaf that has room for all five takes them. Otherwise a copy of a leaf buffer, on the
# leaf's own input net, drives them, so they see the neighbours' latency.
set leaf_net [net_with_room $neighbours CLK [llength $flags]]
if {$leaf_net eq ""} {
  set leaf_buffers [lmap inst $neighbours {[net_driver [[$inst findITerm CLK] getNet]] getInst}]
  set parent ""
  foreach leaf $leaf_buffers {
    set parent [net_with_room [list $leaf] A 1]
    if {$parent ne ""} {
      break
    }
  }
  if {$parent eq ""} {
    utl::error FLW 109 "No leaf of the neighbours' clock tree has room, nor has any of their input nets."
  }
  set leaf_net [eco_net eco1_clknet_leaf_clk_link]
  $leaf_net setSigType CLOCK
  eco_cell [[$leaf getMaster] getName] eco1_clkbuf_leaf_clk_link [list A $parent X $leaf_net]
  note "Clock leaf eco1_clkbuf_leaf_clk_link ([[$leaf getMaster] getName]) on [$parent getName], beside [$leaf getName]"
}
foreach flop $flags {
  eco_connect $flop CLK $leaf_net
}
note "Flags clocked by [$leaf_net getName]"

# Insert the flags into the chain behind granted_close
set scan_net [q_net $granted(close)]
foreach flop $flags {
  eco_connect $flop SCD $scan_net
  set scan_net [q_net $flop]
}
eco_connect [$scan_load getInst] [[$scan_load getMTerm] getName] $scan_net
lassign [scan_chain $granted(close)] chain_now chain_after
note "Scan chain $chain_now: $chain_before flops before, $chain_after after"

# Make room where the new cells go
# Fillers are removed from a square around the start point that frees four times the new cells' area.
proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set new_area 0.0
foreach inst $new_cells {
  set new_area [expr {$new_area + [area_um2 $inst]}]
}
lassign $anchor anchor_x anchor_y
set fillers {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && abs($x - $anchor_x) + abs($y - $anchor_y) < 200 * $dbu} {
    lappend fillers $inst
  }
}
for {set half 10} {$half <= 100} {incr half 5} {
  set reach [expr {$half * $dbu}]
  set inside {}
  set free 0.0
  foreach inst $fillers {
    set box [$inst getBBox]
    if {[$box xMax] > $anchor_x - $reach && [$box xMin] < $anchor_x + $reach &&
        [$box yMax] > $anchor_y - $reach && [$box yMin] < $anchor_y + $reach} {
      lappend inside $inst
      set free [expr {$free + [area_um2 $inst]}]
    }
  }
  if {$free >= 4 * $new_area} {
    break
  }
}
if {$free < 4 * $new_area} {
  utl::error FLW 110 [format "Fillers within 100 um of the start point free %.1f um2 for %.1f um2 of new cells." $free $new_area]
}
foreach inst $inside {
  odb::dbInst_destroy $inst
}
note [format "New cells: %d, %.1f um2; %d fillers removed within %d um of the start point, %.1f um2" \
  [llength $new_cells] $new_area [llength $inside] $half $free]

# Place the new cells with every other cell locked
# Each new cell keeps a free site on either side: packed tight, a mux2's pin was left with a Metal1 spacing
# violation that the router could not mend.
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $new_cells {
  note [format "  %-40s %-16s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {double($value) / $dbu}}]]
}

# Route the changed nets again
# Every net whose pins changed loses its wires; all other wires stay.
set wired 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
note "Routed again: [dict size $touched] nets, $wired of them released ones; [count_markers $reports/eco1_drc.rpt] router violations"
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
note "Antenna violations: $antennas"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the ECO's layout
extract_routed $final.spef
set after [report_slack eco1]
report_limits eco1
set limits_after [count_violated $reports/eco1_limits.txt]
note "Slack (ns), worst over modes and corners:"
note [format "  %-8s %10s %10s %10s %10s %8s" layout "setup WNS" "setup TNS" "hold WNS" "hold TNS" limits]
foreach {stage figures limits} [list released $before $limits_before eco1 $after $limits_after] {
  note [format "  %-8s %10.3f %10.3f %10.3f %10.3f %8d" $stage {*}[dict get $figures setup] {*}[dict get $figures hold] $limits]
}

# Report the new paths
# Their ends are the flags' data pins, sending_close's D and the scan data pin behind the flags.
set end_pins [list [$sending_close getName]/D [[$scan_load getInst] getName]/[[$scan_load getMTerm] getName]]
foreach flop $flags {
  lappend end_pins [$flop getName]/D [$flop getName]/SCD
}
set ends [get_pins $end_pins]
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
    > $reports/eco1_paths_$scene.txt
}

# Write the ECO's database, DEF and netlist
close $report
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
