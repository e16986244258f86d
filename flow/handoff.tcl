# Hand-off views

set top $::env(DESIGN_TOP)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set timing_sdc $out/$top.timing.sdc
set lef_file $out/$top.lef
set_thread_count $::env(THREADS)

switch $view {
  sdc {
    # Copy the functional constraints without the port drivers
    # write_timing_model counts a clock port's driving cell into every arc, so the views are timed
    # from undriven ports and the top applies its own drivers.
    set source [open $::env(SDC_FILE) r]
    set lines [split [read $source] "\n"]
    close $source
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set removed [expr {[llength $lines] - [llength $kept]}]
    if {$removed == 0} {
      utl::error FLW 201 "$::env(SDC_FILE) has no set_driving_cell line to remove."
    }
    set target [open $timing_sdc w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    puts "Wrote $timing_sdc: $removed set_driving_cell lines removed"
  }

  lef {
    # Write the abstract
    read_db $::env(FINAL_DB)
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    write_abstract_lef $lef_file

    # Read the abstract back beside the layout
    read_lef -library $lef_file
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      utl::error FLW 202 "$lef_file holds no macro $top."
    }

    # Compare its size with the die
    set die [$block getDieArea]
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    set die_size [format "%.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    if {$size ne $die_size} {
      utl::error FLW 203 "Abstract size $size differs from the die, $die_size."
    }
    puts "Abstract size $size, die $die_size"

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
    if {$faults > 0} {
      utl::error FLW 204 "$faults pin faults in $lef_file."
    }
    puts "Abstract pins: $signal_pins signal pins and [expr {[llength [$block getBTerms]] - $signal_pins}] supply pins match the block"

    # Count the obstructions by layer
    set obstructions [dict create]
    foreach box [$master getObstructions] {
      dict incr obstructions [[$box getTechLayer] getName]
    }
    dict for {layer count} $obstructions {
      puts "Obstructions on $layer: $count"
    }
  }

  check {
    # Read the abstract's signal pins
    read_lef $::env(TECH_LEF)
    read_lef $lef_file
    set master [[ord::get_db] findMaster $top]
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }

    # Compare each view's pins and directions with them
    set faults 0
    foreach lib_file $::env(HANDOFF_LIBS) {
      read_liberty $lib_file
      set library [file rootname [file tail $lib_file]]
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
    if {$faults > 0} {
      utl::error FLW 205 "$faults pin faults in the timing views."
    }
    puts "Timing views match the abstract's [dict size $lef_pins] signal pins"
  }

  default {
    # Load one corner only
    # With several corners loaded, every view takes the slow corner's clock-to-output delays.
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    read_db $::env(FINAL_DB)

    # Time the routed layout
    # The port budgets of the constraints refer to the built clock trees.
    set clock_tree_built 1
    read_sdc $timing_sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(FINAL_SPEF)

    # Write the view
    set lib_file $out/${top}_$view.lib
    write_timing_model -library_name ${top}_$view -cell_name $top $lib_file
    puts "Wrote $lib_file"
  }
}
