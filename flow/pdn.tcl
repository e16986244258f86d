# Power grid

# Connect the supplies
# The macros' array supply VDDARRAY! is tied to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and TopMetal1 straps over the L
# The rails reach TopMetal1 through via stacks.
set topmetal1_width $::env(TOPMETAL1_STRAP_WIDTH)
set topmetal1_pitch $::env(TOPMETAL1_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing [expr {$topmetal1_pitch / 2.0 - $topmetal1_width}] -offset [expr {$topmetal1_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay Metal5 straps over the rails of their own net
# A strap over a rail of the other net would cut that rail's via stacks, so straps follow the rail grid:
# VSS on even row edges, VDD an odd number of rows above. The pitch stays under the 47 um band of the
# macros' short VDD! stripes, so every band is crossed.
set row_um [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set pair_rows [expr {int($::env(METAL5_STRAP_PITCH) / (2 * $row_um))}]
set metal5_pitch [expr {2 * $pair_rows * $row_um}]
set metal5_gap_rows [expr {$pair_rows % 2 ? $pair_rows : $pair_rows - 1}]
set metal5_width $::env(METAL5_STRAP_WIDTH)
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$metal5_gap_rows * $row_um - $metal5_width}] -offset [expr {2 * $row_um}]
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
note "Metal5 straps: $metal5_width um wide, VDD and VSS each every [format %.2f $metal5_pitch] um"

# Join the macros' Metal4 stripes to the Metal5 straps
define_pdn_grid -name slots -macro -cells $::env(SRAM_NAME)
add_pdn_connect -grid slots -layers {Metal4 Metal5}
pdngen

# Size the taps from the short arm's current
# The short arm's one tap carries its whole current, so every tap is built to that size.
set share $::env(CURRENT_SHARE)
set tap_current $::env(SHORT_ARM_CURRENT_MA)
set tap_width [snap_up [um [expr {max($::env(TAP_MIN_WIDTH), $tap_current / ($::env(TOPMETAL2_LIMIT_MA_PER_UM) * $share))}]] $grid]
set cuts_needed [expr {int(ceil($tap_current / ($::env(TOPVIA2_LIMIT_MA) * $share)))}]
set tap_spacing [um $::env(TAP_SPACING)]
note "Taps: $tap_current mA each at 1.25 times peak power; TopMetal2 [microns $tap_width] um wide, at least $cuts_needed TopVia2 cuts"

# Find the TopMetal1 straps of a net
proc supply_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# Read the TopVia2 rule of the kit
foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    set layer_name [[$layer_rule getLayer] getName]
    if {$layer_name eq "TopVia2"} {
      set tap_rule $rule
    }
  }
}
for {set index 0} {$index < [$tap_rule getViaLayerRuleCount]} {incr index} {
  set layer_rule [$tap_rule getViaLayerRule $index]
  switch [[$layer_rule getLayer] getName] {
    TopMetal1 {set enclosure_below [lindex [$layer_rule getEnclosure] 0]}
    TopMetal2 {set enclosure_above [lindex [$layer_rule getEnclosure] 0]}
    TopVia2 {set cut_pitch [lindex [$layer_rule getSpacing] 0]}
  }
}
set cut_size [[$tech findLayer TopVia2] getWidth]

proc cuts_across {length enclosure} {
  return [expr {max(0, ($length - 2 * $enclosure - $::cut_size) / $::cut_pitch + 1)}]
}

# Make a TopVia2 array of the given cuts
proc tap_via {rows columns} {
  set name "tap_via_${rows}x$columns"
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  $via setViaGenerateRule $::tap_rule
  set params [$via getViaParams]
  $params setBottomLayer [$::tech findLayer TopMetal1]
  $params setCutLayer [$::tech findLayer TopVia2]
  $params setTopLayer [$::tech findLayer TopMetal2]
  $params setXCutSize $::cut_size
  $params setYCutSize $::cut_size
  $params setXCutSpacing [expr {$::cut_pitch - $::cut_size}]
  $params setYCutSpacing [expr {$::cut_pitch - $::cut_size}]
  $params setXBottomEnclosure $::enclosure_below
  $params setYBottomEnclosure $::enclosure_below
  $params setXTopEnclosure $::enclosure_above
  $params setYTopEnclosure $::enclosure_above
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

# Build one tap: a TopMetal2 bar over the nearest TopMetal1 straps of its net, with via arrays and a pin
proc build_tap {net_name centre_x y1 y2} {
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$::block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set candidates {}
  foreach strap [supply_straps $net_name] {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sy1 <= $y1 && $sy2 >= $y2} {
      lappend candidates [list [expr {abs(($sx1 + $sx2) / 2 - $centre_x)}] $strap]
    }
  }
  set used {}
  set cuts 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lappend used [lindex $candidate 1]
    lassign [lindex $candidate 1] sx1 sy1 sx2 sy2
    incr cuts [expr {[cuts_across [expr {$sx2 - $sx1}] $::enclosure_below] * [cuts_across [expr {$y2 - $y1}] $::enclosure_above]}]
    if {$cuts >= $::cuts_needed && [llength $used] >= 2} {
      break
    }
  }
  if {$cuts < $::cuts_needed} {
    utl::error FLW 30 "Tap of $net_name at [microns $centre_x] has $cuts TopVia2 cuts, needs $::cuts_needed."
  }
  set x1 [tcl::mathfunc::min {*}[lmap strap $used {lindex $strap 0}]]
  set x2 [tcl::mathfunc::max {*}[lmap strap $used {lindex $strap 2}]]
  set top2 [$::tech findLayer TopMetal2]
  odb::dbSBox_create $swire $top2 $x1 $y1 $x2 $y2 STRIPE
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top2 $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  foreach strap $used {
    lassign $strap sx1 sy1 sx2 sy2
    set columns [cuts_across [expr {$sx2 - $sx1}] $::enclosure_below]
    set rows [cuts_across [expr {$y2 - $y1}] $::enclosure_above]
    odb::dbSBox_create $swire [tap_via $rows $columns] [expr {($sx1 + $sx2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
  }
  return [list $x1 $y1 $x2 $y2 $cuts]
}

# Place the taps
# Four along the long arm's centre line, one at the short arm's centre; VDD above VSS at each.
set long_centre [expr {($core_bottom + $arm_top) / 2}]
set tap_sites {}
for {set index 0} {$index < 4} {incr index} {
  lappend tap_sites [expr {$core_left + (2 * $index + 1) * ($core_right - $core_left) / 8}] $long_centre
}
lappend tap_sites [expr {($core_left + $arm_right) / 2}] [expr {($arm_top + $core_top) / 2}]
set topmetal2_bars {}
foreach {tap_x tap_y} $tap_sites {
  set tap_y [snap_down $tap_y $grid]
  set vdd_bar [build_tap VDD $tap_x [expr {$tap_y + $tap_spacing / 2}] [expr {$tap_y + $tap_spacing / 2 + $tap_width}]]
  set vss_bar [build_tap VSS $tap_x [expr {$tap_y - $tap_spacing / 2 - $tap_width}] [expr {$tap_y - $tap_spacing / 2}]]
  lappend topmetal2_bars [lrange $vdd_bar 0 3] [lrange $vss_bar 0 3]
  note "  tap at [microns $tap_x] [microns $tap_y]: VDD [microns [expr {[lindex $vdd_bar 2] - [lindex $vdd_bar 0]}]] um long, [lindex $vdd_bar 4] cuts; VSS [microns [expr {[lindex $vss_bar 2] - [lindex $vss_bar 0]}]] um long, [lindex $vss_bar 4] cuts"
}

# Check TopMetal2 spacing (kit rule TM2.bR)
# Lines side by side for over 50 um, one of them wider than 5 um, keep 5 um apart.
set spacing_faults 0
foreach bar $topmetal2_bars {
  foreach other $topmetal2_bars {
    if {$bar eq $other} {
      continue
    }
    lassign $bar ax1 ay1 ax2 ay2
    lassign $other bx1 by1 bx2 by2
    set run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set wide [expr {min($ay2 - $ay1, $ax2 - $ax1) > [um 5] || min($by2 - $by1, $bx2 - $bx1) > [um 5]}]
    if {$gap < 0 && $run > 0} {
      incr spacing_faults
    } elseif {$wide && $run > [um 50] && $gap < [um 5]} {
      incr spacing_faults
    }
  }
}
note "TopMetal2 spacing faults: $spacing_faults"

# Check that every macro supply stripe has a via to Metal5
set stripe_faults 0
set via_points {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        dict lappend via_points $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set transform [$inst getTransform]
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set nearby {}
    foreach point [dict get $via_points $net_name] {
      lassign $point px py
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        lappend nearby $point
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "Metal4"} {
            continue
          }
          set stripe [odb::Rect]
          $stripe init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $stripe
          set joined 0
          foreach point $nearby {
            lassign $point px py
            if {$px >= [$stripe xMin] && $px <= [$stripe xMax] && $py >= [$stripe yMin] && $py <= [$stripe yMax]} {
              set joined 1
              break
            }
          }
          if {!$joined} {
            incr stripe_faults
          }
        }
      }
    }
  }
}
note "Macro supply stripes without a via to Metal5: $stripe_faults"

# Check that the grid stays out of the notch
set notch_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr notch_shapes
      }
    }
  }
}
note "Supply shapes in the notch: $notch_shapes"

# Check the supplies
# Every cell's supply pins are on their nets, and each net's shapes join up.
set open_supplies [open_supply_pins]
note "Supply pins left open: $open_supplies"
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
if {$spacing_faults > 0 || $stripe_faults > 0 || $notch_shapes > 0 || $open_supplies > 0} {
  utl::error FLW 31 "Power grid faults: $spacing_faults spacing, $stripe_faults macro stripes, $notch_shapes in the notch, $open_supplies open supply pins."
}
