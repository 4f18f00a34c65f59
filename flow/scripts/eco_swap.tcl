# Threshold-voltage swaps on the routed database (ECO_SWAP)
#
# Sourced by the ECO stage (flow/scripts/eco.tcl) after it has read the
# routed database, its extracted wires and the project's constraints. Each
# cell of the kit comes in three threshold voltages, _R, _L and _SL, slowest
# to fastest, with one footprint and the same pins: the LEF macros differ
# only in their implant layers. A swap therefore changes no wire, and the
# extracted wires still hold after it, so the step needs no route. It works
# in three passes, each swap timed at every corner on the extracted wires and
# kept only where it helps. The step runs the endpoint pass, the port skew
# pass, the endpoint pass again, the slew pass and the endpoint pass once
# more:
#
# - Port register skew: a clock buffer, inverter or gate above port
#   registers that come more than ECO_SWAP_PORT_SKEW ps before the mean
#   arrival of their clock's registers is made slower, and one above late
#   port registers faster, while the worst distance of a port register from
#   the mean at any corner falls; in each of up to four passes, the
#   ECO_SWAP_CLOCK_CELLS cells above the most such registers are tried.
# - Endpoints that miss setup or hold at any corner, the worst first: the
#   ECO_SWAP_PATH_CELLS cells of the worst path nearest the endpoint, and
#   the clock cells that serve at most ECO_SWAP_LOCAL_SINKS pins before the
#   endpoint's register, each in the direction that helps, while the worse
#   of the endpoint's setup and hold slack rises (the useful skew of a port
#   register, whose data and clock both count from the mean, is balanced so).
#   A partition's inputs whose setup slack is under ECO_SWAP_BLOCK_MARGIN
#   ps count too, and are raised to that margin.
# - Pins over a slew limit: the net's driver is made faster while the net's
#   worst slew falls.
#
# A swap stays only if, at every corner, the worst setup and hold slack stay
# at or above the lower of their value before it and ECO_SWAP_FLOOR ps, and
# (outside the port skew pass) the total negative slack of each does not
# grow, and if the worst slew on
# the nets of the swapped cell's pins stays within ECO_SWAP_SLEW_LIMIT ps or
# does not grow. ECO_SWAP_MINUTES bounds the step; it says when it stops
# there.

# The kit's threshold voltages, slowest first
set ::swap_flavors {R L SL}

# The masters of an instance's cell in every threshold voltage, slowest first;
# empty for a cell without flavors (a partition, an SRAM, a filler)
proc swap_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavor]} {
    return {}
  }
  set masters {}
  foreach other $::swap_flavors {
    set master [[ord::get_db] findMaster $base$other]
    if {$master eq "NULL"} {
      return {}
    }
    lappend masters $master
  }
  return $masters
}

# The master one step slower (-1) or faster (+1), or NULL
proc swap_next {inst step} {
  set masters [swap_masters $inst]
  if {![llength $masters]} {
    return NULL
  }
  set index [expr {[lsearch -exact $masters [$inst getMaster]] + $step}]
  if {$index < 0 || $index >= [llength $masters]} {
    return NULL
  }
  return [lindex $masters $index]
}

proc swap_set {inst master} {
  if {![$inst swapMaster $master]} {
    error "eco swap: [$inst getName] could not take [$master getName]"
  }
}

# Worst and total negative setup and hold slack (ps) at each corner
proc swap_timing {} {
  set timing {}
  foreach corner $::eco_corners {
    dict set timing $corner [list \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  return $timing
}

# True when a state keeps the floors against an earlier one
proc swap_timing_kept {before after} {
  set floor $::swap_floor
  dict for {corner figures} $before {
    lassign $figures setup_wns setup_tns hold_wns hold_tns
    lassign [dict get $after $corner] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
    if {$new_setup_wns < min($setup_wns, $floor) - 0.05 || $new_hold_wns < min($hold_wns, $floor) - 0.05} {
      return 0
    }
    if {$::swap_tns_kept && ($new_setup_tns < $setup_tns - 0.05 || $new_hold_tns < $hold_tns - 0.05)} {
      return 0
    }
  }
  return 1
}

# Pins of a net and their worst slew (ps)
proc swap_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Pins over a slew limit at any corner ({name 1})
proc swap_slew_pins {} {
  set over {}
  foreach corner $::eco_timing_corners {
    foreach name [eco_check_pins $corner max_slew] {
      dict set over $name 1
    }
  }
  return $over
}

# The nets that an instance drives
proc swap_output_nets {inst} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# The state that a swap is judged against: each corner's slack as of the
# last swap kept
proc swap_state {} {
  set ::swap_state_timing [swap_timing]
}

# The worst slew (ps) on the nets of an instance's pins
proc swap_local_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set worst [expr {max($worst, [swap_net_slew $net])}]
    }
  }
  return $worst
}

# Try one swap: keep it when the figure that measure returns gets better by
# the command better, the floors hold, and the worst slew on the
# instance's nets stays within ECO_SWAP_SLEW_LIMIT ps or does not grow;
# else undo it. figure is the measure before the swap, where the caller has
# it.
proc swap_try {inst step measure better {figure ""}} {
  set master [swap_next $inst $step]
  if {$master eq "NULL"} {
    incr ::swap_refused(flavor)
    return 0
  }
  set old [$inst getMaster]
  if {$figure eq ""} {
    set figure [{*}$measure]
  }
  set slew [swap_local_slew $inst]
  swap_set $inst $master
  set after_figure [{*}$measure]
  if {![{*}$better $figure $after_figure]} {
    incr ::swap_refused(figure)
  } elseif {[swap_local_slew $inst] > max($slew, $::swap_slew_limit)} {
    incr ::swap_refused(slew)
  } else {
    set timing [swap_timing]
    if {[swap_timing_kept $::swap_state_timing $timing]} {
      set ::swap_state_timing $timing
      set ::swap_last_figure $after_figure
      incr ::swap_count([expr {$step > 0 ? "faster" : "slower"}])
      return 1
    }
    incr ::swap_refused(timing)
  }
  swap_set $inst $old
  return 0
}

# Print and clear the count of swaps refused, by reason
proc swap_refusals {} {
  puts [format "eco swap: refused %d swaps for want of a flavor, %d that did not help, %d over the slew limit, %d under the floors" \
    $::swap_refused(flavor) $::swap_refused(figure) $::swap_refused(slew) $::swap_refused(timing)]
  array set ::swap_refused {flavor 0 figure 0 slew 0 timing 0}
}

proc swap_out_of_time {} {
  if {[clock seconds] > $::swap_deadline} {
    if {!$::swap_timed_out} {
      puts "eco swap: stopped at its limit of $::swap_minutes minutes"
      set ::swap_timed_out 1
    }
    return 1
  }
  return 0
}

# The clock cells above a register's clock pin, nearest first: buffers,
# inverters and clock gates up to the clock port
proc swap_clock_path {clock_pin} {
  set cells {}
  set net [get_nets -quiet -of_objects $clock_pin]
  while {$net ne ""} {
    set driver [eco_net_driver $net]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      set input {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend input $pin
        }
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $ref]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    if {[llength $input] != 1} break
    lappend cells [sta::sta_to_db_inst $cell]
    set net [get_nets -quiet -of_objects $input]
  }
  return $cells
}

# Port registers' distance from their clock's mean arrival (ps) at each
# corner: {worst excess} over all clocks, where excess sums what each is
# over the target
proc swap_port_skew_figure {} {
  set worst 0.0
  set ::swap_port_worst ""
  set excess 0.0
  set ::swap_port_offsets {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set cell [get_cells -of_objects $pin]
      if {![dict exists $::swap_port_registers [get_full_name $cell]]} continue
      set offset 0.0
      dict for {corner time} $corners {
        set off [expr {1e12 * ($time - [dict get $means $corner])}]
        if {abs($off) > abs($offset)} {
          set offset $off
        }
      }
      dict set ::swap_port_offsets $pin $offset
      if {abs($offset) > $worst} {
        set ::swap_port_worst [format "%s %+.1f ps" [get_full_name $pin] $offset]
      }
      set worst [expr {max($worst, abs($offset))}]
      set excess [expr {$excess + max(0.0, abs($offset) - $::swap_port_target)}]
    }
  }
  return [list $worst $excess]
}
proc swap_port_skew_better {before after} {
  lassign $before worst excess
  lassign $after new_worst new_excess
  return [expr {$new_worst < $worst - 0.05 || ($new_worst <= $worst + 0.05 && $new_excess < $excess - 0.05)}]
}

proc swap_port_skew_pass {} {
  set figure [swap_port_skew_figure]
  lassign $figure worst excess
  set start $worst
  puts [format "eco swap: port registers at most %.1f ps from their clock's mean (%s), %.1f ps over %.1f ps in all" \
    $worst $::swap_port_worst $excess $::swap_port_target]
  set tried {}
  for {set pass 0} {$pass < 4 && $worst > $::swap_port_target && ![swap_out_of_time]} {incr pass} {
    # Each clock cell above an early or a late port register, with the
    # registers over the target below it; a cell above both kinds is left
    set votes {}
    dict for {pin offset} $::swap_port_offsets {
      if {abs($offset) <= $::swap_port_target} continue
      set step [expr {$offset < 0 ? -1 : 1}]
      foreach inst [swap_clock_path $pin] {
        set name [$inst getName]
        if {[dict exists $votes $name] && [lindex [dict get $votes $name] 1] != $step} {
          dict set votes $name [list $inst 0 0]
          continue
        }
        set count [expr {[dict exists $votes $name] ? [lindex [dict get $votes $name] 2] : 0}]
        dict set votes $name [list $inst $step [incr count]]
      }
    }
    set candidates [lrange [lsort -integer -decreasing -index 2 [lmap {name vote} $votes {
      if {[lindex $vote 1] == 0} continue
      set vote
    }]] 0 [expr {$::swap_clock_cells - 1}]]
    set kept 0
    puts "eco swap: port skew pass $pass, [llength $candidates] clock cells to try,\
      [llength [lsearch -all -index 1 $candidates -1]] of them slower"
    foreach candidate $candidates {
      if {[swap_out_of_time]} break
      lassign $candidate inst step count
      while {[swap_try $inst $step swap_port_skew_figure swap_port_skew_better $figure]} {
        set figure $::swap_last_figure
        incr kept
        puts [format "eco swap: clock cell %s to %s (%d port registers below over the target)" \
          [$inst getName] [[$inst getMaster] getName] $count]
      }
    }
    swap_refusals
    set figure [swap_port_skew_figure]
    lassign $figure worst excess
    puts [format "eco swap: port skew pass %d, %d swaps, port registers at most %.1f ps from the mean (%s)" \
      $pass $kept $worst $::swap_port_worst]
    if {!$kept} break
  }
  return [list $start $worst]
}

# The worse of an endpoint's setup and hold slack over the corners (ps)
proc swap_endpoint_figure {pin} {
  sta::worst_slack -max
  return [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
}
# The setup slack of a partition's input over the corners (ps)
proc swap_setup_figure {pin} {
  sta::worst_slack -max
  return [get_property $pin slack_max]
}
proc swap_rises {before after} {
  return [expr {$after > $before + 0.05}]
}

# Cells on the worst path into an endpoint at a corner, the endpoint's own
# register included
proc swap_path_cells {pin delay corner} {
  set cells {}
  foreach end [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] {
    foreach path_pin [[$end path] pins] {
      # A port on the path has no instance of its own
      if {[get_ports -quiet [get_full_name $path_pin]] ne ""} continue
      set cell [get_cells -quiet -of_objects $path_pin]
      if {[llength $cell] != 1 || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} continue
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Clock cells before a register that serve at most a few registers
proc swap_local_clock_cells {register} {
  if {![dict exists $::swap_clock_pins [$register getName]]} {
    return {}
  }
  set clock_pin [dict get $::swap_clock_pins [$register getName]]
  set cells {}
  foreach inst [swap_clock_path $clock_pin] {
    set sinks 0
    foreach net [swap_output_nets $inst] {
      incr sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    if {$sinks > $::swap_local_sinks} break
    lappend cells $inst
  }
  return $cells
}

proc swap_endpoint_pass {} {
  set targets {}
  foreach corner $::eco_corners {
    foreach delay {min max} {
      foreach name [eco_failing_endpoints $corner $delay] {
        if {![dict exists $targets $name]} {
          dict set targets $name [list $corner $delay]
        }
      }
    }
  }
  puts "eco swap: [dict size $targets] endpoints miss setup or hold at a corner"
  # A partition's inputs to a margin of their own (ECO_SWAP_BLOCK_MARGIN),
  # in setup alone; the other endpoints to the floor; the worst first
  set ranked {}
  set blocks {}
  if {$::swap_block_margin > $::swap_floor} {
    sta::worst_slack -max
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"] {
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup >= $::swap_block_margin} continue
        set name [get_full_name $pin]
        dict set blocks $name 1
        lappend ranked [list $name $setup slow max $::swap_block_margin swap_setup_figure]
      }
    }
    puts "eco swap: [dict size $blocks] partition inputs under $::swap_block_margin ps of setup"
  }
  dict for {name miss} $targets {
    if {[dict exists $blocks $name]} continue
    set pin [eco_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    lappend ranked [list $name [swap_endpoint_figure $pin] {*}$miss $::swap_floor swap_endpoint_figure]
  }
  set block_pins [llength [lmap name [dict keys $blocks] {expr {[dict exists $targets $name] ? [continue] : $name}}]]
  set mended 0
  foreach entry [lsort -real -index 1 $ranked] {
    if {[swap_out_of_time]} break
    lassign $entry name start corner delay floor measure
    set pin [eco_pin $name]
    set start [$measure $pin]
    for {set pass 0} {$pass < 3} {incr pass} {
      set figure [$measure $pin]
      if {$figure >= $floor} break
      # The side that misses now, and the direction that helps it; a
      # partition's input is raised in setup alone
      sta::worst_slack -max
      set hold_misses [expr {$measure eq "swap_endpoint_figure" && [get_property $pin slack_min] <= [get_property $pin slack_max]}]
      set delay [expr {$hold_misses ? "min" : "max"}]
      set worst_corner $corner
      set worst_slack 1e9
      foreach c $::eco_corners {
        set ends [find_timing_paths -to $pin -path_delay $delay -scenes $c -group_path_count 1]
        if {[llength $ends] && [sta::time_sta_ui [[lindex $ends 0] slack]] < $worst_slack} {
          set worst_slack [sta::time_sta_ui [[lindex $ends 0] slack]]
          set worst_corner $c
        }
      }
      set data_step [expr {$hold_misses ? -1 : 1}]
      set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set candidates {}
      foreach inst [swap_local_clock_cells $register] {
        lappend candidates [list $inst [expr {-$data_step}]]
      }
      foreach inst [lrange [swap_path_cells $pin $delay $worst_corner] 0 [expr {$::swap_path_cells - 1}]] {
        lappend candidates [list $inst $data_step]
      }
      set kept 0
      foreach candidate $candidates {
        if {[swap_out_of_time]} break
        lassign $candidate inst step
        while {[swap_try $inst $step [list $measure $pin] swap_rises]} {
          incr kept
          if {[$measure $pin] >= $floor} break
        }
        if {[$measure $pin] >= $floor} break
      }
      if {!$kept} break
    }
    set end [$measure $pin]
    if {$end > $start + 0.05} {
      incr mended
      puts [format "eco swap: %s, %s %.1f to %.1f ps" $name \
        [expr {$measure eq "swap_endpoint_figure" ? "worse of setup and hold" : "setup"}] $start $end]
    }
  }
  swap_refusals
  return [list [expr {[dict size $targets] + $block_pins}] $mended]
}

proc swap_slew_pass {} {
  set over [swap_slew_pins]
  set drivers {}
  foreach name [dict keys $over] {
    set pin [eco_pin $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [eco_net_driver $net]
    if {$driver eq ""} continue
    dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] $net
  }
  puts "eco swap: [dict size $over] pins over a slew limit, on [dict size $drivers] nets"
  dict for {name net} $drivers {
    if {[swap_out_of_time]} break
    set inst [[ord::get_db_block] findInst $name]
    while {[swap_try $inst 1 [list swap_net_slew $net] swap_falls]} {
      puts [format "eco swap: driver %s to %s, worst slew of its net %.1f ps" $name \
        [[$inst getMaster] getName] [swap_net_slew $net]]
    }
  }
  swap_refusals
  return [list [dict size $over] [dict size [swap_slew_pins]]]
}
proc swap_falls {before after} {
  return [expr {$after < $before - 0.05}]
}

# Run the step; returns its summary line
proc eco_swap_step {} {
  set ::swap_floor [eco_setting ECO_SWAP_FLOOR 2]
  set ::swap_port_target [eco_setting ECO_SWAP_PORT_SKEW 45]
  set ::swap_local_sinks [eco_setting ECO_SWAP_LOCAL_SINKS 4]
  set ::swap_path_cells [eco_setting ECO_SWAP_PATH_CELLS 16]
  set ::swap_slew_limit [eco_setting ECO_SWAP_SLEW_LIMIT 320]
  set ::swap_clock_cells [eco_setting ECO_SWAP_CLOCK_CELLS 40]
  set ::swap_block_margin [eco_setting ECO_SWAP_BLOCK_MARGIN 0]
  set ::swap_minutes [eco_setting ECO_SWAP_MINUTES 40]
  set ::swap_deadline [expr {[clock seconds] + 60 * $::swap_minutes}]
  set ::swap_timed_out 0
  array set ::swap_count {faster 0 slower 0}
  array set ::swap_refused {flavor 0 figure 0 slew 0 timing 0}
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set ::swap_port_registers [eco_port_registers]
  set ::swap_clock_pins {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    dict set ::swap_clock_pins [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getName] $clock_pin
  }
  set start [clock seconds]
  swap_state
  set ::swap_tns_kept 1
  # The endpoints first, so that the port skew pass finds slack to spend
  lassign [swap_endpoint_pass] missed mended
  # A clock swap for the port skew moves many endpoints at once: it keeps
  # each corner's worst slacks but may add to the totals, which the next
  # endpoint pass takes back
  set ::swap_tns_kept 0
  lassign [swap_port_skew_pass] skew_start skew_end
  set ::swap_tns_kept 1
  swap_state
  lassign [swap_endpoint_pass] missed_again mended_again
  lassign [swap_slew_pass] slew_start slew_end
  lassign [swap_endpoint_pass] missed_last mended_last
  set line [format "threshold-voltage swaps: %d cells faster, %d slower; %d endpoints missing setup or hold, %d of them bettered; port registers at most %.1f ps from the mean before, %.1f ps after; then %d and %d endpoints; %d pins over a slew limit before, %d after; then %d and %d endpoints; %d s%s" \
    $::swap_count(faster) $::swap_count(slower) $missed $mended $skew_start $skew_end \
    $missed_again $mended_again $slew_start $slew_end $missed_last $mended_last \
    [expr {[clock seconds] - $start}] [expr {$::swap_timed_out ? ", stopped at its time limit" : ""}]]
  puts "eco: $line"
  return $line
}
