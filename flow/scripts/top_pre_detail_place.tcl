# Top: move the cells that stand on a slice out to its nearest edge
# The resizer places the buffers of a long net along its line, and that line
# may cross a slice. A buffer left over a slice is legalized only within the
# detailed placer's window (500 sites, 100 rows): in run T20, wire14641 stood
# at (332.4, 19.1) um, 25 um inside u_slice1, and legalization failed on it
# (DPL-0036). Each such cell is moved to the nearest point outside the slice
# (and its halo) that lies in the core, and the detailed placer then
# legalizes it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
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
}
if {[llength $boxes] != 8} {
  error "Expected 8 slices, found [llength $boxes]"
}
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set w [expr {$x1 - $x0}]; set h [expr {$y1 - $y0}]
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
puts [format "Moved %d cells from over a slice to its edge, the farthest by %.2f um" \
  $moved [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
