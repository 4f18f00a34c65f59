# Hand-off constraints of one level and mode

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners {slow typical fast}
puts "Hand-off constraints: $level in $mode"

# Read the kit's cells and the views of each corner
set handle [open $::env(HANDOFF_KIT)]
set kit [split [string trim [read $handle]] \n]
close $handle
define_corners {*}$corners
suppress_msg 1212 1111 1140
foreach corner $corners {
  foreach line $kit {
    if {[lindex $line 0] eq "liberty" && [lindex $line 1] eq $corner} {
      read_liberty -corner $corner [lindex $line 2]
    }
  }
  if {[dict exists $::env(HANDOFF_VIEW_LIBERTY) $corner]} {
    read_liberty -corner $corner [dict get $::env(HANDOFF_VIEW_LIBERTY) $corner]
  }
}

# Read the final database and the sign-off's parasitics
read_db $::env(HANDOFF_DATABASE)
foreach corner $corners {
  read_spef -corner $corner [dict get $::env(HANDOFF_SPEF) $corner]
}

# Read the mode's constraints with the built tree
# Each port budget then refers to the register nearest the mean arrival at
# every corner at once, where sign-off picks one for each corner alone.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "Hand-off constraints: wrote $::env(HANDOFF_SDC)"
if {![info exists ::env(HANDOFF_CLOCKS)]} {
  exit
}

# Summarize the rising clock arrival at a set of pins, in ps
proc clock_line {label pins clock} {
  set times {}
  foreach pin $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $rising $clock]} {
      continue
    }
    dict for {corner time} [dict get $rising $clock] {
      dict lappend times $corner [expr {1e12 * $time}]
    }
  }
  set line [format "%-24s %5d" $label [llength $pins]]
  foreach corner $::corners {
    if {![dict exists $times $corner]} {
      error "$label: no $clock arrival at the $corner corner"
    }
    set values [dict get $times $corner]
    append line [format "  %-7s %6.1f %6.1f %6.1f" $corner [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $line
}

# Collect the register clock pins of each clock, and the top's port registers
sta::worst_slack -max
set lines [list "Clock arrival from the clock port (ps): count, then min, mean and max at each corner"]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  lappend lines [clock_line "$clock registers" [dict keys $pins] $clock]
}
set descriptor_registers {}
set result_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match {pipe\[*\].u_ingress_stage.t1_*} $name]} {
    lappend descriptor_registers [sta::find_pin $name/CLK]
  } elseif {[string match {pipe\[*\].u_egress_stage.t3_*} $name]} {
    lappend result_registers [sta::find_pin $name/CLK]
  }
}
if {[llength $descriptor_registers]} {
  lappend lines [clock_line "T1 registers (desc_*)" $descriptor_registers clk]
  lappend lines [clock_line "T3 registers (tm_*)" $result_registers clk]
}
set slices [lmap cell [get_cells -quiet -filter "ref_name == policy_slice" *] {get_pins [get_full_name $cell]/clk}]
if {[llength $slices]} {
  lappend lines [clock_line "policy_slice clk pins" $slices clk]
}

# Write the summary
set handle [open $::env(HANDOFF_CLOCKS) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
