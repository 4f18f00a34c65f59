# Slice outline

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Sum the cell and macro areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at 54% utilization with a 4.5:1 outline
set utilization 0.54
set aspect 4.5
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_pair 0.54
set column_step 0.432
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_area / $core_height / $column_step) * $column_step}]

# Leave a margin that keeps the macro pins on the M4 tracks and the rows on the site grid
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the sizing
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "Slice outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  core [format %.3f $core_width] x [format %.3f $core_height] um"
