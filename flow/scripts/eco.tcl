# Routed-level ECO

# Unchanged nets keep their wires: they are held as special nets during the
# detailed route, which a plain detailed_route on a routed database would
# otherwise redo in full.

source $::env(SCRIPTS_DIR)/load.tcl
# Pin, endpoint and useful-skew procedures, shared with the top's global route
source [file dirname [info script]]/useful_skew.tcl

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results $::env(RESULTS_DIR)
set input [eco_setting ECO_INPUT 6_final]
set output [eco_setting ECO_OUTPUT 7_eco]
set rounds [eco_setting ECO_ROUNDS 2]
set clock_slew_limit [eco_setting ECO_CLOCK_SLEW 60]
set clock_corner [eco_setting ECO_CLOCK_SLEW_CORNER typical]
# The repair sees the changed nets on placement estimates, which read the
# slice's setup up to 26 ps better than the extraction after the route (run
# E4): the stage may repair to a margin of its own
set setup_margin [eco_setting ECO_SETUP_MARGIN [eco_setting SETUP_SLACK_MARGIN 0]]
set hold_margin [eco_setting HOLD_SLACK_MARGIN 0]
set summary_file $::env(REPORTS_DIR)/$output.txt
puts "eco: $::env(DESIGN_NAME), $input to $output, at most $rounds rounds,\
  setup margin $setup_margin ps, hold margin $hold_margin ps,\
  clock slew limit $clock_slew_limit ps at the $clock_corner corner"

# A missing input stops the stage, and no output of an earlier run survives
foreach extension {odb sdc spef} {
  if {![file exists $results/$input.$extension]} {
    error "eco: missing input $results/$input.$extension"
  }
}
foreach extension {odb v def sdc spef gds} {
  file delete -force $results/$output.$extension
}
file delete -force $summary_file

# Read the database and the Liberty of each corner as the flow does
# The flow times its own corners (CORNERS); sign-off judges clock slew at the
# typical one, which is read too.
set ::eco_timing_corners $::env(CORNERS)
set ::eco_corners $::eco_timing_corners
if {$clock_corner ni $::eco_corners} {
  lappend ::eco_corners $clock_corner
}
if {![info exists ::env(TYPICAL_LIB_FILES)]} {
  set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) [eco_setting ADDITIONAL_LIBS ""]]
}
set ::env(CORNERS) $::eco_corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$input.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extracted wires into every corner; the wires that the edits change get
# placement estimates, and every other net keeps its extracted one
proc eco_read_parasitics {spef} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
}

# Register clock pins over the clock slew limit at one corner
proc eco_report_slews {corner pins} {
  foreach pin $pins {
    report_slews -scenes $corner $pin
  }
}
proc eco_clock_slews {corner limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  tee -quiet -variable text [list eco_report_slews $corner [dict values $pins]]
  set over {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \^ \S+:(\S+) v \S+:(\S+)} $line -> name rise fall]
        && max($rise, $fall) > $limit && [dict exists $pins $name]} {
      lappend over [dict get $pins $name]
    }
  }
  return $over
}

# Pins over their maximum slew or capacitance at one corner
proc eco_check_pins {corner check} {
  tee -quiet -variable text [list report_check_types -$check -violators -scenes $corner \
    -max_count 1000000]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Record and print the figures of one state of the database
# Slack is in ps. A state is clean when no corner misses setup, hold, slew or
# capacitance and no register clock pin is over the clock slew limit.
set ::eco_table {}
set ::eco_header [format "%-10s %-8s %9s %10s %6s %9s %10s %6s %6s %6s %6s" \
  state corner setup_wns setup_tns setup hold_wns hold_tns hold slew cap clock]
proc eco_figures {label} {
  set clean 1
  set ::eco_penalty 0.0
  foreach corner $::eco_corners {
    set setup [llength [eco_failing_endpoints $corner max]]
    set hold [llength [eco_failing_endpoints $corner min]]
    set slew [llength [eco_check_pins $corner max_slew]]
    set cap [llength [eco_check_pins $corner max_capacitance]]
    set clock [expr {$corner eq $::clock_corner ? [llength [eco_clock_slews $corner $::clock_slew_limit]] : "-"}]
    set row [format "%-10s %-8s %9.1f %10.1f %6d %9.1f %10.1f %6d %6d %6d %6s" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] $setup \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] $hold \
      $slew $cap $clock]
    lappend ::eco_table $row
    puts "eco: $row"
    set ::eco_penalty [expr {$::eco_penalty - min(0.0, [sta::worst_slack -max -scene $corner]) \
      - min(0.0, [sta::worst_slack -min -scene $corner]) + $slew + $cap + ($clock eq "-" ? 0 : $clock)}]
    if {$setup || $hold || $slew || $cap || ($clock ne "-" && $clock)} {
      set clean 0
    }
  }
  return $clean
}

# Placement and connections, to find what the edits changed
proc eco_cell {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Signature of a net's routed wire: its number of entries and its length
proc eco_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire getLength]]
}

# Nets whose wires an unreachable pin calls for
# Each DRT-1231 message names the pin or the net, so every word of it that is
# a pin or a net of the block counts.
proc eco_unroutable_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s,;:()']+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && $net ni $nets && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Hold the wires of the nets that keep them
# The detailed router reroutes every regular net of a routed database, which
# took the first draft over 90 minutes on the slice. A special net is only an
# obstacle to it, so each kept net becomes one for the route, with its wire's
# segments and vias copied as special wires, and is put back after it; its
# own wire is not touched.
proc eco_hold_nets {nets} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    # The router would read the held net's guides as a regular net's and
    # stop on them (DRT-0218): they are kept aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::eco_held_guides [$net getName] $guides
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  return $held
}
proc eco_release_nets {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach guide [dict get $::eco_held_guides [$net getName]] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
  }
}

# Nets named by the violations of a detailed route's report
proc eco_violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set stream [open $report]
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

# Arguments of the detailed route, as the flow's route stage gives them
# With the other wires held, the route converges in a few iterations or not at
# all: ECO_ROUTE_END_ITER bounds it, and the held nets that its violations
# name are then given up and routed with the changed ones.
set route_args [list -or_seed [eco_setting OR_SEED 1] -verbose 1]
lappend route_args -droute_end_iter [eco_setting ECO_ROUTE_END_ITER 10]
if {[eco_setting ECO_HOLD_WIRES 1]} {
  lappend route_args -no_pin_access
}
set pin_access_args {}
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend pin_access_args $option $::env($variable)
  }
}
foreach {variable option} {OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    dbProcessNode -db_process_node} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}

# Loads that miss setup behind hold buffers (ECO_HOLD_TAPS)
# The hold repair puts its buffers on a net's stem, where every load of the
# net pays them: on R12 the hold buffers on desc_valid[3] for pipe 3's
# t1_valid cost the same pipe's row-gate enable 29.7 ps of setup at SS. A
# load that misses setup is moved up the chain of buffers that drives it, one
# net at a time, while it keeps the hold margin at every corner; it stops at
# the first net where it meets the setup margin. A chain's nets carry the
# same value (buffers only), and a port's own net is never a tap, since each
# port drives one buffer.
proc eco_hold_taps {corner setup_margin hold_margin} {
  set moved 0
  foreach name [eco_failing_endpoints $corner max] {
    set pin [eco_pin $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[get_cells -quiet -of_objects $pin] eq ""} continue
    # The chain of buffers upstream of the pin, nearest first
    set net [get_nets -of_objects $pin]
    set taps {}
    set holds 0
    while {1} {
      set driver [eco_net_driver $net]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUFx|HB[0-9])} [get_property $cell ref_name]]} break
      if {[string match hold* [get_full_name $cell]]} {
        incr holds
      }
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set upstream [get_nets -of_objects $input]
      if {[eco_net_driver $upstream] eq ""} break
      lappend taps $upstream
      set net $upstream
    }
    if {!$holds || ![llength $taps]} continue
    set home [get_nets -of_objects $pin]
    lassign [eco_pin_slacks $pin] setup hold
    set start $setup
    set at $home
    foreach tap $taps {
      eco_move_pin $pin $tap
      lassign [eco_pin_slacks $pin] tap_setup tap_hold
      if {$tap_hold < $hold_margin || $tap_setup <= $setup} {
        eco_move_pin $pin $at
        break
      }
      set at $tap
      set setup $tap_setup
      if {$setup >= $setup_margin} break
    }
    if {$at ne $home} {
      incr moved
      puts [format "eco: %s moved from %s to %s, setup %.1f to %.1f ps" $name \
        [get_full_name $home] [get_full_name $at] $start $setup]
    }
  }
  return $moved
}

# Read the project's constraints on the extracted tree
# The flow's written SDC keeps the port budgets' reference register of the
# tree stage, whose clock the route moved: E18 read hold on scan_en at SS
# +15.7 ps where sign-off (V18), which takes the register nearest the mean of
# the routed tree, read -46.3 ps. Read after the extracted wires, the
# project's SDC takes its reference from the routed tree as sign-off does.
# The wires are read again after the SDC's loads.
eco_read_parasitics $results/$input.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics $results/$input.spef

# Destroy the stored access points before the router's pin access
# The router loads them into its pins and, for the slices' pins on the top,
# writes them back through freed pointers at the end of its first pass
# (E17a and E17c: Signal 11 in odb::dbITerm::setAccessPoint; plain
# pin_access on R15 stopped there at u_slice0/cfg_rsp_rdata[30], with every
# decap cell out). Without them it finds its own: after 300 buffers were
# resized on R15, pin_access and a one-iteration route ran through.
proc eco_clear_access_points {} {
  set points [[ord::get_db_block] getAccessPoints]
  foreach point $points {
    odb::dbAccessPoint_destroy $point
  }
  puts "eco: [llength $points] stored access points destroyed before the route"
}

# Port registers before the mean arrival by more than a limit (ps) get a
# clock buffer; scan ports and scan_en, which the functional mode holds,
# are left out
proc eco_port_skew {limit_ps round} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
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
  lassign [::clock_arrival::measure [get_clocks clk]] name pins means
  set added 0
  dict for {pin corners} $pins {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $registers [get_full_name $cell]]} continue
    set early 0
    dict for {corner time} $corners {
      set lead [sta::time_sta_ui [expr {[dict get $means $corner] - $time}]]
      set early [expr {max($early, $lead)}]
    }
    if {$early <= $limit_ps} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_CLOCK_BUFFER) \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco${round}_port_$added -net_name eco${round}_port_net_$added
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    puts [format "eco: clock of %s %.1f ps before the mean, buffered" [get_full_name $pin] $early]
    incr added
  }
  return $added
}

# Judge the routed database
set clean [eco_figures $input]
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_violations 0
if {[file exists $route_report]} {
  set stream [open $route_report]
  set route_violations [regexp -all {violation type:} [read $stream]]
  close $stream
}
set ::eco_best [list [expr {$::eco_penalty + 1000 * $route_violations}] 0]
define_process_corner -ext_model_index 0 X

set changes {}
set edited 0
set last_round 0

# Threshold-voltage swaps on the routed wires (ECO_SWAP,
# flow/scripts/eco_swap.tcl): they change no wire, so they need no route,
# and the rounds below start from their state
set ::eco_swapped 0
if {[eco_setting ECO_SWAP 0]} {
  source [file join [file dirname [info script]] eco_swap.tcl]
  lappend changes [eco_swap_step]
  set ::eco_swapped [expr {$::swap_count(faster) + $::swap_count(slower)}]
  set clean [eco_figures swap]
  if {$::eco_swapped} {
    # The swapped state is the one to beat, and the one kept if no round
    # does better; its wires are the routed database's
    set ::eco_best [list [expr {$::eco_penalty + 1000 * $route_violations}] swap]
    write_db $results/${output}_best.odb
    file copy -force $results/$input.spef $results/${output}_best.spef
    write_verilog -remove_cells [find_physical_only_masters] $results/${output}_best.v
    set kept_obstructions {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lappend kept_obstructions [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    write_def $results/${output}_best.def
    foreach kept $kept_obstructions {
      odb::dbObstruction_create $block {*}$kept
    }
  }
}

# Route the nets of the route stage's own violations again
# With ECO_ROUTE_REPAIR, the nets that the route stage's report names lose
# their wires and are routed again with every other net held as it stands.
# R17's route ended its 40 iterations with one M6 short at u_slice3's east
# edge.
if {[eco_setting ECO_ROUTE_REPAIR 0] && $route_violations} {
  set start [clock seconds]
  set nets [eco_violation_nets $route_report]
  puts "eco: $route_violations violations of the route on [llength $nets] nets: [join [lmap net $nets {$net getName}]]"
  remove_fillers
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set keep {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && $net ni $nets} {
      lappend keep $net
    }
  }
  eco_clear_access_points
  pin_access {*}$pin_access_args
  set held [eco_hold_nets $keep]
  set drc_report $::env(REPORTS_DIR)/${output}_drc_repair.rpt
  set repair_args [lsearch -all -inline -not -exact $route_args -no_pin_access]
  tee -file $::env(LOG_DIR)/${output}_route_repair.log \
    [list detailed_route -output_drc $drc_report -no_pin_access {*}$repair_args]
  set violations [drt::detailed_route_num_drvs]
  eco_release_nets $held
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $results/$output.odb
  set kept_obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend kept_obstructions [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/$output.def
  foreach kept $kept_obstructions {
    odb::dbObstruction_create $block {*}$kept
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$output.spef
  eco_read_parasitics $results/$output.spef
  set clean [eco_figures "repair"]
  set ::eco_penalty [expr {$::eco_penalty + 1000 * $violations}]
  puts [format "eco: route repair scores %.1f, the routed database %.1f" $::eco_penalty [lindex $::eco_best 0]]
  if {$::eco_penalty < [lindex $::eco_best 0]} {
    foreach extension {odb def spef} {
      file copy -force $results/$output.$extension $results/${output}_best.$extension
    }
    write_verilog -remove_cells [find_physical_only_masters] $results/${output}_best.v
    set ::eco_best [list $::eco_penalty repair]
  }
  if {$violations} {
    lappend ::eco_route_violations "route repair: $violations routing violations left ($drc_report)"
  }
  set clean [expr {$clean && !$violations}]
  set edited 1
  set last_round repair
  lappend changes [format "route repair: %d nets routed again with %d held, %d routing violations left, %d s" \
    [llength $nets] [llength $held] $violations [expr {[clock seconds] - $start}]]
  puts "eco: [lindex $changes end]"
}
for {set round 1} {$round <= $rounds && !$clean} {incr round} {
  set start [clock seconds]
  puts "eco: round $round"

  # Take the fillers out and note every cell and connection
  remove_fillers
  # With ECO_DECAPS_OUT, the decap cells go too, and the fill at the end of
  # the round puts both back
  if {[eco_setting ECO_DECAPS_OUT 0]} {
    set fill_masters [dict create]
    foreach name $::env(FILL_CELLS) {
      dict set fill_masters $name 1
    }
    set fill_removed 0
    foreach inst [$block getInsts] {
      if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
      }
    }
    puts "eco: $fill_removed decap cells taken out with the fillers"
  }
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell $inst]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [eco_net_pins $net]
  }
  set wires {}
  foreach net [$block getNets] {
    dict set wires [$net getName] [eco_wire $net]
  }

  # The level's own global routing settings, which may add obstructions and
  # change master types for the router; both are put back before the
  # detailed route
  source $::env(FASTROUTE_TCL)
  set obstructions [$block getObstructions]
  set master_types {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      dict set master_types $master [$master getType]
    }
  }
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route -start_incremental

  # The incremental route would time the edited nets on its own routes,
  # which it cannot build from a routed database (RSZ-0074): they get
  # placement estimates instead
  est::set_parasitics_src placement

  # Bring regional clock heads to their reference (flow/scripts/clock_heads.tcl)
  # ECO_CLOCK_HEADS lists head:reference_clock:corner; a head whose registers
  # come early gets buffers right after it.
  if {[env_var_exists_and_non_empty ECO_CLOCK_HEADS]} {
    if {[info commands ::clock_arrival::at_vertex] eq ""} {
      source /opt/signoff/sdc.tcl
    }
    source [file join [file dirname [info script]] clock_heads.tcl]
    set added [clock_heads_balance [lmap entry $::env(ECO_CLOCK_HEADS) {split $entry :}] \
      [eco_setting ECO_CLOCK_HEAD_TOLERANCE 10] eco${round}_head]
    puts "eco: $added buffers after the clock heads"
  }

  # Buffer register clock pins over the slew limit, beside their registers
  # A leaf net that runs far from its driver slows its last pins; a buffer at
  # their centre takes the long wire off them.
  set clock_pins [eco_clock_slews $clock_corner $clock_slew_limit]
  set groups {}
  foreach pin $clock_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {double($x) / [llength $pins] / $units}] [expr {double($y) / [llength $pins] / $units}]]
    insert_buffer -load_pins $pins -buffer_cell $::env(ECO_CLOCK_BUFFER) -location $location \
      -buffer_name eco${round}_clock_$index -net_name eco${round}_clock_net_$index
    puts "eco: buffered [llength $pins] clock pins of $net at $location um"
    incr index
  }

  # Delay the clock of port registers that come early
  # Sign-off holds the registers on port paths to 5% of the period from the
  # mean register arrival at every corner. On R14 with E18, nine of the
  # slice's time registers (u_policer.now) came 58.8 ps before the mean at SS
  # against 55.6 ps (V18). A register more than ECO_PORT_SKEW ps before the
  # mean at a corner gets a clock buffer of its own before its clock pin.
  if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
    puts "eco: [eco_port_skew $::env(ECO_PORT_SKEW) $round] port registers given a later clock"
  }

  # Setup misses behind hold buffers, then useful skew at registers
  if {[eco_setting ECO_HOLD_TAPS 0]} {
    puts "eco: [eco_hold_taps [eco_setting ECO_SETUP_CORNER slow] $setup_margin $hold_margin] loads moved up their hold buffers"
  }
  if {[env_var_exists_and_non_empty ECO_SKEW_CELL]} {
    puts "eco: [eco_useful_skew [eco_setting ECO_SETUP_CORNER slow] $::env(ECO_SKEW_CELL) \
      [eco_setting ECO_SKEW_LIMIT 40] $setup_margin $hold_margin $round] clock buffers for useful skew"
  }

  # Repair slew and capacitance
  repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN 10] -cap_margin [eco_setting ECO_CAP_MARGIN 10] -verbose

  # Size up the drivers of pins still over their slew limit
  # repair_design sizes a net's driver by its own estimate of the wire, which
  # can be far shorter than the routed one. A hold buffer keeps its size,
  # since it stands for its delay: on E14 hold19098 on desc_data[308], sized
  # from BUFx3 to BUFx12f, left pipe 3's t1_desc[20] at -50.7 ps of hold at
  # FF. A driver that keeps its size (a hold buffer, or a scan flop, which the
  # flow does not size) gets a buffer beside it for its loads more than
  # ECO_SLEW_FAR um away: on R12 T2's flops drove the row channels through
  # detours of up to 42 fF (0.67 ns of slew at SS).
  set far_limit [expr {round([eco_setting ECO_SLEW_FAR 10] * $units)}]
  set buffered {}
  set index 0
  # The pins over the limit at any corner are taken once, before any change
  set over {}
  foreach corner $::eco_timing_corners {
    foreach name [eco_check_pins $corner max_slew] {
      dict set over $name 1
    }
  }
  foreach name [dict keys $over] {
    set pin [eco_pin $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      # A buffer of this step is neither sized nor buffered again: in E15 a
      # far load's new driver was sized down by its own short estimate, or
      # got a second buffer
      if {[dict exists $buffered [get_full_name $cell]]} continue
      if {![string match hold* [get_full_name $cell]]} {
        rsz::resize_to_target_slew $driver
      }
      if {[get_property $cell ref_name] ne $master} {
        puts "eco: driver of $name, [get_full_name $cell], $master to [get_property $cell ref_name]"
        continue
      }
      if {![env_var_exists_and_non_empty ECO_SLEW_BUFFER] || [dict exists $buffered [get_full_name $driver]]} continue
      dict set buffered [get_full_name $driver] 1
      set net [get_nets -of_objects $driver]
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] -> driver_x driver_y
      set far {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] -> load_x load_y
        if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $far_limit} {
          lappend far $load
        }
      }
      if {![llength $far]} continue
      insert_buffer -load_pins $far -buffer_cell $::env(ECO_SLEW_BUFFER) \
        -location [list [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}]] \
        -buffer_name eco${round}_slew_$index -net_name eco${round}_slew_net_$index
      set far_net [get_nets -of_objects [lindex $far 0]]
      dict set buffered [get_full_name [get_cells -of_objects [eco_net_driver $far_net]]] 1
      est::estimate_parasitic_net $far_net
      est::estimate_parasitic_net $net
      puts "eco: buffered [llength $far] far loads of [get_full_name $driver] ($master) for $name"
      incr index
    }
  }

  # Repair setup, then hold at every corner, within a budget of hold buffers
  # Setup repair swaps threshold voltage, sizes and swaps pins: its
  # buffering, cloning and load splitting build their trees from global
  # routes, which a routed database lacks (RSZ-0074, in the gcd test with
  # buffering too). The swap to a faster threshold keeps the cell's footprint
  # and pins, so its wires stay as they are; without it, the slice's profile
  # lookup kept ten RVT cells on its worst path (run V11, -24.5 ps) while
  # the size-up of two rounds gained nothing on it.
  set setup_misses 0
  set hold_misses 0
  foreach corner $::eco_timing_corners {
    if {[sta::worst_slack -max -scene $corner] < 0} {
      set setup_misses 1
    }
    if {[sta::worst_slack -min -scene $corner] < 0} {
      set hold_misses 1
    }
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_margin -sequence [eco_setting ECO_SETUP_SEQUENCE vt_swap,sizeup,swap] \
      -skip_buffer_removal -verbose
  }
  # The hold repair stops with an error when it reaches its buffer budget
  # (RSZ-0060, run E8 on the top); what it inserted stays, and the delay
  # cells below take what is left.
  if {$hold_misses} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin \
        -max_buffer_percent [eco_setting ECO_HOLD_BUFFER_PERCENT 1] -verbose} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "eco: hold repair stopped at its buffer budget: $message"
    }
  }

  # Give endpoints that hold repair left up to three delay cells each
  # A cell goes in only where setup keeps three times its margin and 10 ps.
  set index 0
  if {[env_var_exists_and_non_empty ECO_DELAY_CELL]} {
    set budget [eco_setting ECO_DELAY_CELLS 50]
    foreach corner $::eco_timing_corners {
      foreach name [eco_failing_endpoints $corner min] {
        set pin [eco_pin $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        for {set count 0} {$count < 3 && $index < $budget} {incr count} {
          if {[get_property $pin slack_min] >= 0 || [get_property $pin slack_max] < 3 * $setup_margin + 10} break
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> pin_x pin_y
          insert_buffer -load_pins $pin -buffer_cell $::env(ECO_DELAY_CELL) \
            -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]] \
            -buffer_name eco${round}_hold_$index -net_name eco${round}_hold_net_$index
          incr index
        }
        if {$count} {
          puts [format "eco: %d delay cells before %s, hold slack %.1f ps" $count $name [get_property $pin slack_min]]
        }
      }
    }
  }

  # Legalize the new and resized cells around the others, which are locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [eco_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Find the cells and nets that changed
  set changed_cells {}
  set new_cells 0
  set resized 0
  set moved_old 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr new_cells
      dict set changed_cells $name 1
    } elseif {[dict get $cells $name] ne [eco_cell $inst]} {
      dict set changed_cells $name 1
      if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
      } else {
        incr moved_old
      }
    }
  }
  if {$moved_old} {
    error "eco: $moved_old cells that were neither new nor resized moved"
  }
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [eco_net_pins $net]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed_cells [file dirname $pin]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend changed_nets $net
    }
  }
  puts "eco: [dict size $changed_cells] cells changed ($new_cells new, $resized resized), [llength $changed_nets] nets changed"

  # Stop when the edits changed nothing
  if {![llength $changed_nets]} {
    puts "eco: round $round found no edit for what misses"
    global_route -end_incremental
    if {[llength [info procs top_restore_slices]]} {
      top_restore_slices
    }
    break
  }
  incr edited

  # Take the wires off the changed nets and route them globally
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose

  # Put back the database edits of the routing settings
  if {[llength [info procs top_restore_slices]]} {
    top_restore_slices
  }
  foreach obstruction [$block getObstructions] {
    if {$obstruction ni $obstructions} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  dict for {master type} $master_types {
    if {[$master getType] ne $type} {
      $master setType $type
    }
  }

  # Route the changed nets
  # The router can stop with DRT-1231 on a pin of a net that was not changed,
  # whose access the new cells beside it took. That net's wire is taken off
  # as well and the route is run again.
  set changed_names {}
  foreach net $changed_nets {
    dict set changed_names [$net getName] 1
  }
  set keep {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && ![$net isSpecial]
        && ![dict exists $changed_names [$net getName]]} {
      lappend keep $net
    }
  }
  # Pin access of every pin while all nets are regular: the router's own
  # would skip the held nets' pins, and writing their access points back
  # then crashes it (DRT-0300, or a segmentation fault). Without held nets
  # the router finds its own.
  if {[eco_setting ECO_HOLD_WIRES 1]} {
    eco_clear_access_points
    pin_access {*}$pin_access_args
  }
  # Clock nets stay regular: held, the tree's wires broke spacing at its
  # buffers in the gcd test, and the router may move them
  set held [expr {[eco_setting ECO_HOLD_WIRES 1] ? [eco_hold_nets $keep] : {}}]
  puts "eco: [llength $held] nets held as special for the route"
  set drc_report $::env(REPORTS_DIR)/${output}_drc_$round.rpt
  file delete -force $drc_report
  set unroutable {}
  # Nets whose wires come off before the first route (ECO_REROUTE_NETS)
  # A route that stops on a pin without access point (DRT-1231) is run again
  # in the same session with the named nets' wires taken off; on the top
  # that second route finished its iterations and then crashed while writing
  # the access points back (odb::dbITerm::setAccessPoint, run E11). Naming
  # such nets here routes them in the first attempt instead.
  foreach name [eco_setting ECO_REROUTE_NETS {}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: ECO_REROUTE_NETS names $name, which the design does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend unroutable $net
    puts "eco: wires of $name taken off before the route (ECO_REROUTE_NETS)"
  }
  # Keep the database that the route starts from (ECO_WRITE_ROUTE_INPUT),
  # so that a route that stops the session can be run again on its own
  if {[eco_setting ECO_WRITE_ROUTE_INPUT 0]} {
    write_db $results/${output}_route_input_$round.odb
  }
  set route_seconds 0
  set violations 0
  for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/${output}_route_${round}_$attempt.log
    set route_start [clock seconds]
    if {"-no_pin_access" ni $route_args} {
      eco_clear_access_points
    }
    set failed [catch {tee -file $route_log [list detailed_route -output_drc $drc_report {*}$route_args]} message]
    set route_seconds [expr {$route_seconds + [clock seconds] - $route_start}]
    if {$failed} {
      set stream [open $route_log]
      set nets [eco_unroutable_nets "[read $stream]\n$message"]
      close $stream
      # An error after the iterations (DRT-0300) leaves the violations'
      # report, whose nets are given up too
      foreach net [eco_violation_nets $drc_report] {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    } else {
      set violations [drt::detailed_route_num_drvs]
      if {!$violations} break
      set nets [eco_violation_nets $drc_report]
    }
    # Only held nets can be given up: the others were routed anew already.
    # When none is left to give up, every held net is released and the route
    # runs once more in full, as the flow's route stage runs it (slow, but
    # it converged where holding left a short in the gcd test).
    # With no net held (ECO_HOLD_WIRES = 0), a route that stops on a pin
    # without access point (DRT-1231) gives up the named nets instead: their
    # wires are taken off and the route runs again. In run E6 the second
    # round stopped on the scan input of a profile register beside a resized
    # cell.
    if {$failed && ![llength $held]} {
      set nets [lmap net $nets {expr {[$net getSigType] ni {POWER GROUND} ? $net : [continue]}}]
    } else {
      set nets [lmap net $nets {expr {$net in $held ? $net : [continue]}}]
    }
    if {($attempt >= [eco_setting ECO_ROUTE_RETRIES 3] || ![llength $nets])
        && [llength $held] && [eco_setting ECO_FULL_ROUTE_FALLBACK 1]} {
      puts "eco: releasing all [llength $held] held nets for a full detailed route"
      eco_release_nets $held
      set held {}
      # With the access points found while the nets were held, the slice's
      # full route kept 14 M2 shorts at new hold buffers' pins through 20
      # iterations (run E1); with the router's own it routed the same
      # database clean in its first iteration
      set route_args [lsearch -all -inline -not -exact $route_args -no_pin_access]
      lset route_args [expr {[lsearch -exact $route_args -droute_end_iter] + 1}] \
        [eco_setting DETAILED_ROUTE_END_ITERATION 64]
      continue
    }
    if {$attempt >= [eco_setting ECO_ROUTE_RETRIES 3] + 1 || ![llength $nets]} {
      if {$failed} {
        error "eco: detailed route failed in round $round: $message"
      }
      break
    }
    eco_release_nets [lmap net $nets {expr {$net in $held ? $net : [continue]}}]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend unroutable $net
      set held [lsearch -all -inline -not -exact $held $net]
    }
    puts "eco: [expr {$failed ? "route error" : "$violations violations"}] on [llength $nets] held nets,\
      their wires taken off, routing again: [join [lmap net $nets {$net getName}]]"
  }
  eco_release_nets $held
  # A level may let the stage go on with routing violations left, which then
  # stand in its summary and in the sign-off's routing check
  # (ECO_ROUTE_VIOLATIONS_FAIL = 0). The top's route leaves spacing
  # violations at the slices' west edges that the router does not clear: one
  # after R8's 64 iterations, two after E8's ECO route.
  if {$violations} {
    write_db $results/${output}_failed.odb
    set text "eco: detailed route ended with $violations violations in round $round ($drc_report,\
      $results/${output}_failed.odb)"
    if {[eco_setting ECO_ROUTE_VIOLATIONS_FAIL 1]} {
      error $text
    }
    puts "$text; the stage goes on"
    lappend ::eco_route_violations "round $round: $violations routing violations left ($drc_report)"
  }
  if {![design_is_routed]} {
    write_db $results/${output}_failed.odb
    error "eco: nets left unrouted in round $round ($results/${output}_failed.odb)"
  }

  # Count the nets whose wires the router changed beyond those taken off
  set rerouted {}
  foreach net [concat $changed_nets $unroutable] {
    dict set rerouted [$net getName] 1
  }
  set others 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $rerouted $name] || ![dict exists $wires $name]} continue
    if {[dict get $wires $name] ne [eco_wire $net]} {
      incr others
    }
  }

  # Fill the rows and connect the supplies of the new cells
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Write the round's database and DEF before the extraction
  # extract_parasitics drops the router's patches (sign-off of run E2 read
  # 7,327 M2 minimum-area markers, and 9,264 V1 enclosure markers in the GDS,
  # where the database had been written after it), so the output is written
  # here; the next round's route puts the patches back where they are missing.
  # The DEF goes without the routing obstructions, as the flow writes its own,
  # and they are put back for the next round.
  write_db $results/$output.odb
  set kept_obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend kept_obstructions [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/$output.def
  foreach kept $kept_obstructions {
    odb::dbObstruction_create $block {*}$kept
  }

  # Extract the routed wires and judge them
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$output.spef
  eco_read_parasitics $results/$output.spef
  set clean [eco_figures "round $round"]
  set antennas [check_antennas]

  # Keep the best state so far
  # Each round's route reroutes most nets, so a later round can lose what an
  # earlier one gained (E18: -9.1 ps after round 2, -26.0 ps after round 3).
  # A state scores its worst negative setup and hold slack of each corner in
  # ps, plus one for each pin over a slew, capacitance or clock slew limit,
  # and a thousand for each routing violation that the route left.
  set ::eco_penalty [expr {$::eco_penalty + 1000 * $violations}]
  puts [format "eco: round %d scores %.1f, the best so far %.1f" $round $::eco_penalty [lindex $::eco_best 0]]
  if {$::eco_penalty < [lindex $::eco_best 0]} {
    foreach extension {odb def spef} {
      file copy -force $results/$output.$extension $results/${output}_best.$extension
    }
    write_verilog -remove_cells [find_physical_only_masters] $results/${output}_best.v
    set ::eco_best [list $::eco_penalty $round]
  }
  set last_round $round
  set line [format "round %d: %d cells changed (%d new, %d resized), %d nets rerouted,\
    %d more for DRT-1231, %d other nets rerouted by the router, %d routing violations,\
    %d antenna violations, detailed route %d s, round %d s" \
    $round [dict size $changed_cells] $new_cells $resized [llength $changed_nets] \
    [llength $unroutable] $others $violations $antennas $route_seconds [expr {[clock seconds] - $start}]]
  lappend changes $line
  puts "eco: $line"
}

# Write the ECO database and its views
# With nothing to fix or no edit found, the output is the routed database.
# The output is the state of the best round, or the routed database if no
# round did better.
set best_round [lindex $::eco_best 1]
set kept_copy 0
if {$edited && $best_round ne $last_round} {
  if {$best_round eq "0"} {
    puts "eco: no round did better than $input, which $output copies"
    foreach extension {odb def spef v} {
      file copy -force $results/$input.$extension $results/$output.$extension
    }
  } else {
    puts "eco: $output is the state of round $best_round"
    foreach extension {odb def spef v} {
      file copy -force $results/${output}_best.$extension $results/$output.$extension
    }
  }
  lappend changes "kept: the state of [expr {$best_round eq "0" ? $input : $best_round eq "repair" ? "the route repair" : $best_round eq "swap" ? "the swaps" : "round $best_round"}]"
  set kept_copy 1
}
if {!$edited} {
  if {$::eco_swapped} {
    puts "eco: no round routed, $output is $input with its $::eco_swapped threshold-voltage swaps"
  } else {
    puts "eco: no edit made, $output is a copy of $input"
  }
  file copy -force $results/$input.spef $results/$output.spef
}
if {!$clean} {
  puts "eco: misses remain after the last round"
}
# An edited database and its DEF were written in the last round that routed,
# ahead of its extraction; an unedited one is written here.
if {!$edited} {
  write_db $results/$output.odb
}
file copy -force $results/$input.sdc $results/$output.sdc
if {!$kept_copy} {
  write_verilog -remove_cells [find_physical_only_masters] $results/$output.v
}
if {!$edited} {
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/$output.def
}

# Write the summary
set report [open $summary_file w]
puts $report "ECO of $::env(DESIGN_NAME): $input to $output\n\n$::eco_header\n[join $::eco_table \n]\n"
puts $report [expr {[llength $changes] ? [join $changes \n] : "No edit made"}]
if {[info exists ::eco_route_violations]} {
  puts $report "\n[join $::eco_route_violations \n]"
  set clean 0
}
puts $report [expr {$clean ? "\nNo miss remains" : "\nMisses remain after the last round"}]
close $report
puts "eco: wrote $results/$output.odb and $summary_file"
