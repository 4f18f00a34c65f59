# Clock leaf split after the tree

# Split leaf nets whose registers spread far from their driver
# A gated subtree's leaves can span 70 um or more (u_client's s2 and s3
# registers feed every bank), and a BUFx24 at one end of such a net gave the
# far clock pins up to 307 ps of slew (run V6), against 60 ps. Each such net's
# sinks are grouped in 24 um squares, and each group gets a buffer of its own
# at its centre, one level below the old leaf.
# A net qualifies when a buffer drives it, every load is a register or a gate
# (no buffer or macro, the tree builder's dummy loads aside), and some load
# lies more than far_um from the driver; groups are squares of square_um.
proc leaf_split {master_name square_um far_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split_master [[ord::get_db] findMaster $master_name]
  set square [expr {$square_um * $units}]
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
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_um * $units} {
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
}
