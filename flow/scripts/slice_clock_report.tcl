# Slice clock report

# Read the tree and the project's constraints
# The flow's written SDC is not read, because its input delays carry
# reference pins that a second read_sdc could not replace.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set output $::env(REPORTS_DIR)/clock_report.txt
set report [open $output w]
puts "Clock report of $::env(DESIGN_NAME) into $output"

# Collect the register arrivals of each corner
# The arrival of a clock pin is taken midway between its early and late
# latency, as the port budgets take it.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $corners {
    dict lappend arrivals $corner [expr {1e12 * $time}]
  }
}

# Report insertion delay and spread at each corner
puts $report "Insertion delay from the clk port to the register clock pins (ps)"
puts $report [format "%-8s %9s %8s %8s %8s %8s" corner registers min mean max spread]
dict for {corner times} $arrivals {
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] \
    $minimum $mean $maximum [expr {$maximum - $minimum}]]
  set mean_arrival($corner) $mean
}

# Report the SRAM clock pins against the mean register arrival
puts $report "\nSRAM clock pins (ps, and ps from the mean register arrival)"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    set line [format "%-36s %-24s" [get_full_name $pin] [$net getName]]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $rising clk] {
      set time [expr {1e12 * $time}]
      append line [format "  %s %6.1f (%+5.1f)" $corner $time [expr {$time - $mean_arrival($corner)}]]
    }
    puts $report $line
  }
}

# Add the timer's own skew report
puts $report ""
close $report
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -corner $corner >> $output
  report_clock_skew -hold -corner $corner >> $output
}
