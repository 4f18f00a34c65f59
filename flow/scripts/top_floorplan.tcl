# Top macros and pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set channel $::env(TOP_CHANNEL)

# Snap to 0.192 um, a multiple of the M4 to M7 track pitches, so each slice's
# own tracks and pins fall on the top's tracks
set grid 0.192
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Slices in two columns of four rows, slice 2r west and 2r+1 east in row r
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  utl::error FLW 930 "Expected 8 slices, found [llength $slices]"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {double([$master getWidth]) / $micron}]
set slice_height [expr {double([$master getHeight]) / $micron}]

# Keep each channel at most 12 um by snapping every next position down
set west_x [expr {ceil(($core_left + $::env(TOP_WEST_STRIP)) / $grid) * $grid}]
set east_x [snap_down [expr {$west_x + $slice_width + $channel}] $grid]
set y [expr {ceil($core_bottom / $grid) * $grid}]
for {set row 0} {$row < 4} {incr row} {
  foreach x [list $west_x $east_x] name [lrange $slices [expr {2 * $row}] [expr {2 * $row + 1}]] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "Slice %s at %.3f %.3f" $name $x $y]
  }
  set y [snap_down [expr {$y + $slice_height + $channel}] $grid]
}

# Sort the ports by side
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    desc_* { lappend west $name }
    tm_* { lappend east $name }
    clk {}
    default { lappend north $name }
  }
}

# Descriptors on the west edge, the traffic manager on the east edge
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# clk at the centre of the north edge, on the nearest M5 track
set die [$block getDieArea]
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / $micron}]
set clk_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x [expr {double([$die yMax]) / $micron}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# AXI, scan, reset and the AXI clock on the north edge
set_io_pin_constraint -pin_names $north -region top:*

# Place the pins on M4 and M5 tracks
place_pins -hor_layers M4 -ver_layers M5
puts "Top pins: [llength $west] west, [llength $east] east, [expr {[llength $north] + 1}] north"
