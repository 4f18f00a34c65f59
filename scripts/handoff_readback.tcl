# Hand-off read-back of one level and mode

set started [clock milliseconds]
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corners {slow typical fast}
set summary_file $::env(READBACK_SUMMARY)
file delete $summary_file
puts "Read-back: $level in $mode"

proc fail {message} {
  puts "Read-back: FAIL, $::level in $::mode: $message"
  exit 1
}

# Run one read and count its warnings; a warning fails a hand-off view
set kit_warnings 0
proc step {label kind body} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $body} result]
  set text [utl::teeStringEnd]
  if {$code} {
    regexp -line {^\[ERROR .*$} $text result
    fail "$label stopped: $result"
  }
  set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
  if {$kind eq "kit"} {
    incr ::kit_warnings [llength $warnings]
  } elseif {[llength $warnings]} {
    fail "$label gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $result
}

proc require_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Check the inputs
set handle [open $::env(HANDOFF_KIT)]
set kit [split [string trim [read $handle]] \n]
close $handle
set netlist $::env(READBACK_NETLIST)
set view_lef $::env(READBACK_LEF)
set view_liberty $::env(READBACK_LIBERTY)
set spef $::env(READBACK_SPEF)
set sdc $::env(READBACK_SDC)
set views [concat $netlist $view_lef [dict values $view_liberty] [dict values $spef] $sdc]
foreach file [concat $views [lmap line $kit {lindex $line end}]] {
  require_file $file
}
foreach corner $corners {
  if {![dict exists $spef $corner]} {
    fail "no SPEF is given for the $corner corner"
  }
}

# Read the kit's LEF, then the hand-off LEF
foreach line $kit {
  if {[lindex $line 0] eq "lef"} {
    step [file tail [lindex $line 1]] kit {read_lef [lindex $line 1]}
  }
}
foreach file $view_lef {
  step $file view {read_lef $file}
}

# Read each corner's Liberty
define_corners {*}$corners
foreach corner $corners {
  foreach line $kit {
    if {[lindex $line 0] eq "liberty" && [lindex $line 1] eq $corner} {
      step [file tail [lindex $line 2]] kit {read_liberty -corner $corner [lindex $line 2]}
    }
  }
  if {[dict exists $view_liberty $corner]} {
    set file [dict get $view_liberty $corner]
    step $file view {read_liberty -corner $corner $file}
  }
}
puts "Read-back: LEF and Liberty read at [elapsed] s"

# Read and link the netlist
# Linking fails on a master without LEF, and warns of one without Liberty at
# some corner.
step $netlist view {read_verilog $netlist}
step "link_design $level" view {link_design $level}
set block [ord::get_db_block]
set instances [$block getInsts]
set masters {}
foreach inst $instances {
  dict incr masters [[$inst getMaster] getName]
}
set macros {}
dict for {master count} $masters {
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    lappend macros "$master $count"
  }
}
set cell_count [llength $instances]
set net_count [llength [$block getNets]]
puts "Read-back: linked $level, $cell_count cells of [dict size $masters] masters, $net_count nets, at [elapsed] s"

# Read the parasitics of each corner
# The annotation is reported for the command's corner. A driver may go
# without parasitics only when its net has no load and no port.
foreach corner $corners {
  set file [dict get $spef $corner]
  step $file view {read_spef -corner $corner $file}
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::redirect_string_begin
  set code [catch {report_parasitic_annotation -report_unannotated} result]
  set annotation [sta::redirect_string_end]
  if {$code} {
    fail "report_parasitic_annotation stopped on $file: $result"
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> \
    count listed partial]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers for $file"
  }
  if {$partial != 0} {
    fail "$partial drivers are partly annotated by $file"
  }
  set unloaded 0
  step "drivers without parasitics in $file" view {
    foreach name [string trim $listed] {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set own_pins 1
        set own_ports 0
      } else {
        set net [get_nets -quiet $name]
        set own_pins 0
        set own_ports 1
      }
      if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net]] > $own_pins
          || [llength [get_ports -quiet -of_objects $net]] > $own_ports)} {
        fail "$name drives a loaded net that $file does not annotate"
      }
      incr unloaded
    }
  }
  if {$unloaded != $count} {
    fail "report_parasitic_annotation counts $count drivers without parasitics in $file but lists $unloaded"
  }
  dict set unannotated $corner $unloaded
}
puts "Read-back: parasitics of three corners read at [elapsed] s"

# Read the mode's constraints
set handle [open $sdc]
set commands [llength [regexp -all -inline -line {^[a-z_]+ .*$} [read $handle]]]
close $handle
step $sdc view {read_sdc $sdc}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks eq ""} {
  fail "$sdc defines no clock"
}
puts "Read-back: $commands SDC commands read, clocks $clocks, at [elapsed] s"

# Time the views once at each corner
set timing {}
step "timing" view {
  foreach corner $corners {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    lappend timing [format "%s setup %.1f hold %.1f" $corner $setup $hold]
  }
}

# Write the summary
set lines [list \
  "level $level" \
  "mode $mode" \
  "cells $cell_count" \
  "masters [dict size $masters]" \
  "macros [join $macros {, }]" \
  "nets $net_count" \
  "unannotated_unloaded_drivers [join [dict values $unannotated] /]" \
  "sdc_commands $commands" \
  "clocks $clocks" \
  "view_warnings 0" \
  "kit_warnings $kit_warnings" \
  "worst_slack_ps [join $timing {, }]" \
  "seconds [elapsed]" \
  "result PASS"]
set handle [open $summary_file w]
puts $handle [join $lines \n]
close $handle
puts "Read-back: PASS, $level in $mode: $cell_count cells, $net_count nets, $commands SDC commands,\
  no warning from a hand-off view ($kit_warnings from the kit), in [elapsed] s"
