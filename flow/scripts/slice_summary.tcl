# Stage summary

proc slice_summary {stage parasitics} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {FILLER*} [$master getName]] && ![string match {TAPCELL*} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [[$block getCoreArea] area]
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set line [format "%s (%s): slow setup WNS %.1f ps TNS %.1f ps, fast setup WNS %.1f ps, slow hold WNS %.1f ps, fast hold WNS %.1f ps, cells %d (%.1f um2), utilization %.1f%%" \
    $stage $parasitics \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -max -corner fast] [sta::worst_slack -min -corner slow] \
    [sta::worst_slack -min -corner fast] $cells [expr {$cell_area / $units}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $line
  set output [open $::env(REPORTS_DIR)/summary_$stage.txt w]
  puts $output $line
  close $output
  return $line
}
