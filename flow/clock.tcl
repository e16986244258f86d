# Clock trees

source [file join [file dirname [info script]] setup.tcl]
set report [open $reports/clock.txt w]

# Take the SRAM read clock pins off clk_link
# The tree builder gives macros a shallower branch of their own, which clocked them up to 0.5 ns ahead of
# their read-capture registers. B_CLK and the BIST clocks are hung on the registers' tree once it stands.
# A_CLK stays with the builder: no clk_pix register stands near most slots, and an early write clock
# only adds hold margin at A_DIN.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach pin_name $::env(SRAM_READ_CLOCK_PINS) {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 50 "[$inst getName]/$pin_name is on no clock."
    }
    dict lappend macro_clocks [list $inst [$net getName]] $pin_name
    $iterm disconnect
  }
}
note "SRAM read clock pins taken off clk_link: [llength [concat {*}[dict values $macro_clocks]]]"

# Place each clock gate at its registers
# The placer leaves a gate where its enable and clock pull it, up to 1 mm from the registers that it
# gates, whose clock then runs that far below the gate. A gate whose registers lie in two groups farther
# apart than CLOCK_GATE_CLONE_UM gets a copy for the second group, each beside its own group.
proc sink_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc split_sinks {iterms} {
  set points [lmap iterm $iterms {[$iterm getInst] getLocation}]
  lassign [sink_centre $iterms] cx cy
  set first [lindex $points 0]
  foreach point $points {
    if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) > abs([lindex $first 0] - $cx) + abs([lindex $first 1] - $cy)} {
      set first $point
    }
  }
  set second $first
  foreach point $points {
    if {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1]) >
        abs([lindex $second 0] - [lindex $first 0]) + abs([lindex $second 1] - [lindex $first 1])} {
      set second $point
    }
  }
  set centres [list $first $second]
  for {set round 0} {$round < 20} {incr round} {
    set groups [list {} {}]
    foreach iterm $iterms point $points {
      set distances [lmap centre $centres {expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}}]
      set group [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $group [concat [lindex $groups $group] [list $iterm]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
      return {}
    }
    set centres [lmap group $groups {sink_centre $group}]
  }
  return $groups
}

# The gate goes to the register nearest its group's centre, which lies in a row; the centre itself may fall
# on a macro, from which legalising moved one gate 490 um.
proc place_gate {inst iterms} {
  lassign [sink_centre $iterms] cx cy
  set best ""
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sx sy
    set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set x $sx
      set y $sy
    }
  }
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note [format "  %s: %d registers, moved %.1f um" [$inst getName] [llength $iterms] \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($::dbu)}]]
}

if {$::env(CLOCK_GATE_PLACEMENT) ne ""} {
  note "Clock gates placed at their registers' centre:"
  set clone_distance [expr {$::env(CLOCK_GATE_CLONE_UM) eq "" ? -1 : $::env(CLOCK_GATE_CLONE_UM) * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_PLACEMENT) ||
        [lsearch -exact $::env(CLOCK_GATE_CLOCKS) [[[$inst findITerm CLK] getNet] getName]] < 0} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    set groups [expr {$clone_distance > 0 && [llength $sinks] >= 2 * $::env(CTS_CLUSTER_SIZE) ? [split_sinks $sinks] : {}}]
    if {[llength $groups] == 2} {
      lassign [lmap group $groups {sink_centre $group}] centre_a centre_b
      set apart [expr {abs([lindex $centre_a 0] - [lindex $centre_b 0]) + abs([lindex $centre_a 1] - [lindex $centre_b 1])}]
      set small [expr {min([llength [lindex $groups 0]], [llength [lindex $groups 1]])}]
      if {$apart > $clone_distance && $small >= $::env(CTS_CLUSTER_SIZE)} {
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gated getName]_copy"]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm [lindex $groups 1] {
          $iterm disconnect
          $iterm connect $copy_net
        }
        note [format "  %s: copied for %d of %d registers, groups %.0f um apart" [$inst getName] \
          [llength [lindex $groups 1]] [llength $sinks] [expr {$apart / $::dbu}]]
        place_gate $copy [lindex $groups 1]
        set sinks [lindex $groups 0]
      }
    }
    place_gate $inst $sinks
  }

  # Rebuild the scan_en tree
  # A moved or copied gate keeps the scan_en branch of its old place, which can lie a millimetre off.
  if {$::env(SCAN_ENABLE_REBUILD) ne ""} {
    source [file join $flow_dir scan.tcl]
    scan_enable_rebuild
  }
  global_connect
  detailed_placement
}

# Build the trees
# Leaves drive at most the fanout limit of the cells. The slew limit at the slow corner keeps clock pins
# under the typical-corner limit with margin. The trunks get their own rule below, so the builder sets none.
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
estimate_parasitics -placement
set cts_options {}
if {$::env(CTS_ROOT_BUFFER) ne ""} {
  lappend cts_options -buf_list $::env(CLOCK_BUFFER_CELLS) -root_buf $::env(CTS_ROOT_BUFFER)
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none {*}$cts_options
report_cts -out_file $reports/clock_tree.txt

# Move each trunk's first buffer beside its port
# The trunk then leaves the port as a short stub and runs on from the buffer, clear of the die edge, where
# the pins along it allow no wide wire.
proc in_core {x y} {
  set core [$::block getCoreArea]
  set notch_x [[odb::dbIntProperty_find $::block notch_x] getValue]
  set notch_y [[odb::dbIntProperty_find $::block notch_y] getValue]
  set inside [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
  return [expr {$inside && !($x >= $notch_x && $y >= $notch_y)}]
}
foreach clock $::env(TRUNK_CLOCKS) {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {round($::env(TRUNK_ROOT_OFFSET) * $dbu)}]
  foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
    set x [expr {$pin_x + $step_x * $offset}]
    set y [expr {$pin_y + $step_y * $offset}]
    if {[in_core $x $y]} {
      break
    }
  }
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    note [format "First buffer of %s, %s, moved to %.2f %.2f um" $clock [$root getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
detailed_placement

# Find the buffers that clock a clock's registers
# Macros, clock gates and inverters at the leaves are left out.
proc clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set leaf [$driver getInst]
      if {[$driver isOutputSignal] && [$leaf findITerm A] ne "NULL" && [[$driver getMTerm] getName] eq "X"} {
        dict set leaves [$leaf getName] $leaf
      }
    }
  }
  return [dict values $leaves]
}

# Count the loads of a net
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Check that a leaf buffer hangs on its clock port through buffers and inverters alone
# A leaf behind a clock gate would stop the macro's clock with the gate.
proc ungated_leaf {leaf} {
  set inst $leaf
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set inst $driver
  }
}

# Hang a macro's clock pins beside a leaf buffer of the register tree
# A copy of the leaf buffer, placed beside it on the leaf's own input net, drives the pins, so they see the
# leaf's latency and the input net grows by one pin alone.
# Leaves that clock the slot's own registers come first, then the nearest; the input net must stay within
# the fanout limit, and no clock gate may stand between the leaf and the port.
proc hang_macro_clock {inst pins clock} {
  set pin_iterm [$inst findITerm [lindex $pins 0]]
  lassign [$pin_iterm getAvgXY] found pin_x pin_y
  set slot [lindex [split [$inst getName] .] 0]
  set ranked {}
  foreach leaf [clock_leaves $clock] {
    lassign [$leaf getLocation] x y
    set own 1
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[string match $slot.* [[$iterm getInst] getName]]} {
        set own 0
      }
    }
    lappend ranked [list $own [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  foreach candidate [lsort -index 1 -integer [lsort -index 0 -integer $ranked]] {
    set leaf [lindex $candidate 2]
    set parent [[$leaf findITerm A] getNet]
    if {[net_loads $parent] < $::env(CTS_CLUSTER_SIZE) && [ungated_leaf $leaf]} {
      foreach pin_name $pins {
        [$inst findITerm $pin_name] connect $parent
      }
      set load_pins [get_pins [lmap pin_name $pins {string cat [$inst getName] / $pin_name}]]
      lassign [$leaf getLocation] leaf_x leaf_y
      set buffer [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $load_pins \
        -buffer_name ${slot}_${clock}_macro -net_name ${slot}_${clock}_macro \
        -location [list [expr {double($leaf_x) / $::dbu}] [expr {double($leaf_y) / $::dbu}]]]
      return [list [$leaf getName] [get_full_name $buffer]]
    }
  }
  utl::error FLW 51 "No leaf of $clock has room for the clock pins of [$inst getName]."
}

# Read the clock arrivals of a slot's read-capture registers
# Returns their mean and their earliest arrival at the slow corner.
proc capture_arrival {slot} {
  set arrivals [lmap pin [get_pins $slot.rdata_q*/CLK] {pin_arrival [get_full_name $pin] slow}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals]]
}

# Size a macro's clock buffer to its read-capture registers' earliest arrival
# The copy drives other loads than its leaf, so each size is timed and the closest kept. The read path
# leaves a register less than 0.3 ns, so the macro's clock is matched to the earliest of its registers,
# not to their mean: on the routed layout the mean left one register 0.28 ns ahead of B_CLK.
proc size_macro_clock {inst pin_name buffer} {
  set slot [lindex [split [$inst getName] .] 0]
  set best ""
  foreach cell $::env(CLOCK_BUFFER_CELLS) {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set gap [expr {[pin_arrival [$inst getName]/$pin_name slow] - [lindex [capture_arrival $slot] 1]}]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $cell $gap]
    }
  }
  replace_cell $buffer [lindex $best 0]
  return $best
}

dict for {key pins} $macro_clocks {
  lassign $key inst clock_net
  # The clock ports' nets carry the clocks' names.
  set clock $clock_net
  if {[llength [get_clocks -quiet $clock]] == 0} {
    utl::error FLW 53 "[$inst getName] $pins were on $clock_net, which is no clock port."
  }
  lassign [hang_macro_clock $inst $pins $clock] leaf buffer
  lassign [size_macro_clock $inst [lindex $pins 0] $buffer] cell gap
  note [format "  %s %s on %s beside %s, %s, %+.3f ns from the earliest rdata_q" [$inst getName] $pins $clock $leaf $cell $gap]
}
detailed_placement

# Match the clk_axi tree to clk_link's
# Both clock the paths between the two domains, so their mean insertion delays at the slow corner must
# agree. The earlier tree gets buffers at its root, one at a time, while that brings the two closer.
proc mean_slow_arrival {clock} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set arrival [mean_clock_arrival $clock slow]
  set ::clock_tree_built 0
  return $arrival
}

proc delay_clock_root {clock} {
  set port_net [[$::block findBTerm $clock] getNet]
  set first [[lindex [$port_net getITerms] 0] getInst]
  lassign [$first getLocation] x y
  return [insert_buffer -buffer_cell [[$first getMaster] getName] -net [get_nets [$port_net getName]] \
    -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]]
}

set offset [expr {[mean_slow_arrival clk_axi] - [mean_slow_arrival clk_link]}]
note [format "clk_axi minus clk_link after the tree, slow corner: %.3f ns" $offset]
while {abs($offset) > $::env(AXI_LINK_MATCH) / 3} {
  set earlier [expr {$offset < 0 ? "clk_axi" : "clk_link"}]
  delay_clock_root $earlier
  set new_offset [expr {[mean_slow_arrival clk_axi] - [mean_slow_arrival clk_link]}]
  if {abs($new_offset) >= abs($offset)} {
    utl::error FLW 54 [format "A root buffer on %s moved the offset from %.3f to %.3f ns." $earlier $offset $new_offset]
  }
  set offset $new_offset
  note [format "  root buffer on %s: offset %.3f ns" $earlier $offset]
}
detailed_placement

# Route the trunks on a wide rule
# From each port to its first buffer level, at twice the least width and spacing of Metal4 and Metal5.
# The hook of the place-and-route tool holds these nets to those layers.
create_ndr -name clock_trunk -width [list $::env(TRUNK_NDR_LAYERS) *2] -spacing [list $::env(TRUNK_NDR_LAYERS) *2]
set trunk_nets {}
foreach clock $::env(TRUNK_CLOCKS) {
  set port_net [[$block findBTerm $clock] getNet]
  set trunk [list $port_net]
  foreach iterm [$port_net getITerms] {
    lappend trunk [[[$iterm getInst] findITerm X] getNet]
  }
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
  note "Trunk of $clock on rule clock_trunk, $::env(TRUNK_LAYERS): [lmap net $trunk {$net getName}]"
}
if {$::env(PNR_TRUNK_HOOK) ne ""} {
  source $::env(PNR_TRUNK_HOOK)
}

# Read the constraints again
# Port budgets now count from the mean arrival of each tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_test_modes
estimate_parasitics -placement

# Repair limits, setup and hold in every mode at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_placement -verbose

# Report the insertion delays
# Each clock's mean arrival at its registers, macros and clock gates aside.
set means [dict create]
foreach corner {slow fast} {
  foreach clock {clk_link clk_pix clk_axi} {
    dict set means $corner $clock [mean_clock_arrival $clock $corner]
  }
  note [format "Mean insertion delay, $corner corner: clk_link %.3f ns, clk_pix %.3f ns, clk_axi %.3f ns" \
    {*}[lmap clock {clk_link clk_pix clk_axi} {dict get $means $corner $clock}]]
}
set axi_offset [expr {[dict get $means slow clk_axi] - [dict get $means slow clk_link]}]
note [format "clk_axi minus clk_link, slow corner: %.3f ns (limit %.3f)" $axi_offset $::env(AXI_LINK_MATCH)]
report_clock_latency -scenes slow > $reports/clock_latency_slow.txt
report_clock_latency -scenes fast > $reports/clock_latency_fast.txt
report_clock_skew -scenes slow > $reports/clock_skew_slow.txt

# Report each SRAM clock against its read-capture registers
note "SRAM B_CLK against its rdata_q clock pins, and A_CLK, slow corner (ns):"
set worst_gap 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set slot [lindex [split [$inst getName] .] 0]
  set macro_arrival [pin_arrival [$inst getName]/B_CLK slow]
  lassign [capture_arrival $slot] mean earliest
  set gap [expr {$macro_arrival - $earliest}]
  set worst_gap [expr {max($worst_gap, $gap)}]
  set write_arrival [pin_arrival [$inst getName]/A_CLK slow]
  note [format "  %-12s B_CLK %.3f, rdata_q mean %.3f, earliest %.3f, B_CLK after the earliest %+.3f; A_CLK %.3f" \
    $slot $macro_arrival $mean $earliest $gap $write_arrival]
}
note [format "Latest B_CLK after its earliest rdata_q: %+.3f ns" $worst_gap]

# Time the trees
report_slack clock
report_limits clock

# Stop on a clk_axi tree that is not matched to clk_link
if {abs($axi_offset) > $::env(AXI_LINK_MATCH)} {
  utl::error FLW 52 [format "clk_axi insertion delay is %.3f ns off clk_link's." $axi_offset]
}

# Write the clock tree stage
close $report
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
