# Scan flops and chains

# Swap every flop for the scan flop
# The scan flop has the pins of the plain one and SCD, SCE besides; SCE goes to scan_en at once.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SCAN_FLOP_CELLS)} {
      continue
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "Swapped $swapped flops for $::env(SCAN_CELL)"
}

# Order cells along a Hilbert curve over the die
# Neighbours in the order are neighbours on the die, apart from a few jumps between clusters.
proc location_order {insts} {
  set die [[ord::get_db_block] getDieArea]
  set size 1024
  set step [expr {max([$die dx], [$die dy]) / $size + 1}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {($x - [$die xMin]) / $step}]
    set y [expr {($y - [$die yMin]) / $step}]
    set index 0
    for {set half [expr {$size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
      set right [expr {($x & $half) > 0}]
      set up [expr {($y & $half) > 0}]
      incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$size - 1 - $x}]
          set y [expr {$size - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Find each flop's clock domain
proc scan_domain_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
      lappend flops $inst
    }
  }
  return $flops
}

proc is_first_stage {inst} {
  return [regexp {stage1_q(\[\d+\])?($|\$)} [$inst getName]]
}

# Return the net on a pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Cut the port's net loose from its constant driver
# Drivers that then drive nothing are removed with their own inputs' constant cells.
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  set new_net [odb::dbNet_create $block "${name}_scan"]
  $bterm connect $new_net
  set nets [list $old_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
          $iterm disconnect
          lappend nets $input_net
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  return $new_net
}

# Join a scan driver to a scan data pin
# A hop longer than the limit gets a buffer beside the driver, so the long wire stays off the functional net.
proc scan_link {net driver load_iterm} {
  set block [ord::get_db_block]
  if {$driver ne ""} {
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$load_iterm getInst] getLocation] load_x load_y
    set hop [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    if {$hop > $::env(SCAN_HOP_LIMIT) * [$block getDbUnitsPerMicron]} {
      set index [incr ::scan_hop_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_HOP_BUFFER)] "scan_hop_buffer_$index"]
      set hop_net [odb::dbNet_create $block "scan_hop_$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $hop_net
      $buffer setLocation $driver_x $driver_y
      $buffer setPlacementStatus PLACED
      set net $hop_net
    }
  }
  $load_iterm connect $net
}

# Stitch the chains of one clock domain
# The domain's flops, in location order, are cut into equal runs; no run ends on a synchroniser's first stage.
proc scan_stitch_domain {clock first_chain chain_count} {
  set block [ord::get_db_block]
  set flops [location_order [scan_domain_flops $clock]]
  set flop_count [llength $flops]
  if {$flop_count < $chain_count} {
    utl::error FLW 20 "Clock $clock has $flop_count scan flops for $chain_count chains."
  }
  set and_master [[ord::get_db] findMaster $::env(SCAN_AND_CELL)]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$chain * $flop_count / $chain_count}]
    set end [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set run [lrange $flops $start $end]

    # Keep a first stage off the chain's end
    set last [expr {[llength $run] - 1}]
    set tail $last
    while {$tail >= 0 && [is_first_stage [lindex $run $tail]]} {
      incr tail -1
    }
    if {$tail < 0} {
      utl::error FLW 21 "Chain [expr {$first_chain + $chain}] holds only first stages."
    }
    if {$tail != $last} {
      set moved [lindex $run $tail]
      set run [linsert [lreplace $run $tail $tail] end $moved]
    }

    # Link the scan input, the flops and the gated scan output
    set port [expr {$first_chain + $chain}]
    set previous_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set previous ""
    foreach flop $run {
      scan_link $previous_net $previous [$flop findITerm SCD]
      set previous_net [pin_net $flop Q]
      set previous $flop
    }
    set output_net [free_output_port "scan_out\[$port\]"]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$port"]
    set pin_box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 10 * [$block getDbUnitsPerMicron]}]
    $gate setPlacementStatus PLACED
    scan_link $previous_net $previous [$gate findITerm A]
    [$gate findITerm B] connect $::scan_test_mode
    [$gate findITerm X] connect $output_net
    lappend lengths [llength $run]
    incr ::scan_stitched [llength $run]
    puts "Chain $port: $clock, [llength $run] flops, ends at [[lindex $run end] getName]"
  }
  return $lengths
}

# Buffer scan_en by location
# Loads are taken in location order in groups of the fanout; each group gets a buffer at its centre.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  set root [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
  }
  set level 0
  set buffers 0
  while {[llength $loads] / 2 > $fanout} {
    set insts {}
    set pin_of [dict create]
    foreach {inst pin} $loads {
      lappend insts $inst
      dict set pin_of $inst $pin
    }
    set next {}
    set group_index 0
    set ordered [location_order $insts]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set net [odb::dbNet_create $block "scan_en_tree_${level}_$group_index"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$group_index"]
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        set iterm [$inst findITerm [dict get $pin_of $inst]]
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next $buffer A
      incr group_index
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "scan_en tree: $buffers buffers in $level levels"
}

# Build the scan_en tree again for the loads where they now stand
# Every load returns to the port's net, the old buffers and nets go, and the tree is built anew. The port's
# net is dont_touch from placement on, so it is released for the rebuild and kept again after it.
proc scan_enable_rebuild {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]
  $root setDoNotTouch 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match scan_en_buffer_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && ![string match scan_en_buffer_* [[$iterm getInst] getName]]} {
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        $iterm disconnect
        [$load findITerm $pin] connect $root
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan_en tree: $removed buffers removed"
  scan_enable_tree

  # Keep the tree's buffers as built
  # scan_en is constant in every mode's timing, so repair saw no slew on the tree and sized its buffers down
  # to sg13g2_buf_1, under which sign-off read 2.73 ns at a buffer's input (limit 2.51 ns).
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $root setDoNotTouch 1
}

# Stitch every chain
proc scan_stitch_chains {} {
  set ::scan_hop_buffers 0
  set ::scan_stitched 0
  set first_chain 0

  # Give the scan output gates their own test_mode buffer
  # test_mode is held by case analysis, so repair would leave its fanout over the limit.
  set block [ord::get_db_block]
  set ::scan_flop_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
      incr ::scan_flop_count
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)] scan_out_test_mode_buffer]
  set ::scan_test_mode [odb::dbNet_create $block scan_out_test_mode]
  [$buffer findITerm A] connect [[$block findBTerm test_mode] getNet]
  [$buffer findITerm X] connect $::scan_test_mode
  set pin_box [[lindex [[$block findBTerm "scan_out\[0\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 10 * [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED

  set summary {}
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock chain_count
    set lengths [scan_stitch_domain $clock $first_chain $chain_count]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.1 * $shortest} {
      utl::error FLW 22 "Chains of $clock differ by more than 10%: $lengths."
    }
    lappend summary "$clock: chains $first_chain to [expr {$first_chain + $chain_count - 1}], lengths $lengths"
    incr first_chain $chain_count
  }
  lappend summary "hop buffers: $::scan_hop_buffers"

  # Check that every scan flop sits in exactly one chain
  set unstitched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_CELL) && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr unstitched
    }
  }
  if {$unstitched > 0 || $::scan_stitched != $::scan_flop_count} {
    utl::error FLW 23 "$unstitched scan flops are in no chain; $::scan_stitched stitched of $::scan_flop_count."
  }
  scan_enable_tree
  return $summary
}
