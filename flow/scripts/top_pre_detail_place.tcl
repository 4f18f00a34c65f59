# Top: take the cells off the slices and the strips' cells out of the array
# The resizer places the buffers of a long net along its line, and that line
# may cross a slice. A buffer left over a slice is legalized only within the
# detailed placer's window (500 sites, 100 rows): in run T20, wire14641 stood
# at (332.4, 19.1) um, 25 um inside u_slice1, and legalization failed on it
# (DPL-0036). Each such cell is moved to the nearest point outside the slice
# (and its halo) that lies in the core, and the detailed placer then
# legalizes it there.
# A cell in the array (over a slice or in a row channel) whose pins lie, on
# average, in an edge strip goes to that strip's edge instead, at its own
# height. On T22's global routes, 280 of the 390 nets routed over three times
# their pins' span joined a west-strip cell to one in a row channel (input
# buffers of the descriptor ports among them, 34 um from their driver and
# routed over 520 um), since the channels' mouths are full; those nets gave
# most of the 1,441 pins over the slew limit there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set boxes {}
set array_left ""
set array_right ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set left [lindex $boxes end 0]
  set right [lindex $boxes end 2]
  if {$array_left eq "" || $left < $array_left} { set array_left $left }
  if {$array_right eq "" || $right > $array_right} { set array_right $right }
}
if {[llength $boxes] != 8} {
  error "Expected 8 slices, found [llength $boxes]"
}

# Mean place of the pins that a cell's signal nets join, other than its own
# Nets of more than 32 pins (resets, scan enable) are left out.
proc top_pin_centroid {inst} {
  set x 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > 32} continue
    foreach other $others {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found pin_x pin_y
      if {!$found} continue
      set x [expr {$x + $pin_x}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$x / $count}]
}

set moved 0
set farthest 0
set to_strip 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set w [expr {$x1 - $x0}]; set h [expr {$y1 - $y0}]
  if {$x1 <= $array_left || $x0 >= $array_right} continue
  # An array cell whose pins lie in an edge strip goes to that strip
  set centroid [top_pin_centroid $inst]
  if {$centroid ne "" && ($centroid < $array_left || $centroid > $array_right)} {
    set nx [expr {$centroid < $array_left ? $array_left - $w : $array_right}]
    $inst setLocation $nx $y0
    incr to_strip
    set farthest [expr {max($farthest, abs($nx - $x0))}]
    continue
  }
  foreach slice $boxes {
    lassign $slice sx0 sy0 sx1 sy1
    if {$x1 <= $sx0 || $x0 >= $sx1 || $y1 <= $sy0 || $y0 >= $sy1} continue
    set best ""
    foreach {nx ny} [list [expr {$sx0 - $w}] $y0 $sx1 $y0 $x0 [expr {$sy0 - $h}] $x0 $sy1] {
      if {$nx < [$core xMin] || $nx + $w > [$core xMax] || $ny < [$core yMin] || $ny + $h > [$core yMax]} continue
      set distance [expr {abs($nx - $x0) + abs($ny - $y0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    if {$best eq ""} {
      error "No place in the core beside [$inst getName] over a slice"
    }
    lassign $best distance nx ny
    $inst setLocation $nx $ny
    incr moved
    set farthest [expr {max($farthest, $distance)}]
    break
  }
}
puts [format "Moved %d array cells to the edge strip of their pins and %d cells from over a slice to its edge, the farthest by %.2f um" \
  $to_strip $moved [expr {$farthest / double($units)}]]
