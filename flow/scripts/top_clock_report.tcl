# Top clock report

# Read the tree and the project's constraints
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

# Slice insertion delay of each corner, from the slice's timing views
proc slice_insertion {corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    if {![string match policy_slice_* [file tail $lib]]} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {[regexp "min$pattern" $text -> early] && [regexp "max$pattern" $text -> late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "No slice clock tree path at the $corner corner"
}

# Summarize a set of clock pins at each corner
proc clock_line {report label pins clock} {
  sta::worst_slack -max
  set times {}
  foreach pin $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $rising $clock]} continue
    dict for {corner time} [dict get $rising $clock] {
      dict lappend times $corner [expr {1e12 * $time}]
    }
  }
  set line [format "%-28s %6d" $label [llength $pins]]
  if {![dict exists $times slow]} {
    error "$label: no $clock arrival at [llength $pins] pins"
  }
  foreach corner $::env(CORNERS) {
    set values [dict get $times $corner]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    append line [format "  %s %6.1f %6.1f %6.1f %5.1f" $corner $minimum \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $maximum [expr {$maximum - $minimum}]]
  }
  puts $report $line
}

# Collect register clock pins by clock and by port
set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict set registers $clock [dict keys $pins]
}
set descriptor_registers {}
set result_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match {pipe\[*\].u_ingress_stage.t1_*} $name]} {
    lappend descriptor_registers [sta::find_pin $name/CLK]
  } elseif {[string match {pipe\[*\].u_egress_stage.t3_*} $name]} {
    lappend result_registers [sta::find_pin $name/CLK]
  }
}

# Report the registers' insertion
puts $report "Insertion delay (ps): count, then min, mean, max and spread at each corner"
dict for {clock pins} $registers {
  clock_line $report "$clock registers" $pins $clock
}
clock_line $report "T1 (descriptor port) registers" $descriptor_registers clk
clock_line $report "T3 (result port) registers" $result_registers clk

# Report each region's registers, by the head buffer they hang from
# (specification, section Clocks and clock gating: balance and budgets)
source [file join [file dirname [info script]] clock_heads.tcl]
foreach {head clock} {clk_register_west clk clk_register_east clk clk_register_centre clk axi_clk_register_root axi_clk} {
  set pins [lmap entry [clock_head_registers [ord::get_db_block] $head] {
    expr {[lindex $entry 1] eq "register" ? [lindex $entry 0] : [continue]}
  }]
  clock_line $report "$head registers" $pins $clock
}

# Report each slice's clock pin and its flops
puts $report "\nSlices: clock pin arrival and, with the slice's insertion delay, its flops (ps)"
set insertion [dict create]
foreach corner $::env(CORNERS) {
  dict set insertion $corner [slice_insertion $corner]
}
foreach inst [lsort [get_cells -filter "ref_name == policy_slice"]] {
  set pin [get_pins [get_full_name $inst]/clk]
  set line [format "%-10s" [get_full_name $inst]]
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
    set time [expr {1e12 * $time}]
    append line [format "  %s pin %6.1f flops %6.1f" $corner $time [expr {$time + [dict get $insertion $corner]}]]
  }
  puts $report $line
}
puts $report ""
close $report

# Add the timer's own skew report
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -corner $corner >> $output
  report_clock_skew -hold -corner $corner >> $output
}
