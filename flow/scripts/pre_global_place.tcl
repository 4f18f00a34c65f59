# Before global placement

# Keep scan_en out of the timing-driven placer's buffering, which stops on its
# net of 3,300 loads spread over the die and the slices (RSZ-2008). The net is
# released, with a port buffer, after global placement.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set_dont_touch [get_nets [$scan_enable getName]]

# Fence the edge strips
# The architecture puts T1, T2 and the profile table in the west strip and T3
# in the east strip. Left free, the placer strung pipe 3's T1 flops along
# 290 um of channel, with their clock gate in the centre channel, and that
# gate's subtree came 340 ps after the mean register arrival.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_left [$core xMax]
set slice_right [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set slice_left [expr {min($slice_left, [$box xMin])}]
  set slice_right [expr {max($slice_right, [$box xMax])}]
}
set gap [$block getDbUnitsPerMicron]
set strips [dict create \
  west [list [$core xMin] [$core yMin] [expr {$slice_left - $gap}] [$core yMax]] \
  east [list [expr {$slice_right + $gap}] [$core yMin] [$core xMax] [$core yMax]]]
set patterns [dict create west {pipe*.u_ingress_stage.* u_ssid_table.*} east {pipe*.u_egress_stage.*}]
set port_sides [dict create desc_ west tm_ east]

# Assign the registers and clock gates by name
set side_of [dict create]
foreach inst [$block getInsts] {
  dict for {side names} $patterns {
    foreach pattern $names {
      if {[string match $pattern [$inst getName]]} {
        dict set side_of $inst $side
      }
    }
  }
}

# Pin each root gate's enable register beside its gate
# The root gates stand at the head of the slice branch, about 500 ps ahead of
# the top's registers at SS, so the paths into their enables have about
# 480 ps. Placed with the west strip's wake logic, pipe 1's enable register
# reached its gate 410 um away through three placement buffers and missed by
# 74 ps (run X1). The enable register's own inputs are full-cycle paths,
# which can take the distance. Each gate's drain counter is held beside it
# as well: left free, it was placed in the west strip with the wake terms of
# the T1 and T2 registers, and the path from the slice's busy output to the
# enable register crossed the die twice (-182.8 ps at pipe 7, run X6). The
# registers and gates are held (FIRM) at
# their places through global placement, so that the gates between them are
# placed beside them, and released for legalization before the resizer
# (flow/scripts/top_pre_resize.tcl). Fences of two cells stopped the placer
# after one iteration (run X3). The core reset register, pinned in the middle
# of the array as well (run X4), made the resizer's buffer chain of the reset
# net longer and the slices' reset inputs 100 to 130 ps late, so it stays
# free. The root gates' reset term comes from a copy of the reset register
# of its own (gate_reset), held at the centre of the eight gates, in the
# channel between the columns: fed from core_reset_n's buffer tree, the gates'
# enables missed setup by up to 105 ps at SS (run X5). The gates' final place,
# at their slices' clock pins in the row channel above, is set by the trunk
# after the tree.
# A pinned cell stands on the nearest row at or above the point, on the
# row's sites, in the orientation of the row.
proc top_pin_cell {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No row under ($x, $y) for [$inst getName]"
  }
  lassign [$best getOrigin] row_x row_y
  set pitch [$best getSpacing]
  set x [expr {$row_x + round(($x - $row_x) / double($pitch)) * $pitch}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend ::top_pinned_cells [$inst getName]
}
set ::top_pinned_cells {}
set pins_by_gate [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_root_gate_control\.gate\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} continue
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lassign [$sink getAvgXY] found pin_x pin_y
      dict set pins_by_gate $index [list $pin_x [expr {[[[$sink getInst] getBBox] yMax] + 2 * $gap}]]
    }
  }
}
if {[dict size $pins_by_gate] != 8} {
  error "Expected 8 root gates beside slices, found [dict size $pins_by_gate]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_root_gate_control\.gate\\?\[([0-9]+)\\?\]\.(enable\$|drain\\?\[([0-9])\\?\]\$|u_root_gate\.u_icg$)} $name -> index kind bit]} {
    lassign [dict get $pins_by_gate $index] x y
    if {$kind eq "enable\$"} {
      set offset [expr {3 * $gap}]
    } elseif {$bit ne ""} {
      set offset [expr {(5 + 2 * $bit) * $gap}]
    } else {
      set offset 0
    }
    top_pin_cell $inst [expr {$x + $offset}] $y
    dict set side_of $inst root_gate
  }
}
set centre_x 0
set centre_y 0
dict for {index point} $pins_by_gate {
  set centre_x [expr {$centre_x + [lindex $point 0] / 8.0}]
  set centre_y [expr {$centre_y + [lindex $point 1] / 8.0}]
}
set gate_reset [$block findInst {u_reset_control.gate_reset$_DFF_P_}]
if {$gate_reset eq "NULL"} {
  error "The root gates' reset register u_reset_control.gate_reset\$_DFF_P_ was not found"
}
top_pin_cell $gate_reset [expr {round($centre_x)}] [expr {round($centre_y)}]
dict set side_of $gate_reset root_gate
if {[llength $::top_pinned_cells] != 57} {
  error "Expected 57 cells to pin (8 root gates with their enable and drain registers, the gates' reset register), found [llength $::top_pinned_cells]"
}
puts "Pinned [llength $::top_pinned_cells] cells for global placement: the root gates, their enable and drain registers and their reset register"

# Add the logic whose every fenced neighbour is on one side
# Synthesis flattens the gates out of their modules, so a gate joins a strip
# when it connects only to that strip's cells, its ports and other free gates.
# Nets of more than 32 pins (scan enable, resets) are left out. A gate
# between a slice and the east strip joins that strip too: left free, the gate
# that merges pipe 7's drop mark into its T3 result bit (run T19) stood
# 70 um north of its register, by the slice's pin, and its net to the
# register took two wire buffers; the wire from the slice is long wherever
# the gate stands. The same rule for the west strip took 1,263 more cells
# into it, and one could not be legalized there (DPL-0036, run X2).
proc top_strip_neighbours {inst side_of port_sides} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[$net getITermCount] + [$net getBTermCount] > 32} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[[$neighbour getMaster] isBlock]} {
        lappend found slice
      } elseif {[dict exists $side_of $neighbour]} {
        lappend found [dict get $side_of $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set side other
      dict for {prefix port_side} $port_sides {
        if {[string match ${prefix}* [$bterm getName]]} {
          set side $port_side
        }
      }
      lappend found $side
    }
  }
  return [lsort -unique $found]
}
for {set pass 0} {$pass < 8} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $side_of $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [string match TAPCELL* [$master getName]]} continue
    set sides [top_strip_neighbours $inst $side_of $port_sides]
    if {[llength $sides] > 1 && "east" in $sides} {
      set sides [lsearch -all -inline -not -exact $sides slice]
    }
    if {[llength $sides] == 1 && [lindex $sides 0] in {west east}} {
      dict set side_of $inst [lindex $sides 0]
      incr joined
    }
  }
  if {$joined == 0} break
}

# Create the fences
dict for {side box} $strips {
  set region [odb::dbRegion_create $block ${side}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${side}_strip]
  set count 0
  dict for {inst inst_side} $side_of {
    if {$inst_side eq $side} {
      $group addInst $inst
      incr count
    }
  }
  puts "Fenced $count cells into the $side strip"
}
