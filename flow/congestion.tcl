# Global-route congestion map

# Write an RGB picture as PNG
# rows holds one binary string of width RGB pixels for each line, top line first.
proc write_png {file_name width height rows} {
  set raw ""
  foreach row $rows {
    append raw \x00 $row
  }
  set header [binary format IIccccc $width $height 8 2 0 0 0]
  set channel [open $file_name wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  foreach {type data} [list IHDR $header IDAT [zlib compress $raw 9] IEND ""] {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [expr {[zlib crc32 $type$data] & 0xffffffff}]]
  }
  close $channel
}

# Colour of a share of capacity
# Blue when free, through green and yellow, red at capacity and above.
proc load_colour {share} {
  set stops {0.0 {20 20 90} 0.4 {0 150 60} 0.7 {230 220 0} 1.0 {255 0 0}}
  if {$share >= 1.0} {
    return [binary format ccc 255 0 0]
  }
  for {set index 0} {$index < [llength $stops] - 2} {incr index 2} {
    lassign [lrange $stops $index [expr {$index + 3}]] low low_colour high high_colour
    if {$share <= $high} {
      set part [expr {($share - $low) / ($high - $low)}]
      set colour {}
      foreach a $low_colour b $high_colour {
        lappend colour [expr {round($a + $part * ($b - $a))}]
      }
      return [binary format ccc {*}$colour]
    }
  }
}

# Draw the routing demand of the global routes against the tracks
# Each gcell counts the nets whose guides run through it, by direction, against the tracks that the layer
# adjustments leave; macros close Metal1 to Metal4 over them. Gcells that the router reports over
# capacity are drawn red in full; macros with next to no wire over them are grey.
proc draw_congestion_map {file_name report_file adjustments scale} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set grid_x [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set columns [expr {([$die dx] + $gcell - 1) / $gcell}]
  set lines [expr {([$die dy] + $gcell - 1) / $gcell}]

  # Count the guides on each gcell and direction
  set horizontal [lrepeat [expr {$columns * $lines}] 0]
  set vertical [lrepeat [expr {$columns * $lines}] 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set x1 [expr {[$box xMin] / $gcell}]
      set x2 [expr {([$box xMax] - 1) / $gcell}]
      set y1 [expr {[$box yMin] / $gcell}]
      set y2 [expr {([$box yMax] - 1) / $gcell}]
      # A guide of one gcell marks a pin's access on every layer, not a track that a wire takes.
      if {$x1 == $x2 && $y1 == $y2} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set y $y1} {$y <= $y2} {incr y} {
          for {set x $x1} {$x <= $x2} {incr x} {
            lset horizontal [expr {$y * $columns + $x}] [expr {[lindex $horizontal [expr {$y * $columns + $x}]] + 1}]
          }
        }
      } else {
        for {set y $y1} {$y <= $y2} {incr y} {
          for {set x $x1} {$x <= $x2} {incr x} {
            lset vertical [expr {$y * $columns + $x}] [expr {[lindex $vertical [expr {$y * $columns + $x}]] + 1}]
          }
        }
      }
    }
  }

  # Count the tracks of each direction in a gcell, open and over macros
  set open_tracks {HORIZONTAL 0.0 VERTICAL 0.0}
  set macro_tracks {HORIZONTAL 0.0 VERTICAL 0.0}
  foreach {layer_name adjustment} $adjustments {
    set layer [$tech findLayer $layer_name]
    set tracks [expr {double($gcell) / [$layer getPitch] * (1.0 - $adjustment)}]
    set direction [$layer getDirection]
    dict set open_tracks $direction [expr {[dict get $open_tracks $direction] + $tracks}]
    if {$layer_name eq "Metal5"} {
      dict set macro_tracks $direction [expr {[dict get $macro_tracks $direction] + $tracks}]
    }
  }
  set over_macro [lrepeat [expr {$columns * $lines}] 0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] / $gcell}]} {$y < [$box yMax] / $gcell} {incr y} {
      for {set x [expr {[$box xMin] / $gcell}]} {$x < [$box xMax] / $gcell} {incr x} {
        lset over_macro [expr {$y * $columns + $x}] 1
      }
    }
  }

  # Mark the gcells that the router found over capacity
  set overflow [dict create]
  if {[file exists $report_file]} {
    set channel [open $report_file r]
    while {[gets $channel line] >= 0} {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        set dbu [$tech getDbUnitsPerMicron]
        for {set y [expr {int($y1 * $dbu) / $gcell}]} {$y < int($y2 * $dbu) / $gcell} {incr y} {
          for {set x [expr {int($x1 * $dbu) / $gcell}]} {$x < int($x2 * $dbu) / $gcell} {incr x} {
            dict set overflow [expr {$y * $columns + $x}] 1
          }
        }
      }
    }
    close $channel
  }

  # Paint the gcells, the top line first
  set grey [binary format ccc 110 110 110]
  set black [binary format ccc 0 0 0]
  set notch_x [[odb::dbIntProperty_find $block notch_x] getValue]
  set notch_y [[odb::dbIntProperty_find $block notch_y] getValue]
  set rows {}
  for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
    set row ""
    for {set x 0} {$x < $columns} {incr x} {
      set index [expr {$y * $columns + $x}]
      if {$x * $gcell >= $notch_x && $y * $gcell >= $notch_y} {
        set pixel $black
      } elseif {[dict exists $overflow $index]} {
        set pixel [binary format ccc 255 0 0]
      } else {
        set tracks [expr {[lindex $over_macro $index] ? $macro_tracks : $open_tracks}]
        set share 0.0
        foreach {direction count} [list HORIZONTAL [lindex $horizontal $index] VERTICAL [lindex $vertical $index]] {
          set capacity [dict get $tracks $direction]
          if {$capacity > 0} {
            set share [expr {max($share, $count / $capacity)}]
          }
        }
        if {[lindex $over_macro $index] && $share < 0.05} {
          set pixel $grey
        } else {
          set pixel [load_colour $share]
        }
      }
      append row [string repeat $pixel $scale]
    }
    for {set copy 0} {$copy < $scale} {incr copy} {
      lappend rows $row
    }
  }
  write_png $file_name [expr {$columns * $scale}] [expr {$lines * $scale}] $rows
}
