# Slice macros and pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]

# Find the SRAMs of each kind, in instance name order
proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}
set client_table [macros_of $block fakeram_256x64]
set tuple_banks [macros_of $block fakeram7_128x64]
set bucket_arrays [macros_of $block fakeregfile_128x64]
if {[llength $client_table] != 1 || [llength $tuple_banks] != 6 || [llength $bucket_arrays] != 2} {
  utl::error FLW 910 "Expected 1 client table, 6 tuple banks and 2 bucket arrays"
}

# Place one macro at a core offset in um, R0, fixed
proc place_at {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f" [$inst getName] $x $y]
}
proc width_of {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getMaster] getWidth]) / $micron}]
}
proc height_of {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getMaster] getHeight]) / $micron}]
}

# Columns stand at least 18 um apart, which leaves 14 um rows beside the 2 um
# keep-outs, enough for a tap in every row. Macros sit on the south core edge,
# so no short rows form below them, and their pins (left edge, M4) face the
# logic to the west.
set gap 18.0

# Align each column's west edge 2.5 um east of an M5 strap pair
# The grid's M5 straps (pitch 5.4 um, offset 0.3 um from the core edge, see
# slice_pdn.tcl) stop at the 2 um keep-out, and rows beside a column were fed
# from one side only, 4.5 um away (run V6: 1.05% drop beside tuple bank column
# 3). A 16.72 um macro at this phase has a strap pair 0.19 um outside its west
# keep-out and another 0.38 um outside its east one.
set strap_pitch 5.4
set column_phase [expr {$core_left + 0.3 + 2.5}]
proc strap_aligned {x phase pitch direction} {
  set steps [expr {($x - $phase) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$phase + $steps * $pitch}]
}

# Client table at the west end, behind the S1 registers
set x [strap_aligned [expr {$core_left + $gap}] $column_phase $strap_pitch up]
place_at [lindex $client_table 0] $x $core_bottom
set x [expr {$x + [width_of [lindex $client_table 0]] + $gap}]

# Tuple banks in the middle, two to a column
# The upper bank stands six M4 tracks (0.288 um) above the lower one: abutted,
# rd_out[0] of the upper bank was 48 nm from the lower bank's obstruction,
# where the wide-metal rule wants 72 nm (run V6).
set stack_gap 0.288
foreach {lower upper} $tuple_banks {
  set x [strap_aligned $x $column_phase $strap_pitch up]
  place_at $lower $x $core_bottom
  place_at $upper $x [expr {$core_bottom + [height_of $lower] + $stack_gap}]
  set x [expr {$x + [width_of $lower] + $gap}]
}

# Bucket arrays at the east end, with the S8 result registers beyond them
set peak [lindex $bucket_arrays 1]
set committed [lindex $bucket_arrays 0]
set peak_x [strap_aligned [expr {$core_right - $gap - [width_of $peak]}] $column_phase $strap_pitch down]
set committed_x [strap_aligned [expr {$peak_x - $gap - [width_of $committed]}] $column_phase $strap_pitch down]
place_at $committed $committed_x $core_bottom
place_at $peak $peak_x $core_bottom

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
    pipe_* { lappend west $name }
    result* { lappend east $name }
    default { lappend north $name }
  }
}

# Descriptor inputs on the west edge, results on the east edge
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# Clock, configuration, time, reset and scan at mid-width on the north edge
set die [$block getDieArea]
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / $micron}]
set half_window 24.0
set_io_pin_constraint -pin_names $north \
  -region [format "top:%.3f-%.3f" [expr {$middle - $half_window}] [expr {$middle + $half_window}]]

# Place the pins on M4 and M5 tracks
place_pins -hor_layers M4 -ver_layers M5
puts "Slice pins: [llength $west] west, [llength $east] east, [llength $north] north"
