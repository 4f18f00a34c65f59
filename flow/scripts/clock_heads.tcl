# Delay after a regional clock head, to bring its registers to a reference
#
# The top's register branch has a head buffer in each region (west, east and
# centre), and axi_clk a head of its own (flow/scripts/top_pre_cts.tcl). The
# tree builder and the post-tree balance set them on placement estimates, and
# the routes part them again: on the routed top R8 the east head's registers
# (T3) came at 782 ps at the slow corner against a mean of 886 ps for all
# clk registers (at the tree stage, 841 against 822), and the axi_clk
# registers at 470 ps at the fast corner against clk's 606 ps (480 against
# 549), which made the port register skew, the drop marks' setup, the result
# ports' output hold and the hold from the AXI slave into the bridge.
#
# clock_heads_balance takes a list of {head reference corner}: the head
# buffer's name, the reference (a clock, whose registers' mean arrival it is,
# or "slices", the partitions' flops: clock pin plus insertion delay) and
# the corner. The partitions below a head count by their flops too. Where the mean arrival of the registers below the head falls
# more than the tolerance before the reference's mean, copies of the head go
# in right after it, at its location, so that every register below it moves
# by the same delay; a head whose registers come later is left alone. The
# head's input wire keeps its parasitics; the nets after it are estimated on
# placement (the head's own net becomes a short one to the first copy, and
# the last copy drives the head's former loads), and every other net keeps
# the parasitics of the session. Arrivals are taken midway between early and
# late, as the port budgets take them (::clock_arrival in the sign-off's SDC
# helper, which the project's constraints source).

# A partition's master: a block, or one that the top's global-route hook
# shows the router as core cells (::top_slice_masters)
proc clock_head_partition {master} {
  return [expr {[$master isBlock]
    || ([info exists ::top_slice_masters] && [$master getName] in $::top_slice_masters)}]
}

# Register clock pins below a head, through buffers, inverters and clock gates
proc clock_head_registers {block head} {
  set inst [$block findInst $head]
  if {$inst eq "NULL"} {
    error "clock_heads: no head $head"
  }
  set pins {}
  set walk [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $walk]} {
    set net [lindex $walk 0]
    set walk [lrange $walk 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set name [[$iterm getMTerm] getName]
      if {[clock_head_partition $master]} {
        lappend pins [list [sta::find_pin [$load getName]/$name] slice]
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend walk [[$load findITerm GCLK] getNet]
      } elseif {$name eq "CLK"} {
        lappend pins [list [sta::find_pin [$load getName]/CLK] register]
      } elseif {$name eq "A" && [$load findITerm Y] ne "NULL"} {
        lappend walk [[$load findITerm Y] getNet]
      }
    }
  }
  return $pins
}

# A partition's insertion delay (s) at a corner, midway between its timing
# view's early and late clock tree paths, as the register arrivals are taken
proc clock_head_insertion {corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    if {![string match policy_slice_* [file tail $lib]]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {[regexp "min$pattern" $text -> early] && [regexp "max$pattern" $text -> late]} {
      return [expr {($early + $late) / 2 * 1e-12}]
    }
    error "clock_heads: no clock tree paths in $lib"
  }
  error "clock_heads: no partition view among the $corner libraries"
}

# Mean arrival (s) at a corner of a list of {pin kind}: a register's clock pin,
# or a partition's clock pin, which counts with the partition's insertion
proc clock_head_mean {pins clock corner} {
  sta::worst_slack -max
  set times {}
  foreach entry $pins {
    lassign $entry pin kind
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $rising $clock $corner]} {
      set time [dict get $rising $clock $corner]
      if {$kind eq "slice"} {
        set time [expr {$time + [clock_head_insertion $corner]}]
      }
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock_heads: no $clock arrival at $corner on [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The clock that reaches a head
proc clock_head_clock {pins} {
  sta::worst_slack -max
  foreach entry $pins {
    set rising [::clock_arrival::at_vertex [lindex [[lindex $entry 0] vertices] 0] rise]
    if {[dict size $rising]} {
      return [lindex [dict keys $rising] 0]
    }
  }
  error "clock_heads: no clock reaches the head's registers"
}

# Put one buffer right after a head; return the nets it changed
proc clock_head_stage {block head master index label} {
  set inst [$block findInst $head]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set name ${head}_${label}_$index
  insert_buffer -load_pins $loads -buffer_cell [$master getName] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name $name -net_name ${name}_clk
  set net [[$inst findITerm Y] getNet]
  set buffers [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  if {[llength $buffers] != 1 || [[lindex $buffers 0] getMaster] ne $master} {
    error "clock_heads: no buffer $name after $head"
  }
  set buffer [lindex $buffers 0]
  return [list [$net getName] [[[$buffer findITerm Y] getNet] getName]]
}

# Balance the heads; return the number of buffers inserted
proc clock_heads_balance {heads tolerance_ps label} {
  set block [ord::get_db_block]
  set inserted 0
  foreach entry $heads {
    lassign $entry head reference corner
    set pins [clock_head_registers $block $head]
    # Each stage is a copy of the head, which drives the head's wire, while
    # the head drives the stage beside it
    set master [[$block findInst $head] getMaster]
    set clock [clock_head_clock $pins]
    # The reference is a clock's registers, or the partitions' flops
    if {$reference eq "slices"} {
      set reference_pins {}
      set reference_clock $clock
      foreach inst [$block getInsts] {
        if {[clock_head_partition [$inst getMaster]]} {
          lappend reference_pins [list [sta::find_pin [$inst getName]/clk] slice]
        }
      }
    } else {
      set reference_clock $reference
      set reference_pins [lmap pin [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $reference]] {
        list $pin register
      }]
    }
    set count 0
    set added 0
    set stage_ps 0
    for {set pass 0} {$pass < 4} {incr pass} {
      set own [expr {1e12 * [clock_head_mean $pins $clock $corner]}]
      set target [expr {1e12 * [clock_head_mean $reference_pins $reference_clock $corner]}]
      if {$added} {
        set stage_ps [expr {max(5.0, ($own - $last_own) / $added)}]
      }
      set early [expr {$target - $own}]
      puts [format "clock_heads: %s, %d registers of %s at %.1f ps, %s registers at %.1f ps (%s), %d stages of %.1f ps" \
        $head [llength $pins] $clock $own $reference $target $corner $count $stage_ps]
      if {$early <= $tolerance_ps} break
      # One stage first, to measure it; then as many as fit, stopping short of
      # the target rather than beyond it
      set added [expr {$stage_ps > 0 ? int(floor(($early + $tolerance_ps / 2.0) / $stage_ps)) : 1}]
      if {$added <= 0} break
      set last_own $own
      for {set index 0} {$index < $added} {incr index} {
        foreach name [clock_head_stage $block $head $master $count $label] {
          est::estimate_parasitic_net [get_nets $name]
        }
        incr count
        incr inserted
      }
    }
  }
  return $inserted
}
