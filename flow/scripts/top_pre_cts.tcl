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
