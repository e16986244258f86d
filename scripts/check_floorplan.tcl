# Floorplan and scan check

# Targets
# Utilisation, macro, pin and scan targets of the requirements and the architecture's floorplan and test sections.
set target_utilisation 52.0
set utilisation_tolerance 1.0
set macro_count 15
set macro_pin_layer Metal2
set channel_um 80.0
set halo_um 20.0
set long_arm_sources {2 3 4}
set short_arm_sources {0 1}
set scan_cell sg13g2_sdfrbp_1
set scan_chains {clk_pix 3 clk_link 4 clk_axi 1}
set scan_length_spread 0.10
set first_stage_pattern {stage1_q(\[\d+\])?($|\$)}
# A pin group stands beside another when its nearest pin is at most this far from the other group.
set beside_um 100.0

# Report one check
set failures 0
proc report {name passed figure {details {}}} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
  foreach line [lrange $details 0 9] {
    puts "       $line"
  }
  if {[llength $details] > 10} {
    puts "       ... [expr {[llength $details] - 10}] more"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not given"
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Overlap of two boxes with area, given as xMin yMin xMax yMax
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Read the design
proc read_design {} {
  set input [setting CHECK_INPUT]
  if {![file readable $input]} {
    error "cannot read $input"
  }
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef [setting TECH_LEF]
    read_lef [setting CELL_LEF]
    read_lef [setting SRAM_LEF]
    read_def $input
  }
  set ::block [ord::get_db_block]
  if {$::block eq "NULL"} {
    error "no design in $input"
  }
  set ::tech [ord::get_db_tech]
  set ::dbu [$::tech getDbUnitsPerMicron]
  puts "Checking $input"
}

# Read a key of the limits' routing table
proc limits_routing {key} {
  set path [setting LIMITS_FILE]
  set file [open $path]
  set text [read $file]
  close $file
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
      continue
    }
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]+)"} $line -> name value] && $name eq $key} {
      return $value
    }
  }
  error "no $key in the \[routing\] table of $path"
}

# Find the outline and the notch
# The die is a 3:2 box less its northeast quarter: six corners, one of them inside the box.
proc check_outline {} {
  set points [[$::block getDieAreaPolygon] getPoints]
  set die [$::block getDieArea]
  set ::die [corners $die]
  lassign $::die x1 y1 x2 y2
  set inner {}
  foreach point $points {
    lassign $point x y
    if {$x != $x1 && $x != $x2 && $y != $y1 && $y != $y2} {
      lappend inner $point
    }
  }
  if {[llength $points] != 6 || [llength $inner] != 1} {
    error "the die outline is no L: [llength $points] corners, [llength $inner] inside its box"
  }
  lassign [lindex $inner 0] ::notch_x ::notch_y
  set ::notch [list $::notch_x $::notch_y $x2 $y2]
  set northeast [expr {[lsearch -exact $points [list $::notch_x $y2]] >= 0 && [lsearch -exact $points [list $x2 $::notch_y]] >= 0}]

  # Snapping to the site grid may move the notch corner by less than a site.
  set site [[lindex [$::block getRows] 0] getSite]
  set tolerance [$site getWidth]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set ratio [expr {double($width) / $height}]
  set off_x [expr {abs(($x1 + $x2) / 2.0 - $::notch_x)}]
  set off_y [expr {abs(($y1 + $y2) / 2.0 - $::notch_y)}]
  set passed [expr {$northeast && abs($ratio - 1.5) * $height <= $tolerance && $off_x <= $tolerance && $off_y <= $tolerance}]
  report outline $passed [format "%.2f x %.2f um box (%.4f:1), notch corner at (%.2f %.2f) um, %.2f um and %.2f um from the box centre, notch %s" \
    [um $width] [um $height] $ratio [um $::notch_x] [um $::notch_y] [um $off_x] [um $off_y] [expr {$northeast ? "northeast" : "elsewhere"}]]
}

# Find the L core from the rows
# Rows are cut around the macros, so the core is the rows' box less the corner above the short arm's
# east end and the long arm's top.
proc find_core {} {
  set rows [$::block getRows]
  if {[llength $rows] == 0} {
    error "the design has no rows"
  }
  set first [corners [[lindex $rows 0] getBBox]]
  lassign $first x1 y1 x2 y2
  set short_right ""
  set long_top ""
  foreach row $rows {
    set box [$row getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    if {[$box yMin] >= $::notch_y && ($short_right eq "" || [$box xMax] > $short_right)} {
      set short_right [$box xMax]
    }
    if {[$box xMax] > $::notch_x && ($long_top eq "" || [$box yMax] > $long_top)} {
      set long_top [$box yMax]
    }
  }
  if {$short_right eq "" || $long_top eq ""} {
    error "the rows form no L"
  }
  set ::core [list $x1 $y1 $x2 $y2]
  set ::short_right $short_right
  set ::long_top $long_top
  set ::core_area [expr {(double($x2 - $x1) * ($y2 - $y1) - double($x2 - $short_right) * ($y2 - $long_top)) / $::dbu / $::dbu}]
}

# Measure the utilisation of the L core
proc check_utilisation {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $::core_area}]
  set passed [expr {abs($utilisation - $::target_utilisation) <= $::utilisation_tolerance}]
  report utilisation $passed [format "%.2f%% = (cells %.0f um2 + macros %.0f um2) / L core %.0f um2; target %.0f%% +- %.0f point" \
    $utilisation $cell_area $macro_area $::core_area $::target_utilisation $::utilisation_tolerance]
}

# Look for anything in the notch
proc check_notch {} {
  set faults {}
  set rows 0
  foreach row [$::block getRows] {
    if {[overlaps [corners [$row getBBox]] $::notch]} {
      incr rows
      lappend faults "row [$row getName] [box_um [$row getBBox]]"
    }
  }
  set cells 0
  foreach inst [$::block getInsts] {
    if {[overlaps [corners [$inst getBBox]] $::notch]} {
      incr cells
      lappend faults "cell [$inst getName] [box_um [$inst getBBox]]"
    }
  }
  set pins 0
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [corners $box] $::notch]} {
          incr pins
          lappend faults "pin [$bterm getName] [box_um $box]"
        }
      }
    }
  }
  set wires 0
  set supply 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $::notch]} {
          incr wires
          lappend faults "wire of [$net getName] ([um [$shape xMin]] [um [$shape yMin]])"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps [corners $sbox] $::notch]} {
          incr supply
          lappend faults "shape of [$net getName] [box_um $sbox]"
        }
      }
    }
  }
  set passed [expr {$rows + $cells + $pins + $wires + $supply == 0}]
  report notch $passed [format "(%.2f %.2f) to (%.2f %.2f) um holds %d rows, %d cells, %d pins, %d signal wire shapes, %d supply shapes" \
    [um $::notch_x] [um $::notch_y] [um [lindex $::notch 2]] [um [lindex $::notch 3]] $rows $cells $pins $wires $supply] $faults
}

# Find the macros
# The slot macro is the flow's, which the settings check holds to the level's design file.
proc find_macros {} {
  set ::macro_master [setting SRAM_NAME]
  set ::macros {}
  set others {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq $::macro_master} {
      lappend ::macros $inst
    } else {
      lappend others "[$inst getName] ([$master getName])"
    }
  }
  set passed [expr {[llength $::macros] == $::macro_count && [llength $others] == 0}]
  report "macro count" $passed "[llength $::macros] of $::macro_master (target $::macro_count), [llength $others] other macros" $others
}

proc check_macros_in_die {} {
  set faults {}
  lassign $::die x1 y1 x2 y2
  foreach inst $::macros {
    set box [corners [$inst getBBox]]
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x1 || $by1 < $y1 || $bx2 > $x2 || $by2 > $y2 || [overlaps $box $::notch]} {
      lappend faults "[$inst getName] [box_um [$inst getBBox]]"
    }
  }
  report "macros in die" [expr {[llength $faults] == 0}] "[expr {[llength $::macros] - [llength $faults]}] of [llength $::macros] inside the L die" $faults
}

# Find each macro's pin edge
# The master's signal pins lie on its bottom edge on Metal2; the placed pins show which side that edge faces.
proc check_macro_pin_edges {} {
  set faults {}
  set master [[ord::get_db] findMaster $::macro_master]
  if {$master eq "NULL"} {
    error "no master $::macro_master"
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $::macro_pin_layer || [$geometry yMin] != 0} {
          lappend faults "master pin [$mterm getName] is not on the bottom edge on $::macro_pin_layer"
        }
      }
    }
  }
  set ::pin_side [dict create]
  set sides [dict create south 0 north 0 west 0 east 0]
  foreach inst $::macros {
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    set reach [dict create south 0 north 0 west 0 east 0]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [corners [$iterm getBBox]] px1 py1 px2 py2
      dict set reach south [expr {max([dict get $reach south], $py1 - $y1)}]
      dict set reach north [expr {max([dict get $reach north], $y2 - $py2)}]
      dict set reach west [expr {max([dict get $reach west], $px1 - $x1)}]
      dict set reach east [expr {max([dict get $reach east], $x2 - $px2)}]
    }
    set edge ""
    foreach side {south north west east} {
      if {[dict get $reach $side] == 0} {
        set edge $side
      }
    }
    if {$edge eq ""} {
      lappend faults "[$inst getName] ([$inst getOrient]) has its pins on no single edge"
      continue
    }
    dict set ::pin_side $inst $edge
    dict incr sides $edge
  }
  set summary [lmap side {south north west east} {format "%s %d" $side [dict get $sides $side]}]
  report "macro pin edge" [expr {[llength $faults] == 0}] \
    "$signal_pins signal pins on the master's bottom edge on $::macro_pin_layer; pin edges face [join $summary {, }]" $faults
}

# Measure the channel in front of each pin edge
# The channel reaches to the nearest macro across the pin edge or to the core's edge.
proc check_macro_channels {} {
  set faults {}
  set narrowest ""
  set channel [expr {$::channel_um * $::dbu}]
  lassign $::core cx1 cy1 cx2 cy2
  foreach inst $::macros {
    if {![dict exists $::pin_side $inst]} {
      lappend faults "[$inst getName] has no pin edge"
      continue
    }
    set side [dict get $::pin_side $inst]
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    set bound "the core's edge"
    switch $side {
      north {
        set depth [expr {($x2 > $::short_right ? $::long_top : $cy2) - $y2}]
      }
      south {
        set depth [expr {$y1 - $cy1}]
      }
      east {
        set depth [expr {($y2 > $::long_top ? $::short_right : $cx2) - $x2}]
      }
      west {
        set depth [expr {$x1 - $cx1}]
      }
    }
    foreach other $::macros {
      if {$other eq $inst} {
        continue
      }
      lassign [corners [$other getBBox]] ox1 oy1 ox2 oy2
      set across_x [expr {$ox1 < $x2 && $x1 < $ox2}]
      set across_y [expr {$oy1 < $y2 && $y1 < $oy2}]
      set gap ""
      if {$side eq "north" && $across_x && $oy1 >= $y2} {
        set gap [expr {$oy1 - $y2}]
      } elseif {$side eq "south" && $across_x && $oy2 <= $y1} {
        set gap [expr {$y1 - $oy2}]
      } elseif {$side eq "east" && $across_y && $ox1 >= $x2} {
        set gap [expr {$ox1 - $x2}]
      } elseif {$side eq "west" && $across_y && $ox2 <= $x1} {
        set gap [expr {$x1 - $ox2}]
      }
      if {$gap ne "" && $gap < $depth} {
        set depth $gap
        set bound [$other getName]
      }
    }
    if {$narrowest eq "" || $depth < $narrowest} {
      set narrowest $depth
    }
    if {$depth < $channel} {
      lappend faults [format "%s pin edge %s faces %.2f um to %s" [$inst getName] $side [um $depth] $bound]
    }
  }
  if {$narrowest eq ""} {
    set narrowest 0
  }
  report "macro channel" [expr {[llength $faults] == 0}] [format "narrowest pin channel %.2f um (target %.0f um)" [um $narrowest] $::channel_um] $faults
}

# Check the halos
# Macros stand a halo apart, and no cell lies in the halo off a macro's pin edge.
proc check_macro_halos {} {
  set faults {}
  set halo [expr {$::halo_um * $::dbu}]
  set closest ""
  foreach inst $::macros {
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    foreach other $::macros {
      if {$other eq $inst} {
        continue
      }
      lassign [corners [$other getBBox]] ox1 oy1 ox2 oy2
      set gap [expr {max($ox1 - $x2, $x1 - $ox2, $oy1 - $y2, $y1 - $oy2)}]
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
      if {$gap < $halo && [string compare [$inst getName] [$other getName]] < 0} {
        lappend faults [format "%s and %s stand %.2f um apart" [$inst getName] [$other getName] [um $gap]]
      }
    }
  }
  set halo_boxes {}
  foreach inst $::macros {
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    set side [expr {[dict exists $::pin_side $inst] ? [dict get $::pin_side $inst] : ""}]
    lappend halo_boxes $inst [list \
      [expr {$side eq "west" ? $x1 : $x1 - $halo}] [expr {$side eq "south" ? $y1 : $y1 - $halo}] \
      [expr {$side eq "east" ? $x2 : $x2 + $halo}] [expr {$side eq "north" ? $y2 : $y2 + $halo}]]
  }
  set cells 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [corners [$inst getBBox]]
    foreach {macro halo_box} $halo_boxes {
      if {[overlaps $box $halo_box]} {
        incr cells
        lappend faults "cell [$inst getName] in the halo of [$macro getName]"
      }
    }
  }
  if {$closest eq ""} {
    set closest 0
  }
  report "macro halo" [expr {[llength $faults] == 0}] \
    [format "closest macros %.2f um apart, %d cells in the halos (target %.0f um)" [um $closest] $cells $::halo_um] $faults
}

# Check which arm holds each source's slots
proc check_macro_arms {} {
  set faults {}
  set count [dict create]
  foreach inst $::macros {
    if {![regexp {u_slot_(\d+)_(\d+)} [$inst getName] -> source slot]} {
      lappend faults "[$inst getName] names no source"
      continue
    }
    lassign [corners [$inst getBBox]] x1 y1 x2 y2
    if {$source in $::long_arm_sources} {
      set arm long
      set inside [expr {$y2 <= $::notch_y}]
    } elseif {$source in $::short_arm_sources} {
      set arm short
      set inside [expr {$y1 >= $::notch_y && $x2 <= $::notch_x}]
    } else {
      lappend faults "[$inst getName] belongs to no source"
      continue
    }
    dict incr count $arm
    if {!$inside} {
      lappend faults "[$inst getName] of source $source lies outside the $arm arm at [box_um [$inst getBBox]]"
    }
  }
  set long [expr {[dict exists $count long] ? [dict get $count long] : 0}]
  set short [expr {[dict exists $count short] ? [dict get $count short] : 0}]
  set passed [expr {[llength $faults] == 0 && $long == 3 * [llength $::long_arm_sources] && $short == 3 * [llength $::short_arm_sources]}]
  report "macro arms" $passed \
    "sources [join $::long_arm_sources ,]: $long macros in the long arm; sources [join $::short_arm_sources ,]: $short in the short arm" $faults
}

# Find the pins of the ports that match a pattern
proc port_pins {pattern} {
  set pins {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      error "port [$bterm getName] has [llength $bpins] pins"
    }
    lappend pins [$bterm getName] [corners [[lindex $bpins 0] getBBox]]
    dict set ::sided_ports [$bterm getName] 1
  }
  if {[llength $pins] == 0} {
    error "no port matches $pattern"
  }
  return $pins
}

# Name the pins that are off one edge
proc off_edge {pins edge} {
  lassign $::die x1 y1 x2 y2
  set centre_x [expr {($x1 + $x2) / 2}]
  set off {}
  foreach {name box} $pins {
    lassign $box px1 py1 px2 py2
    switch $edge {
      west {
        set on [expr {$px1 == $x1}]
      }
      south_west {
        set on [expr {$py1 == $y1 && $px2 <= $centre_x}]
      }
      south {
        set on [expr {$py1 == $y1}]
      }
      notch {
        set on [expr {($py2 == $::notch_y && $px1 >= $::notch_x) || ($px2 == $::notch_x && $py1 >= $::notch_y)}]
      }
    }
    if {!$on} {
      lappend off [format "%s at (%.2f %.2f)" $name [um $px1] [um $py1]]
    }
  }
  return $off
}

# Span of a pin group along x or y
proc span {pins axis} {
  set low ""
  set high ""
  foreach {name box} $pins {
    lassign $box x1 y1 x2 y2
    set a [expr {$axis eq "x" ? $x1 : $y1}]
    set b [expr {$axis eq "x" ? $x2 : $y2}]
    if {$low eq "" || $a < $low} {
      set low $a
    }
    if {$high eq "" || $b > $high} {
      set high $b
    }
  }
  return [list $low $high]
}

# Distance between the nearest pins of two groups
proc nearest {pins others} {
  set best ""
  foreach {name box} $pins {
    lassign $box x1 y1 x2 y2
    foreach {other other_box} $others {
      lassign $other_box ox1 oy1 ox2 oy2
      set distance [expr {max($ox1 - $x2, $x1 - $ox2, 0) + max($oy1 - $y2, $y1 - $oy2, 0)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

# Check the pin sides
proc check_pins {} {
  set ::sided_ports [dict create]

  # Pixel pins: west, source 0 north to source 4 south
  set faults {}
  set previous_low ""
  set pixel_pins {}
  foreach source {0 1 2 3 4} {
    set pins [port_pins "pix${source}_*"]
    lappend pixel_pins {*}$pins
    lappend faults {*}[off_edge $pins west]
    lassign [span $pins y] low high
    if {$previous_low ne "" && $high >= $previous_low} {
      lappend faults "pix${source}_* reach above pix[expr {$source - 1}]_*"
    }
    set previous_low $low
  }
  lassign [span $pixel_pins y] low high
  report "pins pixel" [expr {[llength $faults] == 0}] \
    [format "%d pins on the west edge from %.2f to %.2f um, source 0 north to source 4 south" [expr {[llength $pixel_pins] / 2}] [um $low] [um $high]] $faults

  # Pixel clock among the pixel pins
  set pins [port_pins clk_pix]
  set faults [off_edge $pins west]
  lassign [span $pins y] clock_low clock_high
  if {$clock_low < $low || $clock_high > $high} {
    lappend faults "clk_pix lies outside the pixel pins"
  }
  report "pins clk_pix" [expr {[llength $faults] == 0}] [format "west edge at y %.2f um, pixel pins %.2f to %.2f um" [um $clock_low] [um $low] [um $high]] $faults

  # PCS pins on the notch's inner edges, the link clock beside them
  set pcs_pins [port_pins pcs_*]
  set faults [off_edge $pcs_pins notch]
  report "pins pcs" [expr {[llength $faults] == 0}] "[expr {[llength $pcs_pins] / 2 - [llength $faults]}] of [expr {[llength $pcs_pins] / 2}] on the notch's inner edges" $faults
  set pins [port_pins clk_link]
  set faults [off_edge $pins notch]
  set distance [nearest $pins $pcs_pins]
  if {$distance > $::beside_um * $::dbu} {
    lappend faults [format "clk_link stands %.2f um from the nearest PCS pin" [um $distance]]
  }
  report "pins clk_link" [expr {[llength $faults] == 0}] [format "on the notch's inner edges, %.2f um from the nearest PCS pin (at most %.0f um)" [um $distance] $::beside_um] $faults

  # AXI pins on the south edge, west half
  set axi_pins [port_pins s_axi_*]
  set faults [off_edge $axi_pins south_west]
  lassign [span $axi_pins x] low high
  report "pins axi" [expr {[llength $faults] == 0}] [format "%d pins on the south edge from x %.2f to %.2f um, west half ends at %.2f um" \
    [expr {[llength $axi_pins] / 2}] [um $low] [um $high] [um [expr {([lindex $::die 0] + [lindex $::die 2]) / 2}]]] $faults

  # Test, reset and AXI clock pins on the south edge beside the AXI pins
  set test_pins {}
  foreach pattern {clk_axi rst_n test_mode scan_en scan_in* scan_out*} {
    lappend test_pins {*}[port_pins $pattern]
  }
  set faults [off_edge $test_pins south]
  set distance [nearest $test_pins $axi_pins]
  if {$distance > $::beside_um * $::dbu} {
    lappend faults [format "the test pins stand %.2f um from the AXI pins" [um $distance]]
  }
  report "pins test" [expr {[llength $faults] == 0}] [format "%d pins on the south edge, %.2f um from the AXI pins (at most %.0f um)" \
    [expr {[llength $test_pins] / 2}] [um $distance] $::beside_um] $faults

  # Every signal port in a group
  set faults {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {![dict exists $::sided_ports [$bterm getName]]} {
      lappend faults "[$bterm getName] has no side"
    }
  }
  report "pins all sided" [expr {[llength $faults] == 0}] "[dict size $::sided_ports] of $count signal ports" $faults
}

# Check the routing layers
# Signal pins and wires stay at or below the limits' top layer; supply shapes at or below the supply top layer.
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "no routing layer $name"
  }
  return [$layer getRoutingLevel]
}

proc shape_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}

proc special_box_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

proc check_routing_layers {} {
  set faults {}
  set limit_layer [limits_routing top_layer]
  set supply_layer [limits_routing top_supply_layer]
  set top [layer_level $limit_layer]
  set supply_top [layer_level $supply_layer]
  set signal_layers [setting SIGNAL_LAYERS]
  if {![regexp {^(\S+)-(\S+)$} $signal_layers -> bottom_name top_name]} {
    error "SIGNAL_LAYERS $signal_layers is no range"
  }
  if {[layer_level $top_name] != $top} {
    lappend faults "the flow routes signals up to $top_name, the limits up to $limit_layer"
  }

  # Pins
  set pins 0
  foreach bterm [$::block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getRoutingLevel] > ($supply ? $supply_top : $top)} {
          lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  # Wires and special wires
  set wire_shapes 0
  set special_shapes 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $supply_top : $top}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        incr wire_shapes
        if {[shape_level $shape] > $limit} {
          lappend faults "wire of [$net getName] above level $limit"
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        incr special_shapes
        if {[special_box_level $sbox] > $limit} {
          lappend faults "special wire of [$net getName] above level $limit"
        }
      }
    }
  }
  report "routing layers" [expr {[llength $faults] == 0}] \
    "signals up to $top_name (SIGNAL_LAYERS $signal_layers) against $limit_layer, supplies up to $supply_layer; $pins pin shapes, $wire_shapes wire shapes, $special_shapes special wire shapes" $faults
}

# Trace a pin back to the port that drives it
# The trace passes buffers, inverters and clock gates, whose clock pin is CLK; any other cell ends it.
proc driving_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next [$inst findITerm CLK]
    if {[regexp $::flop_pattern [$master getName]]} {
      return "register [$inst getName]"
    }
    if {$next eq "NULL"} {
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1} {
        return "cell [$inst getName] ([$master getName])"
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return "undriven"
}

# Find the scan sinks that a net reaches through buffers and inverters
# A sink is a scan data pin or the gate in front of a scan output.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
        lappend sinks [list out $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $::scan_cell && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {[dict exists $::scan_out_gate $inst]} {
        lappend sinks [list out [dict get $::scan_out_gate $inst]]
      } elseif {[$master isBlock] || [regexp $::flop_pattern [$master getName]]} {
        continue
      } else {
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
          }
        }
        if {$inputs == 1} {
          lappend nets {*}$outputs
        }
      }
    }
  }
  return $sinks
}

# Find the gate in front of each scan output
proc find_scan_out_gates {} {
  set ::scan_out_gate [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set inputs [input_pins $inst]
      if {[llength $inputs] != 1 || [regexp $::flop_pattern [[$inst getMaster] getName]]} {
        if {![regexp $::flop_pattern [[$inst getMaster] getName]]} {
          dict set ::scan_out_gate $inst $port
        }
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
}

# Trace the scan chains from the scan inputs
proc trace_chains {} {
  set ::flop_pattern {^sg13g2_s?df}
  find_scan_out_gates
  set ::chains [dict create]
  set ::chain_faults {}
  set ::in_chain [dict create]
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
      continue
    }
    set flops {}
    set net [$bterm getNet]
    set end ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        lappend ::chain_faults "scan_in\[$port\]: after [llength $flops] flops the chain reaches [llength $sinks] scan pins"
        break
      }
      lassign [lindex $sinks 0] kind target
      if {$kind eq "out"} {
        set end $target
        break
      }
      if {[dict exists $::in_chain $target]} {
        lappend ::chain_faults "[$target getName] is reached twice"
        break
      }
      dict set ::in_chain $target $port
      lappend flops $target
      set q [$target findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        lappend ::chain_faults "[$target getName] drives nothing from Q"
        break
      }
    }
    if {$end ne "" && $end != $port} {
      lappend ::chain_faults "scan_in\[$port\] ends at scan_out\[$end\]"
    }
    dict set ::chains $port [dict create flops $flops end $end]
  }
}

# Check the chain count
proc check_scan_count {} {
  set target 0
  foreach {clock count} $::scan_chains {
    incr target $count
  }
  set complete 0
  foreach port [dict keys $::chains] {
    if {[dict get $::chains $port end] ne ""} {
      incr complete
    }
  }
  set passed [expr {$complete == $target && [dict size $::chains] == $target && [llength $::chain_faults] == 0}]
  report "scan chains" $passed "$complete complete chains from [dict size $::chains] scan inputs (target $target)" $::chain_faults
}

# Check that each chain keeps to one clock domain
proc check_scan_domains {} {
  set faults {}
  set per_domain [dict create]
  set ::chain_domain [dict create]
  foreach port [lsort -integer [dict keys $::chains]] {
    set domains [dict create]
    foreach flop [dict get $::chains $port flops] {
      dict incr domains [driving_port [$flop findITerm CLK]]
    }
    if {[dict size $domains] != 1} {
      lappend faults "chain $port spans [join [dict keys $domains] {, }]"
      continue
    }
    set domain [lindex [dict keys $domains] 0]
    dict set ::chain_domain $port $domain
    dict incr per_domain $domain
  }
  set figure {}
  foreach {clock count} $::scan_chains {
    set found [expr {[dict exists $per_domain $clock] ? [dict get $per_domain $clock] : 0}]
    lappend figure "$clock $found (target $count)"
    if {$found != $count} {
      lappend faults "$clock has $found chains, target $count"
    }
  }
  foreach domain [dict keys $per_domain] {
    if {![dict exists $::scan_chains $domain]} {
      lappend faults "[dict get $per_domain $domain] chains on $domain"
    }
  }
  report "scan domains" [expr {[llength $faults] == 0}] [join $figure {, }] $faults
}

# Check the chain lengths within each domain
proc check_scan_lengths {} {
  set faults {}
  set figure {}
  foreach {clock count} $::scan_chains {
    set lengths {}
    foreach port [lsort -integer [dict keys $::chain_domain]] {
      if {[dict get $::chain_domain $port] eq $clock} {
        lappend lengths [llength [dict get $::chains $port flops]]
      }
    }
    if {[llength $lengths] == 0} {
      lappend faults "$clock has no chain"
      continue
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
    lappend figure [format "%s %s (%.1f%%)" $clock [join $lengths /] [expr {100 * $spread}]]
    if {$spread > $::scan_length_spread} {
      lappend faults [format "%s chains differ by %.1f%%" $clock [expr {100 * $spread}]]
    }
  }
  report "scan lengths" [expr {[llength $faults] == 0}] "[join $figure {, }]; at most [expr {round(100 * $::scan_length_spread)}]%" $faults
}

# Tell whether a pin's net is driven by a tie cell alone
proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      lappend drivers [$net_iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    return 0
  }
  set driver [lindex $drivers 0]
  return [expr {![[$driver getMaster] isBlock] && [llength [input_pins $driver]] == 0}]
}

# Spare flops stay out of the chains, but only with clock, scan enable and scan data tied off.
proc tied_off_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {CLK SCE SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![tied_off $iterm]} {
      return 0
    }
  }
  return 1
}

# Check that every flop is a scan flop in a chain
proc check_scan_coverage {} {
  set faults {}
  set scan_flops 0
  set spare_flops 0
  set plain_flops 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $::scan_cell} {
      incr scan_flops
      if {[dict exists $::in_chain $inst]} {
        continue
      }
      if {[tied_off_spare $inst]} {
        incr spare_flops
      } else {
        lappend faults "[$inst getName] is in no chain"
      }
    } elseif {[regexp $::flop_pattern $name] || [regexp {^sg13g2_dl[hl]} $name]} {
      incr plain_flops
      lappend faults "[$inst getName] is a $name"
    }
  }
  report "scan coverage" [expr {[llength $faults] == 0}] \
    "[dict size $::in_chain] of $scan_flops $::scan_cell in chains, $plain_flops other registers; tied-off spare flops left out: $spare_flops" $faults
}

# Check the chain ends
proc check_scan_ends {} {
  set faults {}
  set ends {}
  foreach port [lsort -integer [dict keys $::chains]] {
    set flops [dict get $::chains $port flops]
    if {[llength $flops] == 0} {
      lappend faults "chain $port is empty"
      continue
    }
    set last [[lindex $flops end] getName]
    lappend ends $last
    if {[regexp $::first_stage_pattern $last]} {
      lappend faults "chain $port ends on the first stage $last"
    }
  }
  report "scan ends" [expr {[llength $faults] == 0}] "[llength $ends] chain ends, none may be a synchroniser first stage (*stage1_q)" $faults
}

# Check that scan_en reaches every scan enable
proc check_scan_enable {} {
  set faults {}
  set reached 0
  set total 0
  set spare_flops 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_cell} {
      continue
    }
    if {![dict exists $::in_chain $inst] && [tied_off_spare $inst]} {
      incr spare_flops
      continue
    }
    incr total
    set port [driving_port [$inst findITerm SCE]]
    if {$port eq "scan_en"} {
      incr reached
    } else {
      lappend faults "[$inst getName] SCE comes from $port"
    }
  }
  report "scan enable" [expr {[llength $faults] == 0 && $total > 0}] "$reached of $total scan enables on scan_en; tied-off spare flops left out: $spare_flops" $faults
}

# Hold the flow's settings to the targets
proc check_settings {} {
  set faults {}
  if {[setting TARGET_UTILISATION] != $::target_utilisation} {
    lappend faults "TARGET_UTILISATION [setting TARGET_UTILISATION], target $::target_utilisation"
  }
  if {[setting MACRO_HALO] < $::halo_um} {
    lappend faults "MACRO_HALO [setting MACRO_HALO] um, target $::halo_um um"
  }
  if {[setting MACRO_CHANNEL] < $::channel_um} {
    lappend faults "MACRO_CHANNEL [setting MACRO_CHANNEL] um, target $::channel_um um"
  }
  if {[setting SCAN_CELL] ne $::scan_cell} {
    lappend faults "SCAN_CELL [setting SCAN_CELL], target $::scan_cell"
  }
  set chains [lmap entry [setting SCAN_CHAINS] {split $entry :}]
  if {[join $chains] ne $::scan_chains} {
    lappend faults "SCAN_CHAINS [setting SCAN_CHAINS], target $::scan_chains"
  }
  set design_file [setting DESIGN_JSON]
  if {[catch {open $design_file} file]} {
    error "cannot read $design_file"
  }
  set design [read $file]
  close $file
  if {![regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
    error "no macros in $design_file"
  }
  set macros [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {set name}]
  if {[setting SRAM_NAME] ni $macros} {
    lappend faults "SRAM_NAME [setting SRAM_NAME], design file [join $macros {, }]"
  }
  set ratio [expr {double([setting DIE_WIDTH]) / [setting DIE_HEIGHT]}]
  if {abs($ratio - 1.5) > 1e-6} {
    lappend faults "DIE_WIDTH / DIE_HEIGHT $ratio, target 3:2"
  }
  report settings [expr {[llength $faults] == 0}] \
    "TARGET_UTILISATION [setting TARGET_UTILISATION], MACRO_HALO [setting MACRO_HALO], MACRO_CHANNEL [setting MACRO_CHANNEL], SCAN_CELL [setting SCAN_CELL], SCAN_CHAINS [setting SCAN_CHAINS], DIE [setting DIE_WIDTH] x [setting DIE_HEIGHT], SRAM_NAME [setting SRAM_NAME]" $faults
}

# Run the checks
# A check that cannot read its input ends the run with a failure.
if {[catch {
  read_design
  check_settings
  check_outline
  find_core
  check_utilisation
  check_notch
  find_macros
  check_macros_in_die
  check_macro_pin_edges
  check_macro_channels
  check_macro_halos
  check_macro_arms
  check_pins
  check_routing_layers
  trace_chains
  check_scan_count
  check_scan_domains
  check_scan_lengths
  check_scan_coverage
  check_scan_ends
  check_scan_enable
} message]} {
  puts "FAIL floorplan check could not run: $message"
  exit 2
}
puts "floorplan check: $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
