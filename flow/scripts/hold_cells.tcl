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
