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

# Repair slew and capacitance on the global routes net by net
# The stage's repair_design walks every net on the global routes: in run
# T13-R it took 8,230 s for 30,774 nets, of which it changed 299. The nets
# over a limit on the global routes are found first, every other net is held
# (dont_touch) while the repair runs, and released after it, so the repair
# does the same work on the nets that need it. A net within the margin of a
# limit but not over it is left for the routed database's ECO stage.
if {[info commands top_stock_repair_design_helper] eq ""} {
  rename repair_design_helper top_stock_repair_design_helper
  proc repair_design_helper {args} {
    set block [ord::get_db_block]
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators]
    set repair {}
    set unparsed 0
    foreach line [split $text "\n"] {
      if {![string match {*(VIOLATED)*} $line]} continue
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
      dict set repair [[sta::sta_to_db_net $net] getName] 1
    }
    if {$unparsed} {
      error "repair_design_helper: $unparsed violation lines name no single net"
    }
    set held {}
    foreach net [$block getNets] {
      if {[$net isDoNotTouch] || [dict exists $repair [$net getName]]} continue
      if {[$net getSigType] ni {SIGNAL}} continue
      $net setDoNotTouch 1
      lappend held $net
    }
    puts [format "Repairing %d nets over a slew or capacitance limit on the global routes, %d nets held" \
      [dict size $repair] [llength $held]]
    set failed [catch {log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose} result options]
    foreach net $held {
      $net setDoNotTouch 0
    }
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -violators]
    puts "After the repair: [llength [lsearch -all [split $text "\n"] {*(VIOLATED)*}]] pins over a limit"
    return -options $options $result
  }
}

# Delay cells for the hold repair on the global routes
# The stage bars DONT_USE_CELLS again after global routing, so the delay cells
# are freed as its timing repair starts (flow/scripts/hold_cells.tcl).
source [file dirname [info script]]/hold_cells.tcl
if {[info commands top_stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper top_stock_repair_timing_helper
  proc repair_timing_helper {args} {
    hold_delay_cells_free
    top_stock_repair_timing_helper {*}$args
    hold_delay_cells_trim $::env(HOLD_SLACK_MARGIN)
  }
}
