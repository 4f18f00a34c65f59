# Top timing repair after the clock tree

# Build the slice branch as a balanced trunk
source [file dirname [info script]]/top_trunk.tcl

# Split leaf nets whose registers spread far from their driver
# Run T11's global route gave a register leaf of pipe 5's T2 (four clock pins
# behind a wire buffer, 87 fF) 1.4 ns of slew at SS, which made the worst
# setup (-587.5 ps) and hold (-362.5 ps) of that stage. As in the slice
# (flow/scripts/leaf_split.tcl): BUFx12f buffers, 24 um squares, loads over
# 30 um from the driver.
source [file dirname [info script]]/leaf_split.tcl
source [file dirname [info script]]/hold_cells.tcl
leaf_split BUFx12f_ASAP7_75t_L 24 30

# Time the built tree
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Slice insertion delay of a corner, midway between the timing view's early
# and late clock tree paths, as the register arrivals are taken
proc top_slice_insertion {corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    if {![string match policy_slice_* [file tail $lib]]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {[regexp "min$pattern" $text -> early] && [regexp "max$pattern" $text -> late]} {
      return [expr {($early + $late) / 2 * 1e-12}]
    }
    error "No clock tree paths in $lib"
  }
  error "No policy_slice view among the $corner libraries"
}

# Mean register arrival of a clock and the slices' pin arrival at a corner
proc top_arrivals {corner} {
  sta::worst_slack -max
  set found {}
  foreach clock {clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict set found $clock [dict get $means $corner]
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    lappend pins [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
  }
  dict set found slices [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  return $found
}

# Set the delay chain ahead of a branch's head buffer to a given length
# Each stage's net is named apart from its buffer, since a netlist may not
# give an instance and a net one name.
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc top_set_chain {block master head length} {
  set head_inst [$block findInst $head]
  set input [$head_inst findITerm A]
  set net [$input getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${head}_delay_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upstream
    set net $upstream
  }
  lassign [$head_inst getLocation] x y
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $master ${head}_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set stage [odb::dbNet_create $block ${head}_delay_${index}_clk]
    $stage setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $stage
    $input connect $stage
    set net $stage
  }
  global_connect
}

# Balance the branches at the slow corner
# The register branch, or the slice branch when the registers are the later,
# is delayed until the top's registers meet the slices' flops (pin arrival
# plus the slice's insertion delay), and axi_clk until its registers meet
# clk's. Each pass measures again and takes the delay of a stage from the
# last change.
set insertion [top_slice_insertion slow]
set lengths [dict create clk_register_root 0 clk_slice_root 0 axi_clk_register_root 0]
set register_stage 15e-12
set axi_stage 15e-12
set limit 80
for {set pass 0} {$pass < 6} {incr pass} {
  set arrivals [top_arrivals slow]
  set clk_arrival [dict get $arrivals clk]
  set slice_arrival [expr {[dict get $arrivals slices] + $insertion}]
  set axi_arrival [dict get $arrivals axi_clk]
  puts [format "Clock balance pass %d, chains %s: clk registers %.1f ps, slice flops %.1f ps, axi_clk registers %.1f ps" \
    $pass $lengths [expr {1e12 * $clk_arrival}] [expr {1e12 * $slice_arrival}] [expr {1e12 * $axi_arrival}]]
  set register_offset [expr {$slice_arrival - $clk_arrival}]
  set axi_offset [expr {$clk_arrival - $axi_arrival}]
  if {abs($register_offset) < 8e-12 && abs($axi_offset) < 8e-12} break

  # Take each chain's stage delay from the last pass
  set register_stages [expr {[dict get $lengths clk_register_root] - [dict get $lengths clk_slice_root]}]
  if {$pass > 0} {
    set moved [expr {$register_stages - $last_register_stages}]
    if {$moved != 0} {
      set register_stage [expr {min(60e-12, max(5e-12, abs((($clk_arrival - $slice_arrival) - $last_skew) / $moved)))}]
    }
    set moved [expr {[dict get $lengths axi_clk_register_root] - $last_axi_stages}]
    if {$moved != 0} {
      set axi_stage [expr {min(60e-12, max(5e-12, abs(($axi_arrival - $last_axi_arrival) / $moved)))}]
    }
  }
  set last_register_stages $register_stages
  set last_skew [expr {$clk_arrival - $slice_arrival}]
  set last_axi_stages [dict get $lengths axi_clk_register_root]
  set last_axi_arrival $axi_arrival

  # Set the new lengths, and stop when a stage is finer than what is left
  set previous $lengths
  set stages [expr {$register_stages + round($register_offset / $register_stage)}]
  set clk_change [expr {(max(0, $stages) - max(0, $register_stages)) * $register_stage}]
  dict set lengths clk_register_root [expr {max(0, $stages)}]
  dict set lengths clk_slice_root [expr {max(0, -$stages)}]
  dict set lengths axi_clk_register_root [expr {max(0, [dict get $lengths axi_clk_register_root] \
    + round(($axi_offset + $clk_change) / $axi_stage))}]
  if {$lengths eq $previous} break
  dict for {head length} $lengths {
    if {$length > $limit} {
      error "The $head chain would need $length stages: the branches are too far apart to balance"
    }
    top_set_chain $block $chain_master $head $length
  }
  estimate_parasitics -placement
}
puts "Delay chains: $lengths"

# Take the port budgets from the built tree's mean arrival
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Save the balanced tree before repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair slew and capacitance with the signal wires estimated on M2
# The channels' horizontal wires run mostly on M2 (46 ohm/um). With the
# platform's 32 ohm/um, 254 channel nets came out over the 0.32 ns slew limit
# once extracted, worst a 165 um net at 0.79 ns.
set_wire_rc -signal -layer M2
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Repair setup, then hold within a buffer budget, then legalize
# About 2,500 endpoints miss hold by up to 70 ps, two thirds of them T1 and
# T2 data inputs and the rest scan inputs, between registers whose clocks part
# near the root of a 700 ps tree, where the 5% derates open more skew than the
# margin. At 5% of the cells the buffers ran out with 2,083 endpoints left, so
# repair may add 12% and what remains is reported.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
# Hold buffers are the kit's delay cells, which the platform bars from use
# with every cell named *xp*. Of the 4,339 hold buffers of T11 (BUFx2, 13 ps
# at FF), 776 inputs of the T1 descriptor registers needed about 52 ps each at
# FF and 63 ps at SS: their port budget has no minimum delay, and the 5%
# derates open about 70 ps between the reference register's clock and theirs
# below the tree's common point. HB4xp67 gives 34 ps at FF and 67 ps at SS for
# 1.4 times BUFx2's area.
hold_delay_cells_free
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 12 -verbose} message]} {
  puts "Hold repair stopped: $message"
}
hold_delay_cells_trim $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Summarize the repaired tree
source [file dirname [info script]]/slice_summary.tcl
slice_summary cts placement
