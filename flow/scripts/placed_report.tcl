# Placed timing and congestion report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set output $::env(REPORTS_DIR)/placed_report.txt
set report [open $output w]
puts "Placed report of $::env(DESIGN_NAME) into $output"

# Summarize setup and hold at each corner
foreach corner $::env(CORNERS) {
  puts $report [format "%s setup: WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  puts $report [format "%s hold: WNS %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}

# Count cells and the SLVT share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# List the worst endpoints at the slow corner with their logic depth
puts $report "\nslack_ps  depth  startpoint -> endpoint"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 60 \
  -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set depth 0
  set counting 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_full_name $pin] eq $start} {
      set counting 1
    } elseif {$counting && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $report [format "%8.1f  %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth \
    $start [get_full_name [get_property $path_end endpoint]]]
}

# Detail the worst path
puts $report ""
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $output

# Estimate congestion from a global route of the placed cells
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose
