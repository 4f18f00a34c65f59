# Slice clock trunk

# Replace the tree builder's slice branch with a balanced trunk
# The builder's branch to the eight root gates put the slices' clock pins
# between 313 and 391 ps at the slow corner (run K7), because their wires
# differ by up to 220 um. The trunk runs from the branch head down the centre
# channel to the middle of the array, splits twice to the four row channels,
# and branches east and west along each row channel to the root gates, so
# that every gate sees the same wire length and the same number of buffers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set head [$block findInst clk_slice_root]
set head_net [[$head findITerm Y] getNet]

# Find the root gates and the slice each one clocks
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach sink [$gated getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend gates [list $inst [$sink getInst] $sink]
    }
  }
}
if {[llength $gates] != 8} {
  error "Expected 8 root gates, found [llength $gates]"
}

# Take the builder's buffers and dummy loads off the branch
set stale {}
set branch_nets {}
set walk [list $head_net]
while {[llength $walk]} {
  set net [lindex $walk 0]
  set walk [lrange $walk 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $head || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend stale $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend walk [$output getNet]
        lappend branch_nets [$output getNet]
      }
    }
  }
}
foreach gate $gates {
  set clock_pin [[lindex $gate 0] findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
}
foreach inst [lsort -unique $stale] {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $branch_nets] {
  odb::dbNet_destroy $net
}
set removed [llength [lsort -unique $stale]]

# Read the array's geometry
# Rows are sorted bottom to top; each root gate stands in the row channel
# above its slice, next to the slice's clock pin.
set columns {}
set rows {}
foreach gate $gates {
  set box [[lindex $gate 1] getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [$box yMax]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer $rows]
if {[llength $columns] != 2 || [llength $rows] != 4} {
  error "Expected two columns and four rows of slices"
}
set centre_x [expr {([lindex $columns 0 1] + [lindex $columns 1 0]) / 2}]
set row_ys [lmap top $rows {expr {$top + 6 * $units}}]

# Place one trunk buffer and its output net
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::top_trunk_count 0
proc top_trunk_buffer {block master x y input_net} {
  set name clk_trunk_$::top_trunk_count
  incr ::top_trunk_count
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Run down the centre channel to the middle of the array
lassign [$head getLocation] head_x head_y
set middle_y [expr {([lindex $row_ys 0] + [lindex $row_ys 3]) / 2}]
set lower_y [expr {([lindex $row_ys 0] + [lindex $row_ys 1]) / 2}]
set upper_y [expr {([lindex $row_ys 2] + [lindex $row_ys 3]) / 2}]
set net [top_trunk_buffer $block $trunk_master $centre_x [expr {($head_y + $middle_y) / 2}] $head_net]
set middle [top_trunk_buffer $block $trunk_master $centre_x $middle_y $net]

# Split to the halves, then to the row channels
set row_nets {}
foreach {half_y first second} [list $lower_y 0 1 $upper_y 2 3] {
  set half [top_trunk_buffer $block $trunk_master $centre_x $half_y $middle]
  foreach row [list $first $second] {
    dict set row_nets $row [top_trunk_buffer $block $trunk_master $centre_x [lindex $row_ys $row] $half]
  }
}

# Branch along each row channel to its two root gates
foreach gate $gates {
  lassign $gate inst slice pin
  lassign [$pin getAvgXY] found pin_x pin_y
  set row [lsearch -exact $rows [[$slice getBBox] yMax]]
  set row_y [lindex $row_ys $row]
  set branch [top_trunk_buffer $block $trunk_master [expr {($centre_x + $pin_x) / 2}] $row_y [dict get $row_nets $row]]
  set gate_buffer [top_trunk_buffer $block $trunk_master $pin_x $row_y $branch]
  $inst setLocation [expr {int($pin_x)}] [expr {int($row_y + 1.08 * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect $gate_buffer
}
global_connect
puts [format "Slice trunk: %d builder buffers removed, %d trunk buffers from %s, centre x %.3f um, rows at %s um" \
  $removed $::top_trunk_count [$head_net getName] [expr {double($centre_x) / $units}] \
  [join [lmap y $row_ys {format %.2f [expr {double($y) / $units}]}] {, }]]
