# Top global routing over the partitions

# Describe each slice to the router by its own layers
# This router blocks every routing layer over an instance of a CLASS BLOCK
# master, M7 included, whatever the master's obstructions say, and then put
# the north-south wires over the slices on M3 and M5 (80,000 edges over
# capacity). For the whole global-route stage, repairs and their incremental
# routes included, the slices count as core cells under obstructions on M1 to
# M6, the layers their abstract blocks, so M7 stays free over them. The
# placer and placement checks see them as blocks again while they run, and
# the stage's last hook restores them before the database is written.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Clock nets on TOP_MIN_CLOCK_LAYER and above, so that their horizontal runs
# take M6 rather than M4 (the configuration's Routing section says why)
set_routing_layers -clock $::env(TOP_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Clock nets routed on $::env(TOP_MIN_CLOCK_LAYER) to $::env(MAX_ROUTING_LAYER)"
set ::top_scripts [file dirname [info script]]
set ::top_slice_masters {}
set ::top_slice_obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend ::top_slice_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[$master getName] ni $::top_slice_masters} {
    lappend ::top_slice_masters [$master getName]
  }
}
# The slices are not marked dont_touch: a dont_touch instance's pins take no
# buffer, and the repair on the global routes stopped on the first slice
# input whose net it had to buffer (RSZ-3006, run T12-R). The resizer has no
# other master for a slice, so it cannot resize one, and the placer and its
# checks see the slices as blocks (below).
proc top_slices_as {type} {
  foreach name $::top_slice_masters {
    [[ord::get_db] findMaster $name] setType $type
  }
}
top_slices_as CORE
puts "Global routing sees [llength $::top_slice_masters] partition master as core cells under [llength $::top_slice_obstructions] obstructions"

# Show the placer and the placement checks blocks
foreach command {detailed_placement check_placement} {
  rename $command top_stock_$command
  proc $command {args} [format {
    top_slices_as BLOCK
    set failed [catch {top_stock_%s {*}$args} result options]
    top_slices_as CORE
    return -options $options $result
  } $command]
}

# Restore the partitions at the end of the stage
proc top_restore_slices {} {
  top_slices_as BLOCK
  foreach obstruction $::top_slice_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::top_slice_obstructions {}
  foreach command {detailed_placement check_placement} {
    rename $command {}
    rename top_stock_$command $command
  }
  puts "Restored [llength $::top_slice_masters] partition master as blocks"
}

# Take the non-default rules off the clock nets
# The router spent 30 iterations on the clock nets' double spacing before it
# dropped one rule and converged, 26 minutes in all.
set relaxed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "Took the non-default rule off $relaxed clock nets"

# Time the repairs' changes on placement estimates
# The repairs on the global routes read every net's parasitics from its
# global route. Each net that a repair changes would be routed again at once,
# and the router's incremental route took seconds a buffer here: run T13-R
# spent 8,230 s in repair_design and 1,922 s in repair_timing, and runs T21
# and X7 repaired about six nets a minute (a stack sample showed the maze
# router under the parasitics update). As in the ECO stage on the routed
# database, the changed nets get placement estimates while every other net
# keeps its global route's parasitics. The router records the nets that a
# repair changes from the start of an incremental route, and routes them once
# at its end, after the new cells are legalized.
proc top_repair_begin {} {
  global_route -start_incremental
  est::set_parasitics_src placement
}
proc top_repair_end {name} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_top_$name.rpt
  estimate_parasitics -global_routing
}

# Repair slew and capacitance on the global routes net by net
# The nets over a limit on the global routes are found first, every other
# net is held (dont_touch) while the repair runs, and released after it, so
# the repair changes only the nets that need it. The changed nets are routed
# again, and a net whose new pieces take a long way round is over a limit
# again: the repair runs again on the new routes while the count of pins
# over a limit falls, at most three times (run X9: one round repaired 162
# nets, and 144 pins were over a limit after it). A net within the margin of a limit but not over it is left for the
# routed database's ECO stage.
proc top_limit_violations {} {
  tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators]
  set nets {}
  set pins 0
  set unparsed 0
  foreach line [split $text "\n"] {
    if {![string match {*(VIOLATED)*} $line]} continue
    incr pins
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {[llength $net] != 1} {
      incr unparsed
      continue
    }
    dict set nets [[sta::sta_to_db_net $net] getName] 1
  }
  if {$unparsed} {
    error "top_limit_violations: $unparsed violation lines name no single net"
  }
  return [list $pins $nets]
}
# Bring the clock's regions and the partitions together on the global routes
# The tree is built and balanced on placement estimates, and the routes part
# its regions again: on the routed top R8 the east head's registers (T3) came
# 103 ps before the mean of the clk registers at the slow corner, and the
# slices' flops 44 ps before it. After the slew repairs, which buffer the
# long trunk wires into the heads, and with every clock wire on its global
# route, each head of TOP_CLOCK_HEADS whose registers come early gets buffers
# after it (flow/scripts/clock_heads.tcl), routed at once. Balanced before
# the repairs, the heads were parted again by them: the trunk into the
# west head, which clocks most registers, took two wire buffers and a
# BUFx6f far-load buffer, and the one into the east head (T3) two wire
# buffers, so that T3, the reset control and the root gates' registers came
# about 65 ps before the mean of the clk registers.
proc top_clock_heads {} {
  if {![env_var_exists_and_non_empty TOP_CLOCK_HEADS]} return
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  source [file join $::top_scripts clock_heads.tcl]
  top_repair_begin
  set added [clock_heads_balance [lmap entry $::env(TOP_CLOCK_HEADS) {split $entry :}] 10 grt_head]
  puts "Clock heads: $added buffers after the heads on the global routes"
  top_repair_end clock_heads
}

# Repair rounds on the nets over a limit; returns the pins and nets over a
# limit after the last round
proc top_limit_rounds {pins repair first last} {
  set block [ord::get_db_block]
  for {set round $first} {$round <= $last && $pins > 0} {incr round} {
    set held {}
    foreach net [$block getNets] {
      if {[$net isDoNotTouch] || [dict exists $repair [$net getName]]} continue
      if {[$net getSigType] ni {SIGNAL}} continue
      $net setDoNotTouch 1
      lappend held $net
    }
    top_repair_begin
    puts [format "Round %d: repairing %d nets with %d pins over a slew or capacitance limit on the global routes, %d nets held" \
      $round [dict size $repair] $pins [llength $held]]
    set failed [catch {log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose} result options]
    foreach net $held {
      $net setDoNotTouch 0
    }
    if {$failed} {
      return -options $options $result
    }
    top_repair_end repair_design_$round
    set before $pins
    lassign [top_limit_violations] pins repair
    puts "After round $round: $pins pins over a limit"
    if {$pins >= $before} {
      break
    }
  }
  return [list $pins $repair]
}

# The design's slew limit from the common constraints
proc top_sdc_slew_limit {} {
  set path [file join [file dirname $::env(PROJECT_SDC)] policy_mapper.common.sdc]
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} $text -> limit]} {
    error "No design slew limit in $path"
  }
  return $limit
}

# The repairs judge slew against TOP_GRT_SLEW_LIMIT ps, below the design's
# limit, so that a net that the route makes slower than its global route
# still meets the design's: on R17 these repairs left 42 pins over the limit
# on the global routes and sign-off read 44 at SS after the route (V21p),
# worst a scan flop's output at 0.401 ns against 0.32 ns. A far loads'
# buffer can itself be over the limit (on R17 one BUFx6f took 33 loads over
# 20 um, 0.37 ns), so the rounds run again after it.
if {[info commands top_stock_repair_design_helper] eq ""} {
  rename repair_design_helper top_stock_repair_design_helper
  proc repair_design_helper {args} {
    set design_limit [top_sdc_slew_limit]
    if {[env_var_exists_and_non_empty TOP_GRT_SLEW_LIMIT]} {
      set_max_transition $::env(TOP_GRT_SLEW_LIMIT) [current_design]
    }
    lassign [top_limit_violations] pins repair
    puts "Slew limit of the repairs on the global routes: [expr {[env_var_exists_and_non_empty TOP_GRT_SLEW_LIMIT] ? $::env(TOP_GRT_SLEW_LIMIT) : $design_limit}] ps; $pins pins over a limit"
    lassign [top_limit_rounds $pins $repair 1 3] pins repair
    if {$pins > 0} {
      top_far_loads $repair
      lassign [top_limit_violations] pins repair
      puts "After the far loads: $pins pins over a limit"
      lassign [top_limit_rounds $pins $repair 4 5] pins repair
    }
    top_clock_heads
    set_max_transition $design_limit [current_design]
    lassign [top_limit_violations] pins repair
    puts "At the design's slew limit of $design_limit ps: $pins pins over a limit"
    foreach name [dict keys $repair] {
      set net [[ord::get_db_block] findNet $name]
      set driver "no driver"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
      }
      puts "  left over a limit: $name, driven by $driver, [llength [$net getITerms]] pins"
    }
  }
}

# Buffer the far loads of nets still over a limit
# repair_design leaves a net whose driver it may not size: the kit's delay
# cells and scan flops are barred from use, and a hold buffer stands for its
# delay. On G15, 185 pins stayed over a limit after three rounds, most on
# hold buffers beside the descriptor ports that drive input buffers 25 um
# away (0.63 ns of slew) and on buffers that legalization moved out of the
# crowded west strip, 20 to 30 um from their loads. As in the ECO stage, the
# driver gets a BUFx6f beside it for its loads more than 10 um away. The
# loads are found before the edits, which the router then routes at once.
# A clock net keeps its driver: a BUFx6f far-load buffer on the trunk into a
# regional head would slow every register below it.
proc top_far_loads {nets} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set far_limit [expr {10 * $units}]
  set edits {}
  foreach name [dict keys $nets] {
    set net [get_nets -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    if {[llength $net] != 1} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::is_clock $driver]} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> driver_x driver_y
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] -> load_x load_y
      if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $far_limit} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      lappend edits [list $far [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}]]
    }
  }
  top_repair_begin
  set index 0
  foreach edit $edits {
    lassign $edit far x y
    insert_buffer -load_pins $far -buffer_cell BUFx6f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name grt_far_$index -net_name grt_far_net_$index
    incr index
  }
  puts "Far loads: $index drivers' far loads buffered"
  top_repair_end far_loads
}

# Give endpoints that hold repair left up to three delay cells each
# The hold repair on G15 left 437 endpoints over its margin, among them the
# slices' results into T3 (pipe 7's t3_result[52] at -86.4 ps at FF), whose
# flops the tree clocks later than the slices' at FF though not at SS; the
# route read -47.5 ps on them. An HB4xp67 (34 ps at FF, 67 to 135 ps at SS)
# goes in before the register's pin for each 34 ps missing, at most three,
# where the pin keeps 40 ps of setup after 100 ps a cell. The counts are
# taken before the edits, which the router then routes at once. The
# endpoints that axi_clk launches into clk get the same to a margin of
# their own (TOP_GRT_CROSS_HOLD_MARGIN): on R17 they met 6 ps on the global
# routes, and sign-off read them at up to -13.8 ps at FF after the route
# (V21p), the bridge's command registers behind the AXI slave's address
# and data; a 20 ps margin on every endpoint would have put in 3,395 hold
# buffers (scratch global route of R17's tree).
proc top_hold_delay_cells {margin paths prefix} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set edits [dict create]
  tee -quiet -variable text [list report_checks -path_delay min {*}$paths \
    -group_path_count 1000000 -slack_max [expr {$margin - 1e-3}] -format end]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) } $line -> name]} continue
    set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input" || [dict exists $edits $name]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    set count [expr {min(3, int(ceil(($margin - $hold) / 34.0)))}]
    while {$count > 0 && $setup - 100 * $count < 40} {
      incr count -1
    }
    if {$count <= 0} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> pin_x pin_y
    dict set edits $name [list $pin $count [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]]
  }
  top_repair_begin
  set index 0
  foreach edit [dict values $edits] {
    lassign $edit pin count x y
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -load_pins $pin -buffer_cell HB4xp67_ASAP7_75t_R -location [list $x $y] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
  }
  puts "Hold: $index delay cells before [dict size $edits] endpoints under $margin ps ($prefix)"
  top_repair_end $prefix
}

# Useful skew before the timing repair (TOP_SKEW_CELL)
# Each register whose data misses setup at the slow corner, while the paths
# from it keep slack, gets buffers before its clock pin, up to TOP_SKEW_LIMIT
# ps after the clock's mean arrival at any corner (flow/scripts/useful_skew.tcl,
# as in the ECO stage), and a register on a port path up to
# TOP_SKEW_PORT_LIMIT ps after it. A port register's data and clock are bound
# to the mean from both sides, by its port budget and the port register skew,
# and the global routes read that window worse than the extracted wires do:
# the routed ECO stage sets such a register's clock on the extracted wires
# instead (ECO_SWAP). The slices' clock pins keep the balanced trunk
# (flow/scripts/top_trunk.tcl).
proc top_useful_skew {} {
  if {![env_var_exists_and_non_empty TOP_SKEW_CELL]} return
  if {[info commands ::clock_arrival::at_vertex] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  source [file join $::top_scripts useful_skew.tcl]
  set ::eco_timing_corners $::env(CORNERS)
  set added [eco_useful_skew slow $::env(TOP_SKEW_CELL) $::env(TOP_SKEW_LIMIT) \
    $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) _grt $::top_slice_masters \
    [expr {[env_var_exists_and_non_empty TOP_SKEW_PORT_LIMIT] ? $::env(TOP_SKEW_PORT_LIMIT) : $::env(TOP_SKEW_LIMIT)}]]
  puts "Useful skew: $added clock buffers on the global routes"
}

# The timing repair removes no buffer: on a small block (the platform's gcd),
# a buffer removal after the slew repair's incremental route stopped it with
# GRT-0013 (a net missing from the router's structures).

# Delay cells for the hold repair on the global routes
# The stage bars DONT_USE_CELLS again after global routing, so the delay cells
# are freed as its timing repair starts (flow/scripts/hold_cells.tcl).
source [file dirname [info script]]/hold_cells.tcl
if {[info commands top_stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper top_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    hold_delay_cells_free
    top_repair_begin
    top_useful_skew
    top_stock_repair_timing_helper -skip_buffer_removal {*}$args
    hold_delay_cells_trim $::env(HOLD_SLACK_MARGIN)
    top_repair_end repair_timing
    top_hold_delay_cells $::env(HOLD_SLACK_MARGIN) {} grt_hold
    if {[env_var_exists_and_non_empty TOP_GRT_CROSS_HOLD_MARGIN]} {
      top_hold_delay_cells $::env(TOP_GRT_CROSS_HOLD_MARGIN) \
        [list -from [get_clocks axi_clk] -to [get_clocks clk]] grt_cross_hold
    }
  }
}
