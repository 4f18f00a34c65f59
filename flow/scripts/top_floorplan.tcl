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

# Stand the east column a whole number of M7 strap pitches east of the west one
# Both columns then take the top's M7 straps at the same landings on their M6
# supply pins, where the slice's IR run is fed. With the 12 um centre channel
# the landings of the two columns differed by 3.26 um.
set m7_pitch 5.4
set column_pitch [expr {floor(($slice_width + $channel) / $m7_pitch) * $m7_pitch}]
while {abs($column_pitch / $grid - round($column_pitch / $grid)) > 1e-6} {
  set column_pitch [expr {$column_pitch - $m7_pitch}]
}
set east_x [expr {$west_x + $column_pitch}]

# Stand the slices' west edges in the east half of their gcells
# The slices' pins lie on their west edges, 0.084 um deep, and the global
# router's last overflows of runs T9 and T10 sat in the gcells of the west
# column's pins (the edge 22% into its gcell; the east column's, 96% in,
# routed). The columns therefore step west by the placement grid until both
# edges lie between 55% and 97% into their gcells (TOP_GCELL, the router's
# gcell width; the post-route hook checks it against the grid it wrote). This
# did not remove those overflows by round 30 (run T11: 30, still in the west
# column's pin gcells); none were left after 60 rounds in T11 and T12 (T9: 5),
# with other inputs changed too. The router's -grid_origin did not move its
# gcells (run T10).
set gcell $::env(TOP_GCELL)
set gcell_low 0.55
set gcell_high 0.97
proc gcell_phase {x gcell} {
  set phase [expr {fmod($x + 1e-6, $gcell) / $gcell}]
  return $phase
}
set steps 0
while {[gcell_phase $west_x $gcell] < $gcell_low || [gcell_phase $west_x $gcell] > $gcell_high ||
       [gcell_phase $east_x $gcell] < $gcell_low || [gcell_phase $east_x $gcell] > $gcell_high} {
  set west_x [expr {$west_x - $grid}]
  set east_x [expr {$east_x - $grid}]
  if {[incr steps] > 12} {
    utl::error FLW 931 "No column position within 12 grid steps puts both slice west edges in the east half of a gcell"
  }
}
puts [format "Slice west edges at %.3f and %.3f um, %.0f%% and %.0f%% into their gcells, %d grid steps west" \
  $west_x $east_x [expr {100 * [gcell_phase $west_x $gcell]}] [expr {100 * [gcell_phase $east_x $gcell]}] $steps]
puts [format "Centre channel %.3f um, column pitch %.1f um" [expr {$column_pitch - $slice_width}] $column_pitch]
set y [expr {ceil($core_bottom / $grid) * $grid}]
set row_bottoms {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_bottoms $y
  foreach x [list $west_x $east_x] name [lrange $slices [expr {2 * $row}] [expr {2 * $row + 1}]] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "Slice %s at %.3f %.3f" $name $x $y]
  }
  set y [snap_down [expr {$y + $slice_height + $channel}] $grid]
}

# Keep the vertical routing layers off the slices' west pin edges
# The slices' west pins are M4 stubs reached from the west. The router ran
# M5 wires on the last track before the edge, 84 nm from it, and their M4
# via pads stood 61 nm from the slice's M4 obstruction: the spacing
# violations at u_slice4 (run R8, 64 rounds) and u_slice6 (R9). A routing
# blockage on M3 and M5, 0.1 um wide along each west edge, removes those
# tracks; M4, which reaches the pins, stays open.
set edge_band 0.1
set edge_blockages 0
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] - round($edge_band * $micron)}] [$box yMin] [$box xMin] [$box yMax]
    incr edge_blockages
  }
}
puts "Routing blockages on M3 and M5 along the slices' west edges: $edge_blockages, $edge_band um wide"

# Keep M7 vias off the same edges
# M7 is the first layer above the slices' obstructions, and its vertical
# tracks at 48.336, 48.400 and 48.464 um straddle the west edges (48.384 um).
# Every routing violation left on R12, E14 and E16 was an M7-to-M6 via on one
# of them: its M6 pad entered the slice's M6 obstruction (shorts at
# u_slice4 and u_slice2) or ended 21 nm before it (end-of-line spacing at
# u_slice6). A routing blockage on M7 from 0.08 um west to 0.12 um east of each
# west edge removes those three tracks; M7 over the rest of the slice stays
# open.
set m7_west 0.08
set m7_east 0.12
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [expr {[$box xMin] - round($m7_west * $micron)}] [$box yMin] \
    [expr {[$box xMin] + round($m7_east * $micron)}] [$box yMax]
  incr edge_blockages
}
puts "Routing blockages on M7 across the slices' west edges, from $m7_west um west to $m7_east um east"

# Sort the ports by side, and the pipe ports by the slice row of their pipe
set die [$block getDieArea]
lappend row_bottoms [expr {double([$die yMax]) / $micron}]
set north {}
set top_scan {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(desc|tm)_(\w+)\[(\d+)\]$} $name -> interface field bit]} {
    set width [dict get {data 96 valid 1 result 64 result_valid 1 fill 4} $field]
    dict lappend pipe_ports [list $interface [expr {$bit / $width / 2}]] $name
  } elseif {[regexp {^scan_(in\[(32|33|34)\]|out\[32\])$} $name]} {
    lappend top_scan $name
  } elseif {$name ni {clk rst_n}} {
    lappend north $name
  }
}

# Descriptors on the west edge and the traffic manager on the east edge, each
# pipe beside the row of its slice
dict for {key names} $pipe_ports {
  lassign $key interface row
  set side [dict get {desc left tm right} $interface]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side \
    [lindex $row_bottoms $row] [lindex $row_bottoms [expr {$row + 1}]]]
}

# clk at the centre of the north edge, on the nearest M5 track
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / $micron}]
set clk_x [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x [expr {double([$die yMax]) / $micron}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# rst_n beside clk, 1.92 um west
# The reset feeds the root-gate enables in the centre channel, which missed
# by 19 ps from a pin placed anywhere along the north edge.
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clk_x - 1.92}] [expr {double([$die yMax]) / $micron}]] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# AXI, the slices' scan ports and the AXI clock on the north edge
set_io_pin_constraint -pin_names $north -region top:*

# The top's own chains at the west end of the north edge
# Chains 32 and 33 (clk) and 34 (axi_clk) start in the west strip, where the
# stitching's serpentine begins and where most of the top's flops stand, and
# chain 32 ends there. Their ports are shift-only paths with nine cycles.
set_io_pin_constraint -pin_names $top_scan -region [format "top:%.3f-%.3f" \
  $core_left [expr {$core_left + $::env(TOP_WEST_STRIP)}]]

# Place the pins on M4 and M5 tracks
place_pins -hor_layers M4 -ver_layers M5
puts "Top pins: descriptors west, traffic manager east, [expr {[llength $north] + [llength $top_scan] + 2}] north, [llength $top_scan] of them the top's own scan ports"
if {[llength $top_scan] != 4} {
  utl::error FLW 942 "Expected four scan ports of the top's own chains, found [llength $top_scan]"
}
