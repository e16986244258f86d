# Clock trunk check

# Targets
# Link and pixel clock trunks, from the clock pin to the first buffer level, at least twice the minimum width
# and spacing, on Metal4 or Metal5.
set trunk_clocks {clk_link clk_pix}
set trunk_layers {Metal4 Metal5}
set rule_factor 2.0
# Wires below Metal4, and narrower wires on Metal4 and Metal5, are allowed only for pin access: inside this
# distance of a pin of the net, enough for the via stack from the pin to the trunk layers and its jogs.
set pin_access_um 1.0
# Neighbours within this distance of a trunk wire are measured.
set search_um 5.0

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

proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return [format "(%.2f %.2f) (%.2f %.2f)" [um $x1] [um $y1] [um $x2] [um $y2]]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc bloat {box amount} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]]
}

proc inside {box outer} {
  lassign $box x1 y1 x2 y2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2}]
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Edge-to-edge distance of two boxes, zero where they touch
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {hypot($dx, $dy)}]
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

# Hold the flow's trunk settings to the targets
proc check_settings {} {
  set faults {}
  foreach clock $::trunk_clocks {
    if {$clock ni [setting TRUNK_CLOCKS]} {
      lappend faults "TRUNK_CLOCKS lacks $clock"
    }
  }
  set rule_layers [split [setting TRUNK_NDR_LAYERS] :]
  foreach layer $::trunk_layers {
    if {$layer ni $rule_layers} {
      lappend faults "TRUNK_NDR_LAYERS [setting TRUNK_NDR_LAYERS] lacks $layer"
    }
  }
  report settings [expr {[llength $faults] == 0}] "TRUNK_CLOCKS [setting TRUNK_CLOCKS], TRUNK_NDR_LAYERS [setting TRUNK_NDR_LAYERS]" $faults
}

# Find the trunk of a clock
# The cell on the port's net is the tree's root; the first buffer level is what the root drives. The trunk is
# the port's net and the root's output net, up to the inputs of the first level. Antenna diodes are no buffers.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc trunk_nets {clock} {
  set bterm [$::block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no port $clock"
  }
  set port_net [$bterm getNet]
  set nets [list $port_net]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# Boxes of a net's pins, grown by the pin access distance
# A cell pin's box spans all its shapes, since the access wire may cross between them.
proc pin_zones {net} {
  set zones {}
  set grow [expr {round($::pin_access_um * $::dbu)}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend zones [bloat [box_of [$bpin getBBox]] $grow]
    }
  }
  foreach iterm [$net getITerms] {
    lappend zones [bloat [box_of [$iterm getBBox]] $grow]
  }
  return $zones
}

proc in_zone {box zones} {
  foreach zone $zones {
    if {[inside $box $zone]} {
      return 1
    }
  }
  return 0
}

# List the routed shapes of a net: {kind layer box} with kind wire or via, and for vias the lower layer
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point x]
        set y [$point y]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list via [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] [[$via getBottomLayer] getName]]
          }
        }
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getName] [box_of $shape] ""]
      }
    }
  }
  return $shapes
}

# Layers below, among and above the trunk layers
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Check the rule of each trunk net
proc rule_faults {nets} {
  set faults {}
  set figures {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      lappend faults "[$net getName] has no non-default rule"
      continue
    }
    foreach layer_name $::trunk_layers {
      set layer [$::tech findLayer $layer_name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        lappend faults "[$net getName]: rule [$rule getName] has no $layer_name entry"
        continue
      }
      set width [$layer_rule getWidth]
      set spacing [$layer_rule getSpacing]
      set need_width [expr {$::rule_factor * [$layer getWidth]}]
      set need_spacing [expr {$::rule_factor * [$layer getSpacing]}]
      lappend figures [format "%s %.2f/%.2f um" $layer_name [um $width] [um $spacing]]
      if {$width < $need_width} {
        lappend faults [format "%s: rule %s %s width %.3f um, needs %.3f" [$net getName] [$rule getName] $layer_name [um $width] [um $need_width]]
      }
      if {$spacing < $need_spacing} {
        lappend faults [format "%s: rule %s %s spacing %.3f um, needs %.3f" [$net getName] [$rule getName] $layer_name [um $spacing] [um $need_spacing]]
      }
    }
  }
  return [list $faults [lsort -unique $figures]]
}

# Sort the trunk's shapes into trunk wires, pin access and faults
proc judge_shapes {nets} {
  set low [tcl::mathfunc::min {*}[lmap name $::trunk_layers {layer_number $name}]]
  set high [tcl::mathfunc::max {*}[lmap name $::trunk_layers {layer_number $name}]]
  set trunk {}
  set access {}
  set layer_faults {}
  set width_faults {}
  set lengths [dict create]
  set least_width ""
  foreach net $nets {
    set zones [pin_zones $net]
    set shapes [net_shapes $net]
    if {[llength $shapes] == 0} {
      lappend layer_faults "[$net getName] is not routed"
    }
    foreach shape $shapes {
      lassign $shape kind layer_name box below
      set level [layer_number $layer_name]
      set name [$net getName]
      if {$kind eq "via"} {
        if {[layer_number $below] < $low && ![in_zone $box $zones]} {
          lappend layer_faults "$name: via from $below at [box_text $box], away from the pins"
        } elseif {$level > $high} {
          lappend layer_faults "$name: via to $layer_name at [box_text $box]"
        }
        continue
      }
      lassign $box x1 y1 x2 y2
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set length [expr {max($x2 - $x1, $y2 - $y1) - $width}]
      set need [expr {$::rule_factor * [[$::tech findLayer $layer_name] getWidth]}]
      set on_trunk_layer [expr {$level >= $low && $level <= $high}]
      set access_wire [expr {!($on_trunk_layer && $width >= $need) && [in_zone $box $zones]}]
      if {$on_trunk_layer && !$access_wire && ($least_width eq "" || $width < $least_width)} {
        set least_width $width
      }
      if {$on_trunk_layer && $width >= $need} {
        lappend trunk [list $net $layer_name $box]
        dict incr lengths "$name $layer_name" $length
      } elseif {$access_wire} {
        lappend access [list $net $layer_name $box]
      } elseif {$level < $low || $level > $high} {
        lappend layer_faults [format "%s: %s wire %.2f um long at %s, away from the pins" $name $layer_name [um $length] [box_text $box]]
      } else {
        lappend width_faults [format "%s: %s wire %.3f um wide (needs %.3f), %.2f um long at %s" $name $layer_name \
          [um $width] [um $need] [um $length] [box_text $box]]
      }
    }
  }
  return [list $trunk $access $layer_faults $width_faults $lengths $least_width]
}

# Collect the shapes of other nets, macros and supplies on the trunk layers near the trunk
proc neighbour_shapes {trunk_nets region} {
  set found {}
  set names [lmap net $trunk_nets {$net getName}]
  foreach net [$::block getNets] {
    if {[$net getName] in $names} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![touches [box_of $sbox] $region]} {
            continue
          }
          set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
          foreach box $boxes {
            set layer [$box getTechLayer]
            if {[$layer getName] in $::trunk_layers && [touches [box_of $box] $region]} {
              lappend found [list [$net getName] [$layer getName] [box_of $box]]
            }
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || ![touches [box_of [$wire getBBox]] $region]} {
      continue
    }
    foreach shape [net_shapes $net] {
      lassign $shape kind layer_name box
      if {$layer_name in $::trunk_layers && [touches $box $region]} {
        lappend found [list [$net getName] $layer_name $box]
      }
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![touches [box_of [$inst getBBox]] $region]} {
      continue
    }
    set transform [$inst getTransform]
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend geometry {*}[$mpin getGeometry]
      }
    }
    foreach box $geometry {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::trunk_layers} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      if {[touches [box_of $rect] $region]} {
        lappend found [list "[$inst getName] (macro)" [$layer getName] [box_of $rect]]
      }
    }
  }
  return $found
}

# Measure the spacing from each trunk wire to its nearest neighbour on the same layer
proc measure_spacing {nets trunk} {
  set search [expr {round($::search_um * $::dbu)}]
  set region {}
  foreach item $trunk {
    lassign $item net layer box
    set grown [bloat $box $search]
    if {$region eq ""} {
      set region $grown
    } else {
      lassign $region rx1 ry1 rx2 ry2
      lassign $grown gx1 gy1 gx2 gy2
      set region [list [expr {min($rx1, $gx1)}] [expr {min($ry1, $gy1)}] [expr {max($rx2, $gx2)}] [expr {max($ry2, $gy2)}]]
    }
  }
  if {$region eq ""} {
    return {}
  }
  set neighbours [neighbour_shapes $nets $region]
  set least ""
  set faults {}
  foreach item $trunk {
    lassign $item net layer box
    set need [expr {$::rule_factor * [[$::tech findLayer $layer] getSpacing]}]
    set grown [bloat $box $search]
    foreach neighbour $neighbours {
      lassign $neighbour other other_layer other_box
      if {$other_layer ne $layer || ![touches $other_box $grown]} {
        continue
      }
      set distance [gap $box $other_box]
      if {$least eq "" || $distance < [lindex $least 0]} {
        set least [list $distance $other $layer]
      }
      if {$distance < $need} {
        lappend faults [format "%s: %s %.3f um from %s (needs %.3f) at %s" [$net getName] $layer [um $distance] $other [um $need] [box_text $box]]
      }
    }
  }
  return [list $least [lsort -unique $faults]]
}

# Check one clock's trunk
proc check_trunk {clock} {
  set nets [trunk_nets $clock]
  set names [lmap net $nets {$net getName}]
  puts "Trunk of $clock: [join $names {, }]"

  lassign [rule_faults $nets] faults figures
  set rule_names [lsort -unique [lmap net $nets {expr {[$net getNonDefaultRule] eq "NULL" ? "none" : [[$net getNonDefaultRule] getName]}}]]
  report "trunk $clock rule" [expr {[llength $faults] == 0}] "[join $rule_names {, }]: [join $figures {, }] width/spacing" $faults

  lassign [judge_shapes $nets] trunk access layer_faults width_faults lengths least_width
  set length_text [join [lmap {key length} $lengths {format "%s %.1f um" $key [um $length]}] ", "]
  report "trunk $clock layers" [expr {[llength $layer_faults] == 0}] \
    "trunk wires $length_text; [llength $access] pin access shapes" $layer_faults
  set width_text [expr {$least_width eq "" ? "no wire on the trunk layers" : [format "least width on the trunk layers, pin access aside, %.3f um" [um $least_width]]}]
  report "trunk $clock width" [expr {[llength $width_faults] == 0 && $least_width ne ""}] $width_text $width_faults

  lassign [measure_spacing $nets $trunk] least spacing_faults
  if {$least eq ""} {
    set spacing_text "no neighbour within [format %.1f $::search_um] um"
  } else {
    lassign $least distance other layer
    set spacing_text [format "least spacing %.3f um, to %s on %s" [um $distance] $other $layer]
  }
  report "trunk $clock spacing" [expr {[llength $spacing_faults] == 0}] $spacing_text $spacing_faults
}

# Report insertion delay and skew
# They are read only when the libraries, constraints and extraction rules are given, and judge nothing.
proc report_timing_figures {} {
  foreach name {SLOW_LIBS SDC_FILE RC_FILE RCX_RULES CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "Insertion delay and skew: not read ($name not given)"
      return
    }
  }
  if {[catch {
    foreach lib $::env(SLOW_LIBS) {
      read_liberty $lib
    }
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(RC_FILE)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
    foreach clock $::trunk_clocks {
      with_output_to_variable text {report_clock_latency -clock $clock}
      if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text -> early late] ||
          ![regexp -line {^\s+([-0-9.]+) skew$} $text -> skew]} {
        error "no latency reported for $clock"
      }
      puts [format "Insertion delay of %s, slow corner, functional constraints: earliest sink %.3f ns, latest %.3f ns, skew %.3f ns" $clock $early $late $skew]
    }
  } message]} {
    puts "Insertion delay and skew: not read ($message)"
  }
}

# Run the checks
# A check that cannot read its input ends the run with a failure.
if {[catch {
  read_design
  check_settings
  foreach clock $trunk_clocks {
    check_trunk $clock
  }
} message]} {
  puts "FAIL clock trunk check could not run: $message"
  exit 2
}
report_timing_figures
puts "clock trunk check: $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
