# Top clock tree preparation

# Estimate clock wires as M5
set_wire_rc -clock -layer M5

# Size the clock gates up for their trees
# The wrapper's ICGx1 drove a gated tree's first wire with a 387 ps slew, which
# put 285 ps into one gate and 480 ps of skew onto its pipe's T1 flops.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "Sized $resized clock gates to ICGx4"

# Split clk into a slice branch and a register branch
# The slices' flops sit a slice insertion delay (about 360 ps at the slow
# corner) behind their clock pins, so the top's registers must be clocked that
# much later than the root gates. A buffer at the head of each branch lets the
# post-tree hook delay the register branch alone. The tree builder then
# balances the eight root gates among themselves on the slice branch.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

proc top_branch_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# The two heads stand apart, since the tree builder dropped one of two sinks
# at the same point.
set micron [$block getDbUnitsPerMicron]
set inside [expr {$port_y - 5 * $micron}]
set slice_root [top_branch_buffer $block $buffer_master clk_slice_root [expr {$port_x - 3 * $micron}] $inside]
set register_root [top_branch_buffer $block $buffer_master clk_register_root [expr {$port_x + 3 * $micron}] $inside]
set root_gates 0
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $slice_root || $inst eq $register_root} continue
  set to_slice 0
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach sink [$gated getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          set to_slice 1
        }
      }
    }
  }
  $iterm disconnect
  if {$to_slice} {
    $iterm connect [[$slice_root findITerm Y] getNet]
    incr root_gates
  } else {
    $iterm connect [[$register_root findITerm Y] getNet]
  }
}
[$slice_root findITerm A] connect $port_net
[$register_root findITerm A] connect $port_net
global_connect
puts "Split clk: $root_gates root gates on clk_slice_root, the registers on clk_register_root"
if {$root_gates != 8} {
  error "Expected 8 root gates on clk, found $root_gates"
}

# Give each region of the register branch a head of its own
# The registers and gates of the branch stand in the west strip (T1, T2 and
# the SSID table, about 280 sinks), the east strip (T3, 16 sinks) and the
# north strip and row channels (the bridge, the reset and the root gates).
# Built as one tree over the die (run T19), the east strip's sinks hung on
# leaves in the west half: pipe 7's T3 gate was clocked from a leaf at
# x 174 um through 380 um of wire buffers, so that its clock was mostly wire
# delay, 17 ps earlier than the port budgets' reference register at SS and
# 57 ps later at FF, and the drop marks missed setup and hold on one path.
# With a head in each region, the tree builder builds each region's subtree
# in its region and balances the heads against each other. A sink within
# 20 um of a strip (the reset register, the drop threshold's gate) joins it.
set slice_left [[$block getDieArea] xMax]
set slice_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set slice_left [expr {min($slice_left, [[$inst getBBox] xMin])}]
  set slice_right [expr {max($slice_right, [[$inst getBBox] xMax])}]
}
proc top_region {x} {
  if {$x < $::top_slice_left + 20 * $::top_micron} {
    return west
  } elseif {$x >= $::top_slice_right - 20 * $::top_micron} {
    return east
  }
  return centre
}
set ::top_slice_left $slice_left
set ::top_slice_right $slice_right
set ::top_micron $micron
set register_net [[$register_root findITerm Y] getNet]

# Give a clock gate a copy in each other region that holds its registers
# The bridge's command gate in the west strip clocked 53 registers from the
# strip's north end to x 304 um in the north strip, where they write the
# slices' configuration inputs. Its one subtree put the far registers about
# 400 ps after the mean of the clk registers on the global routes (run G15).
# A copy at the centre of each other region's registers, with the gate's own
# enables, lets that region's head clock them through a short subtree.
set cloned 0
foreach iterm [$register_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  lassign [$gate getLocation] gate_x gate_y
  set home [top_region $gate_x]
  set by_region [dict create]
  foreach sink [$gated getITerms] {
    if {![$sink isInputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    set region [top_region $x]
    if {$region ne $home} {
      dict lappend by_region $region $sink
    }
  }
  dict for {region sinks} $by_region {
    if {[llength $sinks] < 4} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$gated getName]_$region]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $copy_net
    }
    puts [format "Clock gate %s: %d of its registers in the %s region on a copy at (%.1f, %.1f) um" \
      [$gate getName] [llength $sinks] $region [expr {double($sum_x) / [llength $sinks] / $micron}] \
      [expr {double($sum_y) / [llength $sinks] / $micron}]]
    incr cloned
  }
}
puts "Copied $cloned clock gates into other regions"

set region_sinks [dict create west {} east {} centre {}]
foreach iterm [$register_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend region_sinks [top_region $x] $iterm
}
dict for {region sinks} $region_sinks {
  if {[llength $sinks] == 0} {
    if {$region eq "centre"} continue
    error "No register of clk in the $region region"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set head [top_branch_buffer $block $buffer_master clk_register_$region \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect [[$head findITerm Y] getNet]
  }
  [$head findITerm A] connect $register_net
  puts [format "Register branch: %d sinks under clk_register_%s at (%.1f, %.1f) um" $count $region \
    [expr {double($sum_x) / $count / $micron}] [expr {double($sum_y) / $count / $micron}]]
}
global_connect

# Give axi_clk a head buffer too, for the same balancing
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_box [[$block findBTerm axi_clk] getBBox]
set axi_root [top_branch_buffer $block $buffer_master axi_clk_register_root \
  [$axi_box xMin] [expr {[$axi_box yMin] - 5 * [$block getDbUnitsPerMicron]}]]
foreach iterm [$axi_net getITerms] {
  if {[$iterm getInst] eq $axi_root} continue
  $iterm disconnect
  $iterm connect [[$axi_root findITerm Y] getNet]
}
[$axi_root findITerm A] connect $axi_net
global_connect
