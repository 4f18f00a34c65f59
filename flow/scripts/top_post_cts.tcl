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

# Shorten the tree builder's delay chain ahead of each region's ungated registers
# The tree builder builds a region's ungated registers (the T1 and T2 valid
# bits, the bridge's and the SSID table's control registers: 83 sinks over
# the west strip's 290 um) as a subtree of their own beside the clock gates,
# and delays it with a chain of buffers to the gates' latency. On R12's
# extracted wires the west strip's ungated registers came 38 ps after its
# gated ones (midway between early and late, SS), against 22 ps on the
# tree's placement estimates, and pipe 2's t1_valid 80 ps after the mean of
# all clk registers, over the specification's 55.6 ps for port registers
# (V15, S-E16); the east strip's came 20 ps after (7 ps on estimates). The
# sparse subtree's long wires gain 13 to 22 ps more on the routes than the
# gated trees' short ones. Each chain loses buffers, one at a time, while
# that brings the ungated registers' mean nearer to TOP_REGS_LEAD ps before
# the gated registers' mean of the region, on placement estimates.
source [file dirname [info script]]/clock_heads.tcl
proc top_regs_trim {block head lead_ps} {
  set root [$block findInst clkbuf_0_${head}_clk_regs]
  if {$root eq "NULL"} {
    return 0
  }
  set regs [clock_head_registers $block [$root getName]]
  set names [dict create]
  foreach entry $regs {
    dict set names [get_full_name [lindex $entry 0]] 1
  }
  set gated [lmap entry [clock_head_registers $block $head] {
    if {[dict exists $names [get_full_name [lindex $entry 0]]]} continue
    set entry
  }]
  if {![llength $gated]} {
    return 0
  }
  set clock [clock_head_clock $regs]
  set removed 0
  set stage_ps 25.0
  while 1 {
    set offset [expr {1e12 * ([clock_head_mean $regs $clock slow] - [clock_head_mean $gated $clock slow])}]
    if {$removed} {
      set stage_ps [expr {max(5.0, ($first_offset - $offset) / $removed)}]
    } else {
      set first_offset $offset
    }
    # The chain's last buffer of the tree builder's delay chain (delaybuf_*)
    # nearest the head
    set buffer NULL
    set net [[$root findITerm A] getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        set buffer $inst
      } elseif {![string match clkbuf_regs_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    puts [format "Ungated registers of %s: %d at %.1f ps from its %d gated ones (slow, estimates), %d chain buffers removed" \
      $head [llength $regs] $offset [llength $gated] $removed]
    if {$buffer eq "NULL" || abs($offset - $stage_ps + $lead_ps) >= abs($offset + $lead_ps)} break
    # The buffer's loads go to its input net, with the timer's own edits
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set input_net [get_nets [$input getName]]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      disconnect_pin [get_nets [$output getName]] $pin
      connect_pin $input_net $pin
    }
    set output_name [$output getName]
    delete_instance [get_cells [$buffer getName]]
    delete_net [get_nets $output_name]
    est::estimate_parasitic_net $input_net
    incr removed
  }
  return $removed
}
foreach region {west east centre} {
  top_regs_trim $block clk_register_$region $::env(TOP_REGS_LEAD)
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
