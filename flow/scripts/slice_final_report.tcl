# Final slice timing

# Read the extracted parasitics into each corner
# The stock final report reads the SPEF once, which leaves the fast corner's
# hold a few picoseconds off what a session of one corner reads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Summarize the routed slice
source [file dirname [info script]]/slice_summary.tcl
set output $::env(REPORTS_DIR)/final_timing.txt
puts "Final timing of $::env(DESIGN_NAME) into $output"
set report [open $output w]
puts $report [slice_summary final extracted]
close $report

# Report the worst setup and hold paths of each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $output
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $output
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $output
