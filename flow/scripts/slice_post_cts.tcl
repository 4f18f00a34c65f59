# Slice timing repair after the clock tree

# Split leaf nets whose registers spread far from their driver
# (flow/scripts/leaf_split.tcl): BUFx12f buffers, 24 um squares, loads over
# 30 um from the driver
source [file dirname [info script]]/leaf_split.tcl
leaf_split BUFx12f_ASAP7_75t_L 24 30
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect the nets of the ungated register tree
# Only nets reached from the clock port through the tree's buffers qualify, so
# an SRAM never hangs behind a unit clock gate. Dummy loads of the tree have
# no output net. Inner nets of the tree qualify too, since an SRAM clock pin
# with its wire is a heavier load than a register and needs an earlier tap.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]
set tree_nets {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net ne $root_net} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
puts "Found [llength $tree_nets] nets on the ungated clock tree"

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrivals
if {![dict exists $mean_arrivals slow]} {
  error "No mean register arrival at the slow corner: the tree is not timed"
}
set target [dict get $mean_arrivals slow]
puts [format "Mean register clock arrival, slow corner: %.1f ps" [expr {1e12 * $target}]]

# Slow-corner arrival of a rising clock at an instance pin
proc slice_clock_arrival {inst_name term_name} {
  sta::worst_slack -max
  set pin [get_pins $inst_name/$term_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    error "$inst_name/$term_name has no clk arrival at the slow corner"
  }
  return [dict get $arrivals clk slow]
}

# Each tree net's driver: name, location and arrival
proc slice_tree_drivers {tree_nets} {
  # Bring arrivals up to date after the last netlist change
  sta::worst_slack -max
  set drivers {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        dict set drivers [$net getName] [list $net $x $y \
          [slice_clock_arrival [$inst getName] [[$iterm getMTerm] getName]]]
      }
    }
  }
  return $drivers
}

# Give each SRAM clock pin a buffer of its own, beside the pin
# An SRAM clock pin is 25 fF, the load of some forty register clock pins: hung
# straight on a leaf it made the leaf 20 to 55 ps late (the first runs of this
# stage), for the registers on it too. The buffer takes that load off the tree.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set sram_buffers {}
set index 0
foreach pin $::slice_macro_clock_pins {
  lassign $pin inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {$x - 3 * $units}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set sram_buffers $pin [$buffer getName]
  incr index
}
global_connect

# Tap each SRAM buffer on a tree net near it, one SRAM at a time
# A tap's wire loads the net it joins, and so moves the registers and the
# other SRAMs on that net. Re-tapping every SRAM at once from predicted delays
# oscillated (run G5: arrivals from 37 to 98 ps off the mean over five passes,
# the kept taps 37 ps late). Here each SRAM in turn tries the six nets whose
# driver arrival plus the buffer's estimated delay lies nearest the mean,
# within 80 um of its pin (ranked with 0.2 ps for each um of distance), is
# timed on each and keeps the best; a late arrival counts twice, since it is
# hold lost at the SRAM's address and data pins. A second round repeats this
# with the other SRAMs in place.
proc slice_sram_miss {arrival target} {
  set off [expr {$arrival - $target}]
  return [expr {$off > 0 ? 2 * $off : -$off}]
}
proc slice_tap_sram {block tree_nets target pin buffer_name added} {
  set units [$block getDbUnitsPerMicron]
  set drivers [slice_tree_drivers $tree_nets]
  set input [[$block findInst $buffer_name] findITerm A]
  set current [$input getNet]
  lassign [$input getAvgXY] found x y
  set ranked {}
  for {set radius 80} {[llength $ranked] == 0} {incr radius 40} {
    dict for {name driver} $drivers {
      lassign $driver net driver_x driver_y arrival
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
      if {$distance > $radius} continue
      lappend ranked [list [expr {abs($arrival + $added - $target) + 0.2e-12 * $distance}] $net $distance]
    }
  }
  set candidates [lrange [lsort -real -index 0 $ranked] 0 5]
  if {$current ne "NULL"} {
    set seen 0
    foreach candidate $candidates {
      if {[lindex $candidate 1] eq $current} {
        set seen 1
      }
    }
    if {!$seen} {
      lappend candidates [list 0 $current -1]
    }
  }
  set best ""
  foreach candidate $candidates {
    lassign $candidate predicted net distance
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [slice_clock_arrival {*}$pin]
    set miss [slice_sram_miss $arrival $target]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $distance $arrival]
    }
  }
  lassign $best miss net distance arrival
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  return $best
}

set chosen {}
for {set round 0} {$round < 2} {incr round} {
  set worst 0
  dict for {pin buffer_name} $sram_buffers {
    set added 20e-12
    set input [[$block findInst $buffer_name] findITerm A]
    if {[$input getNet] ne "NULL"} {
      # The buffer and its wires' delay, as measured on its present tap
      set driver_arrival [lindex [dict get [slice_tree_drivers [list [$input getNet]]] [[$input getNet] getName]] 3]
      set added [expr {[slice_clock_arrival {*}$pin] - $driver_arrival}]
    }
    set result [slice_tap_sram $block $tree_nets $target $pin $buffer_name $added]
    dict set chosen $pin $result
  }
  estimate_parasitics -placement
  dict for {pin result} $chosen {
    set worst [expr {max($worst, abs([slice_clock_arrival {*}$pin] - $target))}]
  }
  puts [format "SRAM tap round %d: worst %.1f ps from the mean" $round [expr {1e12 * $worst}]]
}

estimate_parasitics -placement
dict for {pin result} $chosen {
  lassign $result miss net distance
  set arrival [slice_clock_arrival {*}$pin]
  puts [format "Clocked %s through %s from %s, %.1f um from its driver: %.1f ps (%+.1f from the mean)" \
    [join $pin /] [dict get $sram_buffers $pin] [$net getName] $distance [expr {1e12 * $arrival}] \
    [expr {1e12 * ($arrival - $target)}]]
}

# Take the port budgets from the built tree's mean arrival
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Save the tree before repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair setup and hold against the propagated clocks, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Summarize the repaired tree
source [file dirname [info script]]/slice_summary.tcl
slice_summary cts placement
