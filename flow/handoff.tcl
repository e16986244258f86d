# Hand-off views

set top $::env(DESIGN_TOP)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set work $out/work
set lef_file $out/$top.lef
set outline_file $out/$top.outline.def
set_thread_count $::env(THREADS)

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Test whether a box reaches into the notch
proc in_notch {x1 y1 x2 y2} {
  lassign $::notch nx1 ny1 nx2 ny2
  return [expr {$x2 > $nx1 && $y2 > $ny1 && $x1 < $nx2 && $y1 < $ny2}]
}

# Test whether any shape of a routed wire reaches into the notch
# Only wires whose bounding box does are walked: a net that turns round the inner corner has one.
proc wire_in_notch {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      return 1
    }
  }
  return 0
}

# Read a netlist on the kit's views and one corner's libraries
proc read_corner {netlist} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $::env(DESIGN_TOP)
}

# Worst slack of the paths that the options select, in ns, or none
# With outputs set to skip, paths that end at an output port are passed over. A group lists one path for each
# port, so a list one longer than the outputs holds the group's worst other path.
proc worst_slack {side outputs args} {
  set count [expr {$outputs eq "skip" ? [llength [all_outputs]] + 1 : 1}]
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
    if {$outputs eq "skip" && [[$end pin] is_top_level_port]} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

# Worst slack at each endpoint of the paths that the options select, in ns, keyed by a label and the endpoint
# With outputs set to skip, output ports are passed over.
proc endpoint_slacks {side label outputs args} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    if {$outputs eq "skip" && [[$end pin] is_top_level_port]} {
      continue
    }
    set name "$label [get_full_name [$end pin]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Clocks, worst slacks, the timing at each port, and what check_setup finds
# The worst slack is taken over every path but those from an input port to an output port, and then over the
# paths from inputs, from registers to outputs and from inputs to outputs. Each endpoint of a path from an input
# gives its worst slack from the inputs, and each output port its worst slack from the registers.
proc timing_figures {} {
  set figures {}
  set outputs [all_outputs]
  foreach {side check} {max setup min hold} {
    set slacks [endpoint_slacks $side ${check}_to keep -from [all_registers] -to $outputs]
    set output_worst none
    if {[dict size $slacks] > 0} {
      set output_worst [format %.4f [tcl::mathfunc::min {*}[dict values $slacks]]]
    }
    set found [lsearch -all -inline -not [list [worst_slack $side skip] $output_worst] none]
    set worst none
    if {[llength $found] > 0} {
      set worst [format %.4f [tcl::mathfunc::min {*}$found]]
    }
    lappend figures $check $worst input_$check [worst_slack $side skip -from [all_inputs]] output_$check $output_worst \
      feedthrough_$check [worst_slack $side keep -from [all_inputs] -to $outputs]
    dict for {name slack} $slacks {
      lappend figures $name [format %.4f $slack]
    }
    dict for {name slack} [endpoint_slacks $side ${check}_from_inputs skip -from [all_inputs]] {
      lappend figures $name [format %.4f $slack]
    }
  }

  # A generated clock's period is known once the timing is updated.
  set clocks [lsort [lmap clock [all_clocks] {format %s/%.3f [get_name $clock] [get_property $clock period]}]]
  lappend figures clocks [join $clocks ,]

  # List the ports and endpoints that check_setup finds unconstrained
  sta::redirect_string_begin
  check_setup -verbose
  set findings [lsearch -all -inline -not [split [sta::redirect_string_end] "\n"] {}]
  return [list $figures $findings]
}

# Read the L and the overlap layer from the layout
# The floorplan keeps the notch corner in the block's properties.
proc read_outline {} {
  global block tech dbu width height notch arms corners overlap_layer
  read_db $::env(FINAL_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set notch_x [[odb::dbIntProperty_find $block notch_x] getValue]
  set notch_y [[odb::dbIntProperty_find $block notch_y] getValue]
  set notch [list $notch_x $notch_y $width $height]
  set arms [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
  set corners [[$block getDieAreaPolygon] getPoints]
  set l_corners [list {0 0} [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]
  if {[lsort $corners] ne [lsort $l_corners]} {
    utl::error FLW 206 "The die outline [join $corners {, }] is not the L with its notch at [microns $notch_x], [microns $notch_y]."
  }
  puts "Outline: L of [microns $width] x [microns $height] um, notch from [microns $notch_x], [microns $notch_y] um"

  set overlap_layer ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} {
      set overlap_layer [$layer getName]
    }
  }
  if {$overlap_layer eq ""} {
    utl::error FLW 207 "The technology LEF has no layer of type OVERLAP for the L outline."
  }
}

switch $view {
  sdc {
    # Copy the mode's constraints without the port drivers
    # write_timing_model counts a port's driving cell into every arc, and the drivers name cells of the
    # slow library, so the views are timed from undriven ports and the chip applies its own drivers.
    set source [open $::env(HANDOFF_SDC) r]
    set lines [split [read $source] "\n"]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set removed [expr {[llength $lines] - [llength $kept]}]
    if {$removed == 0} {
      utl::error FLW 201 "$::env(HANDOFF_SDC) has no set_driving_cell line to remove."
    }
    set target [open $::env(HANDOFF_TIMING_SDC) w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    puts "Wrote $::env(HANDOFF_TIMING_SDC): $removed set_driving_cell lines removed"
  }

  lef {
    read_outline

    # Write the abstract, then give it the L's obstructions
    # The written abstract obstructs the notch, which the chip's PCS needs, and TopMetal2, which is the
    # chip's. Its pins stay; every obstruction is replaced by the two arms of the L on the overlap layer and
    # on each obstructed layer.
    set raw_file $work/$top.raw.lef
    write_abstract_lef $raw_file
    set channel [open $raw_file r]
    set text [read $channel]
    close $channel
    set macro_end [string first "\nEND $top\n" $text]
    if {$macro_end < 0} {
      utl::error FLW 208 "$raw_file has no end of macro $top."
    }
    set obstruction_start [string first "\n  OBS\n" $text]
    if {$obstruction_start < 0 || $obstruction_start > $macro_end} {
      set obstruction_start $macro_end
    }
    set obstructions "\n  OBS\n"
    foreach layer_name [concat $overlap_layer $::env(ABSTRACT_OBSTRUCTED_LAYERS)] {
      append obstructions "    LAYER $layer_name ;\n"
      foreach arm $arms {
        append obstructions "      RECT [join [lmap value $arm {microns $value}]] ;\n"
      }
    }
    append obstructions "  END"
    set channel [open $lef_file w]
    puts -nonewline $channel "[string range $text 0 [expr {$obstruction_start - 1}]]$obstructions[string range $text $macro_end end]"
    close $channel
    puts "Wrote $lef_file"

    # Write the L outline as a DEF
    set channel [open $outline_file w]
    puts $channel "VERSION 5.8 ;"
    puts $channel "DIVIDERCHAR \"/\" ;"
    puts $channel "BUSBITCHARS \"\[\]\" ;"
    puts $channel "DESIGN $top ;"
    puts $channel "UNITS DISTANCE MICRONS $dbu ;"
    puts $channel "DIEAREA [join [lmap corner $corners {format "( %d %d )" {*}$corner}]] ;"
    puts $channel "END DESIGN"
    close $channel
    puts "Wrote $outline_file"
  }

  abstract {
    read_outline

    # Read the abstract back beside the layout
    read_lef -library $lef_file
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      utl::error FLW 202 "$lef_file holds no macro $top."
    }

    # Compare its size with the die
    set size [format "%s x %s um" [microns [$master getWidth]] [microns [$master getHeight]]]
    set die_size [format "%s x %s um" [microns $width] [microns $height]]
    if {$size ne $die_size} {
      utl::error FLW 203 "Abstract size $size differs from the die, $die_size."
    }
    puts "Abstract size $size, die $die_size"

    # Compare the outline DEF with the die
    set channel [open $outline_file r]
    set text [read $channel]
    close $channel
    if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> points]} {
      utl::error FLW 213 "$outline_file has no DIEAREA."
    }
    set outline_corners [lmap {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {list $x $y}]
    if {[lsort $outline_corners] ne [lsort $corners]} {
      utl::error FLW 214 "$outline_file outlines [join $outline_corners {, }], the die [join $corners {, }]."
    }
    puts "Outline DEF: the die's [llength $corners] corners"

    # Compare each pin's layers and shape count with the block's
    set faults 0
    set signal_pins 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        puts "Pin $name: missing from the abstract"
        incr faults
        continue
      }
      set block_shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend block_shapes [[$box getTechLayer] getName]
        }
      }
      set abstract_shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend abstract_shapes [[$box getTechLayer] getName]
        }
      }
      if {[lsort $block_shapes] ne [lsort $abstract_shapes]} {
        puts "Pin $name: layers [lsort -unique $abstract_shapes] in the abstract, [lsort -unique $block_shapes] in the block"
        incr faults
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        puts "Pin $name: [llength $abstract_shapes] shapes on [lsort -unique $abstract_shapes]"
      } else {
        incr signal_pins
      }
    }
    set abstract_count [llength [$master getMTerms]]
    set block_count [llength [$block getBTerms]]
    if {$abstract_count != $block_count} {
      puts "The abstract has $abstract_count pins, the block $block_count"
      incr faults
    }
    puts "Abstract pins: $signal_pins signal pins and [expr {$block_count - $signal_pins}] supply pins checked against the block"

    # Compare the obstructions with the L
    # Each obstructed layer and the overlap layer hold exactly the two arms; no other layer holds any.
    set obstructed [dict create]
    foreach box [$master getObstructions] {
      dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer_name [concat $overlap_layer $::env(ABSTRACT_OBSTRUCTED_LAYERS)] {
      set boxes [expr {[dict exists $obstructed $layer_name] ? [dict get $obstructed $layer_name] : {}}]
      if {[lsort $boxes] ne [lsort $arms]} {
        puts "Obstructions on $layer_name: [llength $boxes] boxes, not the two arms of the L"
        incr faults
      }
    }
    foreach layer_name [dict keys $obstructed] {
      if {$layer_name ni [concat $overlap_layer $::env(ABSTRACT_OBSTRUCTED_LAYERS)]} {
        puts "Obstructions on $layer_name: [llength [dict get $obstructed $layer_name]] boxes on a layer left to the chip"
        incr faults
      }
      foreach box [dict get $obstructed $layer_name] {
        if {[in_notch {*}$box]} {
          puts "Obstruction on $layer_name reaches into the notch: [lmap value $box {microns $value}]"
          incr faults
        }
      }
    }
    puts "Obstructions: the two arms of the L on $overlap_layer and [llength $::env(ABSTRACT_OBSTRUCTED_LAYERS)] layers; none on $::env(ABSTRACT_FREE_LAYERS)"

    # Check that the layout stays in the L
    # Cells, macros, supply shapes, routed wires and pins; the notch's own routing blockages aside.
    set notch_shapes 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        puts "Instance [$inst getName] reaches into the notch"
        incr notch_shapes
      }
    }
    set free_shapes {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]] && [wire_in_notch $wire]} {
          puts "Wire of [$net getName] reaches into the notch"
          incr notch_shapes
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            puts "Supply shape of [$net getName] reaches into the notch"
            incr notch_shapes
          }
          if {![$box isVia] && [[$box getTechLayer] getName] in $::env(ABSTRACT_FREE_LAYERS)} {
            lappend free_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set free_pins {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            puts "Pin [$bterm getName] reaches into the notch"
            incr notch_shapes
          }
          if {[[$box getTechLayer] getName] in $::env(ABSTRACT_FREE_LAYERS)} {
            lappend free_pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    puts "Layout shapes in the notch: $notch_shapes"
    incr faults $notch_shapes

    # Check that the block's shapes on the chip's layers are its supply pins alone
    if {[lsort $free_shapes] ne [lsort $free_pins]} {
      puts "Shapes on $::env(ABSTRACT_FREE_LAYERS): [llength $free_shapes] in the layout, [llength $free_pins] of them pins expected"
      incr faults
    }
    puts "Shapes on $::env(ABSTRACT_FREE_LAYERS): [llength $free_shapes], each a supply pin"

    # List the taps
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts [format "Tap %s: %s, x %s to %s, y %s to %s um, %s x %s um" [$bterm getName] [[$box getTechLayer] getName] \
            [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
            [microns [$box getDX]] [microns [$box getDY]]]
        }
      }
    }

    if {$faults > 0} {
      utl::error FLW 204 "$faults faults in $lef_file against the layout."
    }
    puts "Abstract and outline match the layout"
  }

  check {
    set faults 0

    # Check that every view is there
    set views [list $lef_file $outline_file $out/$top.gds $out/$top.v]
    foreach mode $::env(HANDOFF_MODES) {
      foreach corner $::env(HANDOFF_CORNERS) {
        lappend views $out/${top}_${mode}_$corner.lib $out/${top}_${mode}_$corner.sdc
      }
    }
    foreach corner $::env(HANDOFF_CORNERS) {
      lappend views $out/${top}_$corner.spef
    }
    foreach file_name $views {
      if {![file exists $file_name] || [file size $file_name] == 0} {
        puts "Missing view: $file_name"
        incr faults
      }
    }
    puts "Views present: [expr {[llength $views] - $faults}] of [llength $views]"
    if {$faults > 0} {
      utl::error FLW 209 "$faults hand-off views missing."
    }

    # Read the netlist on the kit's abstracts
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_verilog $out/$top.v
    link_design $top
    set netlist_pins [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
      dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
    }

    # Compare the abstract's signal pins with the netlist's ports
    read_lef -library $lef_file
    set master [[ord::get_db] findMaster $top]
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    set pin_faults 0
    dict for {name direction} $netlist_pins {
      if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $direction} {
        puts "  netlist port $name ($direction) not in the abstract as such"
        incr pin_faults
      }
    }
    dict for {name direction} $lef_pins {
      if {![dict exists $netlist_pins $name]} {
        puts "  abstract pin $name not in the netlist"
        incr pin_faults
      }
    }
    puts "Netlist: [dict size $netlist_pins] ports, abstract: [dict size $lef_pins] signal pins; $pin_faults differ"
    incr faults $pin_faults

    # Compare each timing view's pins and directions with the abstract's
    # The modes' views of one corner differ in their arcs by design, which the reader warns of for every arc.
    suppress_message STA 1111
    foreach mode $::env(HANDOFF_MODES) {
      foreach corner $::env(HANDOFF_CORNERS) {
        set library ${top}_${mode}_$corner
        read_liberty $out/$library.lib
        set lib_pins [dict create]
        foreach pin [get_lib_pins $library/$top/*] {
          # The reader also groups the bits of each bus into a port of its own.
          if {[$pin is_bus]} {
            continue
          }
          dict set lib_pins [get_name $pin] [get_property $pin direction]
        }
        set missing [lsort [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]]
        set extra [lsort [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]]
        set turned [lsort [lmap name [dict keys $lef_pins] {
          expr {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne [dict get $lef_pins $name] ? $name : [continue]}
        }]]
        puts "$library: cell $top, [dict size $lib_pins] pins; [llength $missing] missing, [llength $extra] extra, [llength $turned] of other direction"
        foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
          if {[llength $names] > 0} {
            puts "  $label: $names"
          }
        }
        incr faults [expr {[llength $missing] + [llength $extra] + [llength $turned]}]
      }
    }

    # Check each view's corner and the order of its clock-to-output delays
    # Corners are taken from the least capacitance to the most. A view written with several corners loaded
    # takes the slow corner's clock-to-output at every corner.
    set by_scale [lsort -real -index 1 [lmap corner $::env(HANDOFF_CORNERS) scale $::env(HANDOFF_SCALES) {list $corner $scale}]]
    foreach mode $::env(HANDOFF_MODES) {
      set previous ""
      foreach corner [lmap entry $by_scale {lindex $entry 0}] {
        set channel [open $out/${top}_${mode}_$corner.lib r]
        set text [read $channel]
        close $channel
        regexp {_(\d)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees
        set voltage "$volts.$decimals"
        set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
        if {![regexp {nom_voltage : ([-0-9.]+);} $text -> lib_voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $text -> lib_temperature]
          || $lib_voltage != $voltage || $lib_temperature != $temperature} {
          puts "${top}_${mode}_$corner: not a view of $voltage V and $temperature C"
          incr faults
        }
        set delays [regexp -all -inline {timing_type : rising_edge;[^\}]*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text]
        set delays [lmap {match delay} $delays {set delay}]
        if {[llength $delays] == 0} {
          puts "${top}_${mode}_$corner: no clock-to-output arc"
          incr faults
          continue
        }
        set largest [tcl::mathfunc::max {*}$delays]
        puts [format "%s: %d clock-to-output arcs, largest %.3f ns at the smallest load" ${top}_${mode}_$corner [llength $delays] $largest]
        if {$previous ne "" && $largest <= $previous} {
          puts "  not slower than the corner before it"
          incr faults
        }
        set previous $largest
      }
    }

    # Check each corner's parasitics against the layout's ports and the nominal corner
    set typical ""
    foreach corner $::env(HANDOFF_CORNERS) scale $::env(HANDOFF_SCALES) {
      if {$scale == 1} {
        set typical $corner
      }
    }
    set spef_totals [dict create]
    foreach corner $::env(HANDOFF_CORNERS) scale $::env(HANDOFF_SCALES) {
      set channel [open $out/${top}_$corner.spef r]
      set text [read $channel]
      close $channel
      set nets [regexp -all -inline -line {^\*D_NET \S+ ([-0-9.e]+)$} $text]
      set totals [lmap {match total} $nets {set total}]
      set ports_section [regexp -inline {\*PORTS\n(.*?)\n\n} $text]
      set ports [regexp -all -line {^\S+ [IOB]$} [lindex $ports_section 1]]
      regexp -line {^\*DESIGN "(.*)"$} $text -> design
      dict set spef_totals $corner $totals
      puts "${top}_$corner.spef: design $design, [llength $totals] nets, $ports ports, capacitance factor $scale"
      if {$design ne $top || [llength $totals] == 0 || $ports != [dict size $netlist_pins]} {
        puts "  not the parasitics of the layout's [dict size $netlist_pins] ports"
        incr faults
      }
    }
    foreach corner $::env(HANDOFF_CORNERS) scale $::env(HANDOFF_SCALES) {
      set nominal [dict get $spef_totals $typical]
      set totals [dict get $spef_totals $corner]
      if {[llength $totals] != [llength $nominal]} {
        puts "${top}_$corner.spef: [llength $totals] nets against [llength $nominal] at $typical"
        incr faults
        continue
      }
      set off 0
      foreach total $totals nominal_total $nominal {
        if {$nominal_total > 1e-6 && abs($total / $nominal_total / $scale - 1) > 1e-3} {
          incr off
        }
      }
      if {$off > 0} {
        puts "${top}_$corner.spef: $off nets off the factor $scale against $typical"
        incr faults
      }
    }

    # List the clock arrivals that each session measured
    puts "Clock arrival at the flops' and SRAMs' clock pins (ns, from the undriven clock port):"
    puts [format "  %-6s %-16s %-9s %-6s %6s %8s %8s %8s" mode corner clock sinks pins earliest mean latest]
    foreach mode $::env(HANDOFF_MODES) {
      foreach corner $::env(HANDOFF_CORNERS) {
        set file_name $work/clocks_${mode}_$corner.txt
        if {![file exists $file_name]} {
          puts "  $mode $corner: no arrival report"
          incr faults
          continue
        }
        set channel [open $file_name r]
        foreach line [split [string trim [read $channel]] "\n"] {
          puts [format "  %-6s %-16s %-9s %-6s %6d %8.3f %8.3f %8.3f" $mode $corner {*}$line]
        }
        close $channel
      }
    }

    if {$faults > 0} {
      utl::error FLW 205 "$faults faults in the hand-off views."
    }
    puts "Hand-off views agree with the abstract, the netlist and each other"
  }

  timing {
    # Load one corner only
    # With several corners loaded, every view takes the slow corner's clock-to-output delays.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_db $::env(FINAL_DB)

    # Time the routed layout with the corner's parasitics
    # The port budgets of the constraints refer to the built clock trees.
    set clock_tree_built 1
    read_sdc $::env(HANDOFF_TIMING_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Measure each clock's arrival at its flops and at the SRAMs' clock pins
    # The earliest early and the latest late arrival of the rising edge, and the mean of the two over all pins.
    set channel [open $work/clocks_${mode}_$corner.txt w]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set figures [dict create]
      foreach pin [all_registers -clock $clock -clock_pins] {
        # An SRAM's clock pins are listed under each of its clocks.
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
          continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
          utl::error FLW 210 "No $clock arrival at [get_full_name $pin]."
        }
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_NAME) ? "sram" : "flops"}]
        if {![dict exists $figures $kind]} {
          dict set figures $kind [list 0 0.0 1e9 -1e9]
        }
        lassign [dict get $figures $kind] count sum earliest latest
        dict set figures $kind [list [incr count] [expr {$sum + ($early + $late) / 2}] [expr {min($earliest, $early)}] \
          [expr {max($latest, $late)}]]
      }
      if {![dict exists $figures flops]} {
        utl::error FLW 212 "Clock $clock reaches no flop."
      }
      dict for {kind values} $figures {
        lassign $values count sum earliest latest
        set line [format "%s %s %d %.3f %.3f %.3f" $clock $kind $count $earliest [expr {$sum / $count}] $latest]
        puts "Clock arrival: $line"
        puts $channel $line
      }
    }
    close $channel

    # Write the view
    set lib_file $out/${top}_${mode}_$corner.lib
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $lib_file
    puts "Wrote $lib_file"
  }

  constraints {
    # Read the final netlist with one corner's libraries and parasitics
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    read_corner $::env(FINAL_NETLIST)
    read_spef $::env(HANDOFF_SPEF)

    # Read the mode's constraints as sign-off does, noting each clock's reference register
    # The port budget helper picks the register nearest the mean arrival of the clock's tree, and the port
    # delays count from that register's clock pin.
    source $::env(SIGNOFF_SDC_HELPER)
    rename at_mean_arrival helper_at_mean_arrival
    set references [dict create]
    proc at_mean_arrival {clock} {
      set words [helper_at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        utl::error FLW 215 "The port budget helper gives $clock no reference register."
      }
      set pin [lindex $words $at+1]
      if {[dict exists $::references $clock] && [get_full_name [dict get $::references $clock]] ne [get_full_name $pin]} {
        utl::error FLW 216 "The port budget helper gives $clock two reference registers."
      }
      dict set ::references $clock $pin
      return $words
    }
    set clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(HANDOFF_SPEF)

    # Note the timing that the project's constraints give
    lassign [timing_figures] figures findings
    set channel [open $work/constraints_${mode}_$corner.txt w]
    dict for {name value} $figures {
      puts $channel [list $name $value]
      if {[llength $name] == 1} {
        puts "Project constraints: $name $value"
      }
    }
    foreach line $findings {
      puts $channel [list finding $line]
    }
    close $channel

    # Measure the rising edge's early and late arrival at each reference register
    set arrivals {}
    dict for {clock pin} $references {
      set pin_name [get_full_name $pin]
      set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]
      if {$pin_clocks ne [list $clock]} {
        utl::error FLW 217 "$pin_name is clocked by $pin_clocks, not by $clock alone."
      }
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
      set early [expr {[get_property $pin arrival_min_rise] - $edge}]
      set late [expr {[get_property $pin arrival_max_rise] - $edge}]
      lappend arrivals [list $clock $pin_name $early $late]
      puts [format "Clock %s: reference %s, early %.4f ns, late %.4f ns" $clock $pin_name $early $late]
    }

    # Find the block that sources the helper and the comment above it
    set channel [open $::env(HANDOFF_SDC) r]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -regexp $lines {^if \{\[info commands at_mean_arrival\] eq ""\} \{$}]
    if {$start < 0 || ![regexp {^\s*source \$::env\(SIGNOFF_SDC_HELPER\)$} [lindex $lines $start+1]]
      || [lindex $lines $start+2] ne "\}"} {
      utl::error FLW 218 "$::env(HANDOFF_SDC) has no block that sources the port budget helper."
    }
    set first $start
    while {$first > 0 && [string match "#*" [lindex $lines $first-1]]} {
      incr first -1
    }

    # Put the built trees and the arrivals in its place
    set netlist_hash [string range [lindex [exec sha256sum $::env(FINAL_NETLIST)] 0] 0 11]
    set spef_hash [string range [lindex [exec sha256sum $::env(HANDOFF_SPEF)] 0] 0 11]
    set block [list "# Built clock trees" "set_propagated_clock \[all_clocks\]" "" \
      "# Clock arrivals at the port registers" \
      "# Port delays count from each clock's arrival at the register nearest the mean arrival of its tree. An" \
      "# input delay adds that arrival and an output delay subtracts it, the late one for -max and the early one" \
      "# for -min. The arrivals (ns) are those of the rising edge at $corner on the final layout of" \
      "# $::env(HANDOFF_LEVEL), netlist [file tail $::env(FINAL_NETLIST)] (sha256 $netlist_hash) with" \
      "# [file tail $::env(HANDOFF_SPEF)] (sha256 $spef_hash). OpenROAD measured them with get_property" \
      "# arrival_min_rise and arrival_max_rise at the register's clock pin, after the constraints above." \
      "# They hold at $corner alone, and each corner has its own file."]
    foreach entry $arrivals {
      lassign $entry clock pin_name early late
      lappend block "# $clock at $pin_name" [format "set early_arrival(%s) %.4f" $clock $early] \
        [format "set late_arrival(%s) %.4f" $clock $late]
    }

    # Count each port delay from the clock port with the arrival added or subtracted
    set variables {}
    set written {}
    foreach line [concat [lrange $lines 0 $first-1] $block [lrange $lines $start+3 end]] {
      if {[regexp {^(\s*set (\w+) )\[at_mean_arrival (\S+)\]$} $line -> head variable clock]} {
        lappend variables $variable
        set line $head$clock
      }
      foreach variable $variables {
        if {[string first "\{*\}\$$variable " $line] < 0} {
          continue
        }
        if {![regexp {^\s*(set_input_delay|set_output_delay) } $line -> command]} {
          utl::error FLW 223 "Unexpected use of \$$variable: $line"
        }
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        set line [string map [list "\{*\}\$$variable " "-clock \$$variable "] $line]
        set count [regsub -- {-max (-?[0-9.]+)} $line [format {-max [expr {\1 %s $late_arrival($%s)}]} $sign $variable] line]
        incr count [regsub -- {-min (-?[0-9.]+)} $line [format {-min [expr {\1 %s $early_arrival($%s)}]} $sign $variable] line]
        if {$count != 1} {
          utl::error FLW 223 "A port delay needs exactly one of -max and -min: $line"
        }
      }
      lappend written $line
    }
    set left [lsearch -all -inline -regexp $written {at_mean_arrival|mean_clock_arrival|SIGNOFF_SDC_HELPER}]
    if {[llength $left] > 0} {
      utl::error FLW 224 "The stand-alone constraints still use the helper: [lindex $left 0]"
    }
    set sdc_file $out/${top}_${mode}_$corner.sdc
    set channel [open $sdc_file w]
    puts -nonewline $channel [join $written "\n"]
    close $channel
    puts "Wrote $sdc_file"
  }

  constraints_check {
    # Read the hand-off's netlist with one corner's libraries, and nothing of the project
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set sdc_file $out/${top}_${mode}_$corner.sdc
    read_corner $out/$top.v

    # Read the constraints alone, then the parasitics
    # A file that needs the helper fails to read here, and one that sources it by its path defines its procedures.
    if {[catch {read_sdc $sdc_file} message]} {
      utl::error FLW 219 "[file tail $sdc_file] does not read in a bare session: $message"
    }
    set helper [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [namespace children :: ::clock_arrival]]
    if {[llength $helper] > 0} {
      utl::error FLW 220 "[file tail $sdc_file] sources the port budget helper, which defines [join $helper {, }]."
    }
    read_spef $out/${top}_$corner.spef

    # Read the project's timing, noted when the file was written
    set record $work/constraints_${mode}_$corner.txt
    if {![file exists $record]} {
      utl::error FLW 221 "No record of the project's timing at $mode $corner: $record"
    }
    set project [dict create]
    set project_findings {}
    set channel [open $record r]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line name value
      if {$name eq "finding"} {
        lappend project_findings $value
      } else {
        dict set project $name $value
      }
    }
    close $channel

    # Compare clocks, worst slacks and unconstrained ports and endpoints with the project's
    # Both sessions read the same netlist and parasitics, so only the arrivals' rounding to 0.1 ps may differ.
    # Paths from an input to an output are listed but not compared. Under set_max_delay -ignore_clock_latency
    # the timer drops the reference register's arrival from an output delay and keeps it in an input delay,
    # which no delay value can copy.
    lassign [timing_figures] figures findings
    set faults 0
    set endpoint_figures 0
    puts [format "%s %s: %-17s %12s %12s" $mode $corner figure project stand-alone]
    foreach name [lsort -unique [concat [dict keys $figures] [dict keys $project]]] {
      set value missing
      if {[dict exists $figures $name]} {
        set value [dict get $figures $name]
      }
      set expected missing
      if {[dict exists $project $name]} {
        set expected [dict get $project $name]
      }
      if {[llength $name] == 1} {
        puts [format "%s %s: %-17s %12s %12s" $mode $corner $name $expected $value]
      } else {
        incr endpoint_figures
      }
      if {[string match feedthrough_* $name]} {
        continue
      }
      if {[string is double -strict $value] && [string is double -strict $expected]} {
        set differs [expr {abs($value - $expected) > 0.001}]
      } else {
        set differs [expr {$value ne $expected}]
      }
      if {$differs} {
        puts "  $name differs from the project's: $value against $expected"
        incr faults
      }
    }
    puts "$mode $corner: $endpoint_figures endpoint slacks compared, of paths from the inputs and of paths to the outputs"
    foreach line $findings {
      if {$line ni $project_findings} {
        puts "  check_setup: '$line', which the project's constraints do not leave"
        incr faults
      }
    }
    foreach line $project_findings {
      if {$line ni $findings} {
        puts "  check_setup: no '$line', which the project's constraints leave"
        incr faults
      }
    }
    if {$faults > 0} {
      utl::error FLW 222 "$faults differences between [file tail $sdc_file] and the project's constraints."
    }
    puts "[file tail $sdc_file] reads alone and times as the project's constraints"
  }

  default {
    utl::error FLW 211 "Unknown hand-off view $view."
  }
}
