# Scan chain stitching

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Group the chain ports by clock, from the level's SCAN_CHAINS (clock:bit ...)
set chains {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock bit
  dict lappend chains $clock $bit
}

# Order flops along a serpentine of 10 um columns, west to east
proc serpentine {flops micron} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int($x / (10.0 * $micron))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Order flops by clock branch, then along a serpentine within each branch
# A branch is the net at the flops' clock pins before the tree is built: the
# clock itself or one clock gate's output. The tree builder balances branches
# only coarsely (66 ps between the gated and the ungated leaves of one slice
# tree at FF), and a shift path from one flop's QN to the next SI is a few
# tens of ps, so a chain that hopped between branches along a plain serpentine
# gave 1,281 scan inputs under the hold margin after the tree (run K10). The
# branches follow each other by their centres along the same serpentine, so
# a chain changes branch once per branch.
proc branch_order {flops micron} {
  set branches {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend branches [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set keyed {}
  dict for {name members} $branches {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {int($x / (10.0 * $micron))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [dict get $branches [lindex $entry 2]] $micron]
  }
  puts "Scan order: [llength $flops] flops in [dict size $branches] clock branches"
  return $ordered
}

# Put a port buffer, as the flow's other ports have, between a port and its net
# The ports get their buffers here because the flow buffered its ports before
# the chains existed.
proc port_buffer {block port name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hand a scan_out port from its tie cell to the last flop of its chain
proc drive_port {block port net} {
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set name [$port getName]
  set buffer [port_buffer $block $port "scan_output_buffer_[string map {[ _ ] {}} $name]"]
  set port_net [odb::dbNet_create $block "scan_output_[string map {[ _ ] {}} $name]"]
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Buffer a scan_in port and return the net that its chain starts from
proc chain_start {block port} {
  set name [$port getName]
  set buffer [port_buffer $block $port "scan_input_buffer_[string map {[ _ ] {}} $name]"]
  set start [odb::dbNet_create $block "scan_input_[string map {[ _ ] {}} $name]"]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $start
  return $start
}

# Stitch each clock's flops into its chains, splitting the serpentine evenly
dict for {clock bits} $chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [branch_order $flops $micron]
  set count [llength $bits]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * [llength $flops] / $count}]
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set previous [chain_start $block [$block findBTerm "scan_in\[$bit\]"]]
    foreach flop [lrange $flops $first $last] {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    drive_port $block [$block findBTerm "scan_out\[$bit\]"] $previous
    puts "Scan chain $bit on $clock: [expr {$last - $first + 1}] flops"
  }
}
