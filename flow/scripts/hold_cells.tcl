# Delay cells for hold repair
#
# The platform bars every cell named *xp* (DONT_USE_CELLS), and with them the
# kit's delay cells HB1xp67 to HB4xp67. Hold repair then builds its delays
# from BUFx2, 13 ps a cell at FF. This frees the RVT delay cells in the timing
# session that runs the repair, so that one cell gives what three or four
# buffers gave; the other *xp* cells stay barred.
proc hold_delay_cells_free {} {
  set cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_R]
  if {![llength $cells]} {
    error "hold_delay_cells_free: no HB*xp67_ASAP7_75t_R delay cell among the loaded libraries"
  }
  unset_dont_use $cells
  set names [lsort -unique [lmap cell $cells {get_name $cell}]]
  puts "Hold repair may use [llength $names] delay cells: $names"
}

# Give back setup that hold repair took
# Hold repair judges a buffer's cost to setup at the corner it repairs, the
# fast one, where HB4xp67 costs 34 ps; at SS it costs 67 to 135 ps. In run T13
# one on u_config_bridge.command_write's output, where every hold path kept 38
# ps or more, put the slices' cfg_req_write 99 ps past setup at SS. Each delay
# cell whose output misses setup is changed to the smallest delay cell that
# keeps its output's hold slack at the margin (slacks in the SDC's unit, ps).
# Returns the number changed.
proc hold_delay_cells_trim {hold_margin_ps} {
  set ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set changed 0
  foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_R"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] >= 0} continue
    set master [get_property $cell ref_name]
    set start [lsearch -exact $ladder $master]
    set kept $master
    for {set index 0} {$index < $start} {incr index} {
      replace_cell $cell [lindex $ladder $index]
      if {[get_property $output slack_min] >= $hold_margin_ps} {
        set kept [lindex $ladder $index]
        break
      }
      replace_cell $cell $master
    }
    if {$kept ne $master} {
      incr changed
      puts "hold_delay_cells_trim: [get_full_name $cell] $master to $kept"
    }
  }
  puts "hold_delay_cells_trim: $changed delay cells made shorter where their outputs missed setup"
  return $changed
}
