# Slice timing repair after the clock tree

# Split leaf nets whose registers spread far from their driver
# A gated subtree's leaves can span 70 um or more (u_client's s2 and s3
# registers feed every bank), and a BUFx24 at one end of such a net gave the
# far clock pins up to 307 ps of slew (run V6), against 60 ps. Each such net's
# sinks are grouped in 24 um squares, and each group gets a buffer of its own
# at its centre, one level below the old leaf.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set square [expr {24 * $units}]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups [dict create]
  set far 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    # The tree builder's dummy loads are buffers with no output net: they stay
    # on the old leaf and do not make it an inner net. Missing them left a
    # gated leaf of run V9 unsplit, its BUFx24 70 um from six registers (75 ps
    # of clock slew against 60 ps).
    if {[string match BUF* [$master getName]] && [[[$iterm getInst] findITerm Y] getNet] eq "NULL"} continue
    if {[$master isBlock] || [string match BUF* [$master getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 30 * $units} {
      set far 1
    }
    dict lappend groups [list [expr {int($x / $square)}] [expr {int($y / $square)}]] $iterm
  }
  if {!$leaf || !$far || [dict size $groups] < 2} continue
  dict for {cell sinks} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name leaf_split_${split_buffers}
    set buffer [odb::dbInst_create $block $split_master $name]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_clk]
    $group_net setSigType CLOCK
    [$buffer findITerm Y] connect $group_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    incr split_buffers
  }
  incr split_nets
}
global_connect
puts "Split $split_nets leaf nets with $split_buffers buffers"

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

# Tap each SRAM buffer on a tree net near it, in two passes
# The nearest leaf alone put most SRAMs on leaves that feed clock gates, up to
# 125 ps ahead of the registers. The first pass taps each buffer on the net
# whose driver arrives 20 ps before the mean register arrival and measures
# what the buffer and its wires add; the second picks the net whose driver
# arrival plus that addition is nearest the mean. Nets whose driver lies
# within 80 um of the pin are ranked by their miss plus 0.2 ps for each um of
# distance, since the wire's own delay is only known after the tap. With the
# nearest 40 um only, some SRAMs came 28 to 35 ps after the mean, which is
# hold lost at their address and data pins.
proc slice_tap_srams {block tree_nets target sram_buffers delays} {
  set units [$block getDbUnitsPerMicron]
  set drivers [slice_tree_drivers $tree_nets]
  set chosen {}
  dict for {pin buffer_name} $sram_buffers {
    set input [[$block findInst $buffer_name] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    lassign [$input getAvgXY] found x y
    set added [expr {[dict exists $delays $pin] ? [dict get $delays $pin] : 20e-12}]
    set best ""
    for {set radius 80} {$best eq ""} {incr radius 40} {
      dict for {name driver} $drivers {
        lassign $driver net driver_x driver_y arrival
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
        if {$distance > $radius} continue
        set off [expr {abs($arrival + $added - $target) + 0.2e-12 * $distance}]
        if {$best eq "" || $off < $best_off} {
          set best $net
          set best_off $off
          set best_distance $distance
        }
      }
    }
    $input connect $best
    dict set chosen $pin [list $best $best_distance]
  }
  return $chosen
}

# Tap, measure and tap again, keeping each SRAM's best tap
# One measured pass left the bucket arrays 28 to 60 ps after the mean, since a
# new tap's wire differs from the one measured. Up to five passes are made,
# until every SRAM is within 10 ps of the mean.
set chosen [slice_tap_srams $block $tree_nets $target $sram_buffers {}]
set best {}
for {set pass 0} {$pass < 5} {incr pass} {
  estimate_parasitics -placement
  set delays {}
  set worst 0
  dict for {pin choice} $chosen {
    lassign $choice net distance
    set arrival [slice_clock_arrival {*}$pin]
    set off [expr {abs($arrival - $target)}]
    set worst [expr {max($worst, $off)}]
    if {![dict exists $best $pin] || $off < [lindex [dict get $best $pin] 1]} {
      dict set best $pin [list $net $off $distance]
    }
    set driver_arrival [lindex [dict get [slice_tree_drivers [list $net]] [$net getName]] 3]
    dict set delays $pin [expr {$arrival - $driver_arrival}]
  }
  puts [format "SRAM tap pass %d: worst %.1f ps from the mean" $pass [expr {1e12 * $worst}]]
  if {$worst < 10e-12} break
  set chosen [slice_tap_srams $block $tree_nets $target $sram_buffers $delays]
}

# Keep the best tap of each SRAM
dict for {pin choice} $best {
  lassign $choice net off distance
  set input [[$block findInst [dict get $sram_buffers $pin]] findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
dict for {pin choice} $best {
  lassign $choice net off distance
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
