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

# Add the logic whose every fenced neighbour is on one side
# Synthesis flattens the gates out of their modules, so a gate joins a strip
# when it connects only to that strip's cells, its ports and other free gates.
# Nets of more than 32 pins (scan enable, resets) are left out.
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
