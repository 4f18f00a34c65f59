# Useful skew and the timing procedures that it shares with the ECO stage

# Sourced by the routed-level ECO (flow/scripts/eco.tcl) and by the top's
# repair on the global routes (flow/scripts/top_pre_global_route.tcl). The
# caller sets ::eco_timing_corners to the corners that it times, and sources
# the sign-off's clock arrival procedures (mean_clock_arrival,
# ::clock_arrival::at_vertex) that its SDC uses.

# Escape a pin name for get_pins
proc eco_pin {name} {
  return [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}

# Endpoints that miss setup (max) or hold (min) at one corner
proc eco_failing_endpoints {corner delay} {
  tee -quiet -variable text [list report_checks -path_delay $delay -scenes $corner \
    -group_path_count 1000000 -slack_max -1e-6 -format end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Driver pin of a net (an instance's output), or "" for a port or no driver
proc eco_net_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# Move a load pin from its net to another; re-estimate both nets
# The timer's own network edits keep it and the database in step.
proc eco_move_pin {pin to_net} {
  set from [get_nets -of_objects $pin]
  disconnect_pin $from $pin
  connect_pin $to_net $pin
  est::estimate_parasitic_net $from
  est::estimate_parasitic_net $to_net
  return $from
}

# Worst setup and hold slack (ps) of a pin over the timing corners
proc eco_pin_slacks {pin} {
  sta::worst_slack -max
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Useful skew at registers that miss setup (ECO_SKEW_CELL)
# A register whose data misses setup at a corner, while the paths from it keep
# slack, gets buffers right before its clock pin. Its clock then comes later,
# up to ECO_SKEW_LIMIT ps after the clock's mean arrival at any corner: the
# port budgets count from that mean, and the specification holds registers on
# port paths within 5% of the period of it. On R12 the drop marks of T3 (the
# fill level into t3_result[54] and [60]) missed setup by up to 66 ps at SS
# with their clock 34 ps before the mean. The hold repair that follows takes
# what the later clock costs their data's hold.
proc eco_clock_arrivals {pin clock} {
  sta::worst_slack -max
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $rising $clock]} {
    return {}
  }
  return [dict get $rising $clock]
}
# Registers on port paths: those that a functional input reaches and those
# that reach a functional output, scan ports left out ({name 1} for each)
proc eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    dict set registers [get_full_name $cell] 1
  }
  return $registers
}

# A register on a port path takes its clock at most port_limit_ps after the
# mean, where a caller gives one; others at most limit_ps after it
proc eco_useful_skew {corner cell limit_ps setup_margin hold_margin round {skip_masters {}} {port_limit_ps ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set registers {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $clock_pin]] $clock_pin
  }
  set port_registers {}
  if {$port_limit_ps ne ""} {
    set port_registers [eco_port_registers]
  }
  set means {}
  set added 0
  foreach name [eco_failing_endpoints $corner max] {
    set pin [eco_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst eq "" || ![dict exists $registers [get_full_name $inst]]} continue
    # Instances of the masters in skip_masters keep their clock
    if {[[[sta::sta_to_db_inst $inst] getMaster] getName] in $skip_masters} continue
    set clock_pin [dict get $registers [get_full_name $inst]]
    sta::worst_slack -max
    set rising [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {[dict size $rising] != 1} continue
    set clock [lindex [dict keys $rising] 0]
    if {![dict exists $means $clock]} {
      foreach c $::eco_timing_corners {
        dict set means $clock $c [expr {1e-12 * [mean_clock_arrival $clock $c]}]
      }
    }
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set start [get_property $pin slack_max]
    set register_limit [expr {[dict exists $port_registers [get_full_name $inst]] ? $port_limit_ps : $limit_ps}]
    set count 0
    while {1} {
      lassign [eco_pin_slacks $pin] setup
      if {$setup >= $setup_margin} break
      set before [eco_clock_arrivals $clock_pin $clock]
      set buffer_name eco${round}_skew_${added}
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] -> x y
      insert_buffer -load_pins $clock_pin -buffer_cell $cell \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_clk
      # insert_buffer may add a number to the names: the buffer is the clock
      # pin's new driver
      set buffer [[sta::sta_to_db_pin [eco_net_driver [get_nets -of_objects $clock_pin]]] getInst]
      if {[$buffer getMaster] ne [[ord::get_db] findMaster $cell]} {
        error "eco: no $cell before [get_full_name $clock_pin] after insert_buffer"
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
        }
      }
      # Undo the stage that takes the clock past the limit or the outputs'
      # paths under the margin
      set after [eco_clock_arrivals $clock_pin $clock]
      set over 0
      dict for {c time} $after {
        if {[dict exists $means $clock $c] && 1e12 * ($time - [dict get $means $clock $c]) > $register_limit} {
          set over 1
        }
      }
      sta::worst_slack -max
      foreach output $outputs {
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && $slack < $setup_margin} {
          set over 1
        }
      }
      # A stage that takes the data's hold under its margin stays only while
      # setup still misses without it: on E14 a second stage took pipe 1's
      # t3_result[54] from -10.3 to +32.4 ps of setup, and its hold to
      # -16.0 ps, which the hold repair could not mend
      lassign [eco_pin_slacks $pin] after_setup after_hold
      if {$over || $after_setup <= $setup || ($after_hold < $hold_margin && $setup >= 0)} {
        set sta_buffer [get_cells [$buffer getName]]
        set in_net [get_nets -of_objects [get_pins -of_objects $sta_buffer -filter "direction == input"]]
        set out_net [get_nets -of_objects $clock_pin]
        eco_move_pin $clock_pin $in_net
        disconnect_pin $in_net [get_pins -of_objects $sta_buffer -filter "direction == input"]
        delete_instance $sta_buffer
        delete_net $out_net
        est::estimate_parasitic_net $in_net
        break
      }
      incr count
      incr added
    }
    if {$count} {
      lassign [eco_pin_slacks $pin] setup
      puts [format "eco: %d clock buffers before %s, setup %.1f to %.1f ps" $count \
        [get_full_name $clock_pin] $start $setup]
    }
  }
  return $added
}
