# Block floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

set report [open $reports/floorplan.txt w]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# Read the site and track pitches
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [$tech getManufacturingGrid]
set track_x [[$tech findLayer Metal2] getPitch]
set track_y [[$tech findLayer Metal1] getPitch]

# Derive the L outline
# The bounding box is 3:2; its northeast quarter is the notch.
set die_width [snap_down [um $::env(DIE_WIDTH)] $site_width]
set die_height [snap_down [um $::env(DIE_HEIGHT)] $grid]
set notch_x [snap_down [expr {$die_width / 2}] $site_width]
set notch_y [snap_down [expr {$die_height / 2}] $grid]
set margin_x [snap_up [um $::env(CORE_MARGIN)] $site_width]
set margin_y [snap_up [um $::env(CORE_MARGIN)] $row_height]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$core_bottom + [snap_down [expr {$die_height - $margin_y - $core_bottom}] $row_height]}]
set arm_top [expr {$core_bottom + [snap_down [expr {$notch_y - $margin_y - $core_bottom}] $row_height]}]
set arm_right [expr {$notch_x - $margin_x}]

set die_polygon {}
foreach {x y} [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] {
  lappend die_polygon [microns $x] [microns $y]
}
set core_polygon {}
foreach {x y} [list $core_left $core_bottom $core_right $core_bottom $core_right $arm_top $arm_right $arm_top $arm_right $core_top $core_left $core_top] {
  lappend core_polygon [microns $x] [microns $y]
}
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site [$site getName]

set long_arm_area [expr {double($core_right - $core_left) * ($arm_top - $core_bottom)}]
set short_arm_area [expr {double($arm_right - $core_left) * ($core_top - $arm_top)}]
set core_area_um2 [expr {($long_arm_area + $short_arm_area) / $dbu / $dbu}]
odb::dbDoubleProperty_create $block l_core_area_um2 $core_area_um2
odb::dbIntProperty_create $block notch_x $notch_x
odb::dbIntProperty_create $block notch_y $notch_y
note "Die: [microns $die_width] x [microns $die_height] um bounding box, notch [microns [expr {$die_width - $notch_x}]] x [microns [expr {$die_height - $notch_y}]] um at the northeast"
note "Core: L of [format %.0f $core_area_um2] um2; long arm [microns [expr {$core_right - $core_left}]] x [microns [expr {$arm_top - $core_bottom}]] um, short arm [microns [expr {$arm_right - $core_left}]] x [microns [expr {$core_top - $arm_top}]] um"

# Delete rows in the notch
set deleted 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $arm_right && [$box yMax] > $arm_top} {
    odb::dbRow_destroy $row
    incr deleted
  }
}
note "Rows in the notch deleted: $deleted"

# Lay the routing tracks
# Metal1 to Metal5 share the cells' grid: the site width across and the Metal1 pitch along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch [microns $track_x] -y_pitch [microns $track_y] -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Find the slot macros
set slots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  if {![regexp {u_slot_(\d+)_(\d+)} [$inst getName] -> source slot]} {
    utl::error FLW 2 "Macro [$inst getName] is no slot u_slot_<source>_<slot>."
  }
  dict set slots $source $slot $inst
  set sram_master [$inst getMaster]
}
set slot_count 0
foreach source [dict keys $slots] {
  incr slot_count [dict size [dict get $slots $source]]
}
if {$slot_count != 15} {
  utl::error FLW 3 "Found $slot_count slot macros, expected 15."
}
set macro_width [$sram_master getWidth]
set macro_height [$sram_master getHeight]

# Stack the macro rows
# Sources 2 to 4 fill the long arm, south to north in the order of their pins (4, 3, 2), three slots a row.
# Sources 0 and 1 fill the short arm in three rows of two; source 0 keeps its three slots on one channel.
# Rows face each other in pairs across a pin channel; backs are a halo apart. In the long arm the south
# row faces the south strip and the two rows above face each other, so the north row turns its back
# to the notch.
set halo [um $::env(MACRO_HALO)]
set channel [um $::env(MACRO_CHANNEL)]
set keepout [um $::env(PIN_EDGE_KEEPOUT)]
set first_column [snap_up [expr {$core_left + [um $::env(INGEST_STRIP)]}] $track_x]
# Columns stand a channel apart: north-south wires cross the rows only there and in the corner channel.
set column_step [snap_up [expr {$macro_width + [um $::env(COLUMN_CHANNEL)]}] $track_x]

# Keep the inner corner free of macros
# The long arm's third column stands east of the notch's inner corner, so the corner logic, the PCS pins
# and the short arm's read buses meet in a macro-free area below the corner.
set corner_column [snap_up [expr {max($first_column + 2 * $column_step, $arm_right + [um $::env(CORNER_CLEARANCE)])}] $track_x]
set column_x [list $first_column [expr {$first_column + $column_step}] $corner_column]

set row_l1 [snap_up [expr {$core_bottom + [um $::env(SOUTH_STRIP)]}] $row_height]
set row_l2 [snap_up [expr {$row_l1 + $macro_height + $halo}] $row_height]
# The long arm's pin channel carries six macros' pins and the buses that pass them, so it takes the
# long arm's spare height.
set long_channel [um $::env(LONG_ARM_CHANNEL)]
set row_l3 [snap_up [expr {$row_l2 + $macro_height + $long_channel}] $row_height]
set short_channel [um $::env(SHORT_ARM_CHANNEL)]
set row_s3 [snap_down [expr {$core_top - $halo - $macro_height}] $row_height]
set row_s2 [snap_down [expr {$row_s3 - $short_channel - $macro_height}] $row_height]
set row_s1 [snap_down [expr {$row_s2 - $halo - $macro_height}] $row_height]

# Row, orientation and column of each slot; MX puts the pin edge north, R0 south.
set plan [list \
  4 0 $row_l1 R0 0  4 1 $row_l1 R0 1  4 2 $row_l1 R0 2 \
  3 0 $row_l2 MX 0  3 1 $row_l2 MX 1  3 2 $row_l2 MX 2 \
  2 0 $row_l3 R0 0  2 1 $row_l3 R0 1  2 2 $row_l3 R0 2 \
  1 0 $row_s1 R0 0  1 1 $row_s1 R0 1 \
  0 2 $row_s2 MX 0  1 2 $row_s2 MX 1 \
  0 0 $row_s3 R0 0  0 1 $row_s3 R0 1]

# Check the short arm fit first
set pair_width [expr {2 * $macro_width + $column_step - $macro_width}]
set stack_height [expr {3 * $macro_height + $short_channel + 2 * $halo}]
set bus_channel [expr {$arm_right - ($first_column + $column_step + $macro_width)}]
set short_fits [expr {$bus_channel >= [um $::env(SHORT_ARM_BUS_CHANNEL)] && $row_s1 >= $notch_y}]
note "Short arm fit: three rows of two macros take [microns [expr {2 * $macro_width}]] x [microns [expr {3 * $macro_height}]] um bare and [microns $pair_width] x [microns $stack_height] um with channel and halos, of [microns [expr {$arm_right - $core_left}]] x [microns [expr {$core_top - $notch_y}]] um"
note "Short arm fit: ingest strip [microns [expr {$first_column - $core_left}]] um, read-bus channel by the notch [microns $bus_channel] um (at least $::env(SHORT_ARM_BUS_CHANNEL)), [microns [expr {$row_s1 - $notch_y}]] um spare above the notch line: [expr {$short_fits ? {fits} : {does not fit}}]"
if {!$short_fits} {
  utl::error FLW 4 "The short arm does not hold sources 0 and 1 with their channels."
}
set seam_channel [expr {$row_s1 - ($row_l3 + $macro_height)}]
set corner_channel [expr {$corner_column - ([lindex $column_x 1] + $macro_width)}]
set long_fits [expr {$row_l3 + $macro_height <= $arm_top && $seam_channel >= $channel && $corner_column + $macro_width + $halo <= $core_right}]
note "Long arm fit: three rows of three macros from [microns $first_column] to [microns [expr {$corner_column + $macro_width}]] um, top row ends [microns [expr {$notch_y - $row_l3 - $macro_height}]] um below the notch line, seam channel [microns $seam_channel] um, corner channel [microns $corner_channel] um from [microns [expr {$corner_column - $corner_channel}]] to [microns $corner_column] um: [expr {$long_fits ? {fits} : {does not fit}}]"
if {!$long_fits} {
  utl::error FLW 5 "The long arm does not hold sources 2 to 4 with their channels."
}

# Place the macros
note "Macros:"
foreach {source slot row orientation column} $plan {
  set inst [dict get $slots $source $slot]
  set x [lindex $column_x $column]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $row]] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  note [format "  %-22s source %d slot %d at %9s %9s %s, pin edge %s" [$inst getName] $source $slot \
    [microns [$box xMin]] [microns [$box yMin]] $orientation [expr {$orientation eq "MX" ? "north" : "south"}]]
}

# Check the macros
# Each lies in the core, on the grid, apart from the others, and its pin edge faces a channel.
set macro_faults 0
set all_macros {}
foreach {source slot row orientation column} $plan {
  lappend all_macros [dict get $slots $source $slot] $orientation
}
foreach {inst orientation} $all_macros {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  if {$x1 % $grid || $y1 % $grid || $x1 % $track_x || $y1 % $row_height} {
    note "  [$inst getName] is off the grid"
    incr macro_faults
  }
  set in_long [expr {$x1 >= $core_left && $x2 <= $core_right && $y1 >= $core_bottom && $y2 <= $arm_top}]
  set in_short [expr {$x1 >= $core_left && $x2 <= $arm_right && $y1 >= $core_bottom && $y2 <= $core_top}]
  if {!$in_long && !$in_short} {
    note "  [$inst getName] leaves the core"
    incr macro_faults
  }
  if {$orientation eq "MX"} {
    set face_low $y2
    set face_high [expr {$y2 + $channel}]
  } else {
    set face_low [expr {$y1 - $channel}]
    set face_high $y1
  }
  if {$face_low < $core_bottom || $face_high > $core_top} {
    note "  [$inst getName] pin edge faces the core edge"
    incr macro_faults
  }
  if {$x2 > $arm_right && $face_high > $arm_top} {
    note "  [$inst getName] pin edge faces the notch"
    incr macro_faults
  }
  foreach {other other_orientation} $all_macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set apart_x [expr {[$other_box xMin] >= $x2 + $halo || [$other_box xMax] <= $x1 - $halo}]
    set apart_y [expr {[$other_box yMin] >= $y2 + $halo || [$other_box yMax] <= $y1 - $halo}]
    if {!$apart_x && !$apart_y} {
      note "  [$inst getName] is within a halo of [$other getName]"
      incr macro_faults
    }
    set blocks_channel [expr {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $face_high && [$other_box yMax] > $face_low}]
    if {$blocks_channel} {
      note "  [$inst getName] pin channel is narrower than $::env(MACRO_CHANNEL) um"
      incr macro_faults
    }
  }
}
note "Macro faults: $macro_faults"
if {$macro_faults > 0} {
  utl::error FLW 6 "$macro_faults macro faults."
}

# Keep cells off the halos
# The pin edge keeps only a narrow strip free, so that the capture registers sit against the pins.
foreach {inst orientation} $all_macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $halo, $core_left)}]
  set x2 [expr {min([$box xMax] + $halo, $core_right)}]
  if {$orientation eq "MX"} {
    set y1 [expr {max([$box yMin] - $halo, $core_bottom)}]
    set y2 [expr {[$box yMax] + $keepout}]
  } else {
    set y1 [expr {[$box yMin] - $keepout}]
    set y2 [expr {min([$box yMax] + $halo, $core_top)}]
  }
  create_blockage -region [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(PIN_EDGE_KEEPOUT)

# Keep the west strip for wires alone
# A strip narrower than a spare cluster's room took ingest registers beside the macros, where no spare
# could stand within reach of them, so its rows beside the macro rows go.
if {$::env(STRIP_ROWS_REMOVED) ne ""} {
  set strip_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $first_column} {
      continue
    }
    foreach {inst orientation} $all_macros {
      set macro_box [$inst getBBox]
      if {[$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
        # A row that runs on past the strip, between two macro rows, starts again at the first column.
        if {[$box xMax] > $first_column} {
          set start [snap_up $first_column $site_width]
          odb::dbRow_create $block [$row getName]_east [$row getSite] $start [$box yMin] [$row getOrient] \
            HORIZONTAL [expr {([$box xMax] - $start) / $site_width}] $site_width
        }
        odb::dbRow_destroy $row
        incr strip_rows
        break
      }
    }
  }
  note "Rows of the west strip beside the macros removed: $strip_rows"
}


# Block the notch
# No cell, wire or power strap may enter it; rows are gone already. Each layer's blockage starts one
# spacing inside the notch, so that pins on the notch's edges keep their spacing to it; no wire fits in
# that strip.
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height
foreach layer_name $::env(NOTCH_BLOCKED_LAYERS) {
  set layer [$tech findLayer $layer_name]
  set inset [$layer getSpacing]
  odb::dbObstruction_create $block $layer [expr {$notch_x + $inset}] [expr {$notch_y + $inset}] $die_width $die_height
}
note "Notch blocked on: $::env(NOTCH_BLOCKED_LAYERS)"

# Place the pins
# Pins sit on tracks just inside the L's edge, the given length deep.
set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set vertical_layer $::env(PIN_LAYER_VERTICAL)
set pin_length [um $::env(PIN_LENGTH)]
set pin_step_x [snap_up [um $::env(PIN_PITCH)] $track_x]
set pin_step_y [snap_up [um $::env(PIN_PITCH)] $track_y]
set corner_offset [um $::env(PIN_CORNER_OFFSET)]

proc place_pin_row {names layer x y step_x step_y} {
  set layer_width [[$::tech findLayer $layer] getWidth]
  if {[[$::tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set size [list [microns $layer_width] [microns $::pin_length]]
  } else {
    set size [list [microns $::pin_length] [microns $layer_width]]
  }
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# List the ports that match each pattern, highest bit first
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_name $port}]
    if {[llength $matched] == 0} {
      utl::error FLW 9 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary -decreasing $matched]
  }
  return $names
}

# Pixel pins on the west edge
# Each source's pins stand level with its slots, source 0 north to source 4 south.
set west_x [expr {$pin_length / 2}]
set pixel_top {}
set pixel_bottom {}
foreach source {0 1 2 3 4} {
  set centre 0
  foreach slot {0 1 2} {
    set box [[dict get $slots $source $slot] getBBox]
    incr centre [expr {([$box yMin] + [$box yMax]) / 6}]
  }
  set names [ports_in_order [list pix${source}_rgb* pix${source}_valid pix${source}_sol pix${source}_sof]]
  set top [snap_down [expr {$centre + ([llength $names] - 1) * $pin_step_y / 2}] $track_y]
  place_pin_row $names $horizontal_layer $west_x $top 0 [expr {-$pin_step_y}]
  lappend pixel_top $top
  lappend pixel_bottom [expr {$top - ([llength $names] - 1) * $pin_step_y}]
}

# Move a clock pin midway between two Metal5 straps
# The power grid lays a Metal5 strap on every few row edges (see the grid's script); a clock pin in line
# with one sent its wide trunk round the strap end at the least width.
proc between_straps {y {lowest 0}} {
  set strap_step [expr {int($::env(METAL5_STRAP_PITCH) / (2.0 * $::row_height / $::dbu)) * $::row_height}]
  set first_strap [expr {$::core_bottom + 2 * $::row_height}]
  set middle [expr {$first_strap + $strap_step / 2 + round(double($y - $first_strap - $strap_step / 2) / $strap_step) * $strap_step}]
  while {$middle < $lowest} {
    incr middle $strap_step
  }
  return [snap_down $middle $::track_y]
}

# Pixel clock in the middle of the pixel pins
set clock_y [between_straps [expr {([lindex $pixel_top 0] + [lindex $pixel_bottom end]) / 2}]]
foreach top $pixel_top bottom $pixel_bottom {
  if {$clock_y > $bottom - $pin_step_y && $clock_y < $top + $pin_step_y} {
    utl::error FLW 7 "clk_pix falls among the pixel pins."
  }
}
place_pin_row clk_pix $horizontal_layer $west_x $clock_y 0 0

# AXI and test pins on the south edge, west half
set axi_names [ports_in_order {s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid s_axi_rready}]
set test_names [ports_in_order {clk_axi rst_n test_mode scan_en scan_in* scan_out*}]
set south_names [concat $axi_names $test_names]
set south_start [snap_down [expr {($core_left + $arm_right) / 2 - ([llength $south_names] - 1) * $pin_step_x / 2}] $track_x]
place_pin_row $south_names $vertical_layer $south_start [expr {$pin_length / 2}] $pin_step_x 0

# PCS pins on the notch's inner edges, the link clock beside them at the corner
set pcs_names [ports_in_order {pcs_txk* pcs_txd*}]
set pcs_start [snap_up [expr {$notch_x + $corner_offset}] $track_x]
place_pin_row $pcs_names $vertical_layer $pcs_start [expr {$notch_y - $pin_length / 2}] $pin_step_x 0
set link_y [between_straps [expr {$notch_y + $corner_offset}] [expr {$notch_y + $corner_offset / 2}]]
place_pin_row clk_link $horizontal_layer [expr {$notch_x - $pin_length / 2}] $link_y 0 0

# Check the pins
# Every port has one pin touching the L's edge, and none lies in the notch.
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    note "  [$bterm getName] has [llength $pins] pins"
    incr pin_faults
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set on_edge [expr {$x1 == 0 || $y1 == 0 || ($x2 == $die_width && $y2 <= $notch_y) || ($y2 == $die_height && $x2 <= $notch_x) \
    || ($y2 == $notch_y && $x1 >= $notch_x) || ($x2 == $notch_x && $y1 >= $notch_y)}]
  if {!$on_edge} {
    note "  [$bterm getName] at [microns $x1] [microns $y1] is off the edge"
    incr pin_faults
  }
  if {$x2 > $notch_x && $y2 > $notch_y} {
    note "  [$bterm getName] lies in the notch"
    incr pin_faults
  }
}
note "Pins: $pin_count placed, $pin_faults faults"
if {$pin_faults > 0} {
  utl::error FLW 8 "$pin_faults pin faults."
}

# Swap in scan flops
scan_swap_flops
report_utilisation

# Hold the read-capture registers against the pins
# B_DOUT leaves most of the clock period to its register, so each slot's rdata_q registers must stay
# in a strip of the channel along their macro's pin edge.
set capture_depth [um $::env(CAPTURE_STRIP)]
foreach {inst orientation} $all_macros {
  set box [$inst getBBox]
  if {$orientation eq "MX"} {
    set y1 [expr {[$box yMax] + $keepout}]
    set y2 [expr {$y1 + $capture_depth}]
  } else {
    set y2 [expr {[$box yMin] - $keepout}]
    set y1 [expr {$y2 - $capture_depth}]
  }
  set slot_name [lindex [split [$inst getName] .] 0]
  set region [odb::dbRegion_create $block ${slot_name}_capture]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set members [get_cells -quiet $slot_name.rdata_q*]
  if {[llength $members] == 0} {
    utl::error FLW 10 "No read-capture register $slot_name.rdata_q found."
  }
  foreach cell $members {
    $region addInst [sta::sta_to_db_inst $cell]
  }
}
note "Read-capture registers held in a $::env(CAPTURE_STRIP) um strip at each macro's pin edge"


# Build the power grid
source [file join $flow_dir pdn.tcl]

# Write the floorplan
close $report
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
