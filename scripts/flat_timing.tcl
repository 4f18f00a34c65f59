# Flat timing across the hierarchy

set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set out $::env(FLAT_OUT)
file mkdir $out
puts "Flat timing: $mode at the $corner corner, $clocks clocks"

proc fail {message} {
  puts "Flat timing: FAIL, $message"
  exit 1
}

# Capture a report, since with_output_to_variable hides the errors of its body
proc capture {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "$command stopped: $result"
  }
  return $text
}

proc elapsed {} {
  return [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Check the inputs
if {$clocks ni {ideal propagated}} {
  fail "FLAT_CLOCKS is $clocks, not ideal or propagated"
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
set limits_file $::env(FLAT_LIMITS)
set sdc_file constraints/policy_mapper.$mode.sdc
set inputs [list $top_netlist $slice_netlist $top_spef $slice_spef $limits_file $sdc_file \
  constraints/policy_slice.common.sdc]
foreach file [concat $inputs $::env(FLAT_LIBERTY)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read the clock limits of both levels
set limits {}
set handle [open $limits_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    fail "$limits_file has an unreadable line: $line"
  }
  lappend limits $line
}
close $handle

# Read the corner's cells, the kit's first for their ps units
suppress_msg 1212
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# Check the time unit, since the limits are turned into ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Read and link both levels
read_verilog $slice_netlist
read_verilog $top_netlist
set link_report [capture {link_design policy_mapper}]
puts -nonewline $link_report
if {[regexp -line {^.*(black box|not found).*$} $link_report line]} {
  fail "a cell has no timing view: $line"
}
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == policy_slice" *] {get_full_name $cell}]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
  fail "the policy_slice instances are {$slices}, not u_slice0 to u_slice7"
}
set leaf_count [llength [get_cells -hierarchical *]]
puts "Flat timing: linked policy_mapper, $leaf_count instances, at [elapsed] s"

# Read the parasitics of the top and of each slice instance
# The top's SPEF must come first. A slice SPEF read after it joins the slice's
# side of each boundary net to the top's side, while a top SPEF read after the
# slices replaces those nets and drops the slice's side.
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
read_parasitics
puts "Flat timing: read the parasitics at [elapsed] s"

# Measure port budgets from the tree's mean arrival once it is built
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

# Port budgets from the top's own registers, as sign-off takes them
# Sign-off times the slices by their views, so the mean arrival that the top's
# port budgets count from, and the register nearest it, are the top's own
# registers'. Read flat, the sign-off's helper (sourced by the constraints)
# would count the slices' flops too and move the budgets to their mean. Each
# time the constraints source it, its register latencies here leave out the
# pins inside the slices (FLAT_SLICE_PINS, a pattern on the pin names).
set ::flat_slice_pins [expr {[info exists ::env(FLAT_SLICE_PINS)] ? $::env(FLAT_SLICE_PINS) : {^u_slice[0-7]/}}]
proc flat_top_latencies {} {
  if {[info commands ::clock_arrival::latencies_all] ne ""} {
    rename ::clock_arrival::latencies_all {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    set left 0
    dict for {clock pins} [::clock_arrival::latencies_all $skip] {
      dict for {pin corners} $pins {
        if {[regexp $::flat_slice_pins [sta::get_full_name $pin]]} {
          incr left
          continue
        }
        dict set found $clock $pin $corners
      }
    }
    if {!$left || ![dict size $found]} {
      puts "Flat timing: FAIL, the budgets' register latencies left out $left slice pins and kept [dict size $found] clocks"
      exit 1
    }
    return $found
  }
}
rename source flat_stock_source
proc source {args} {
  set code [catch {uplevel 1 [list flat_stock_source {*}$args]} result options]
  if {!$code && [file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} {
    flat_top_latencies
  }
  return -options $options $result
}

# Read the top's constraints of the mode
puts "Flat timing: reading $sdc_file"
read_sdc $sdc_file
rename source {}
rename flat_stock_source source
if {[info commands ::clock_arrival::latencies_all] eq ""} {
  fail "$sdc_file did not source the sign-off's clock arrival helper"
}

# Take the SRAM derates from the slice's own constraints, which the top's constraints leave out
set slice_sdc constraints/policy_slice.common.sdc
set handle [open $slice_sdc]
set derates [regexp -all -inline -line {^set_timing_derate .*\[get_lib_cells .*$} [read $handle]]
close $handle
if {[llength $derates] < 2} {
  fail "$slice_sdc has no early and late derates on library cells"
}
foreach command $derates {
  puts "Flat timing: $command"
  eval $command
}

# Give every slice copy the two-cycle configuration read of the slice's own
# constraints, which the top's constraints leave out
if {$mode eq "func"} {
  foreach slice $slices {
    set read_launch [get_cells "$slice/u_config.request_address*"]
    set read_capture [get_pins "$slice/u_config.register_read_hold*/D"]
    if {[llength $read_launch] != 12 || [llength $read_capture] != 32} {
      fail "$slice: [llength $read_launch] request address and [llength $read_capture] read data registers for the two-cycle read, 12 and 32 expected"
    }
    set_multicycle_path -setup -end 2 -from $read_launch -to $read_capture
    set_multicycle_path -hold -end 1 -from $read_launch -to $read_capture
  }
  puts "Flat timing: two-cycle configuration read set in [llength $slices] slices"
}

# Propagate the clocks
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the parasitics again, because loads set after them are timed wrongly until then
read_parasitics
set annotation [capture {report_parasitic_annotation -report_unannotated}]
puts [join [lrange [split $annotation \n] 0 20] \n]
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> \
  count listed partial]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
if {$partial != 0} {
  fail "$partial drivers have partial parasitics (see $out/annotation.txt)"
}

# Accept a driver without parasitics only when its net has no load and no port
set unloaded 0
foreach name [string trim $listed] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] > 1 || [get_ports -quiet -of_objects $net] ne ""} {
    fail "$name drives a net without parasitics (see $out/annotation.txt)"
  }
  incr unloaded
}
if {$unloaded != $count} {
  fail "report_parasitic_annotation counts $count drivers without parasitics but lists $unloaded"
}
puts "Flat timing: every loaded net has parasitics, $unloaded unloaded drivers have none"
puts "Flat timing: constraints and parasitics read at [elapsed] s"

# Keep the constraints as read
write_sdc -no_timestamp $out/constraints.sdc

# Check that every register is clocked and every endpoint constrained
set setup_report [capture {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}]
set check_file [open $out/check_setup.txt w]
puts $check_file $setup_report
close $check_file
if {[string trim $setup_report] ne ""} {
  puts [join [lrange [split $setup_report \n] 0 20] \n]
  fail "check_setup reports unclocked, unconstrained or looped logic (see $out/check_setup.txt)"
}

# Find the uncertainty of each clock as read
set handle [open $out/constraints.sdc]
set written [read $handle]
close $handle
set uncertainty {}
foreach {line side value target} [regexp -all -inline -line \
  {^set_clock_uncertainty -(setup|hold) ([0-9.eE+-]+) (.*)$} $written] {
  regsub {^\[get_clocks \{(.*)\}\]$} $target {\1} names
  foreach name $names {
    dict set uncertainty $name $side $value
  }
}

# Hold each clock to the first limit of each level that names it
proc limit {level name key} {
  foreach line $::limits {
    lassign $line limit_level pattern limit_key value
    if {$limit_level eq $level && $limit_key eq $key && [string match $pattern $name]} {
      return [expr {$value * 1000.0}]
    }
  }
  fail "the $level limits give no $key for $name in $::mode"
}

# Find the margin that the constraints miss against the limits of the endpoint's level
set margins {}
set limit_rows {}
proc shortfall {level name check} {
  global margins uncertainty limit_rows
  if {[dict exists $margins $level $name $check]} {
    return [dict get $margins $level $name $check]
  }
  set period [get_property [get_clocks $name] period]
  set longest [limit $level $name period_ns]
  if {$period > $longest + 0.001} {
    fail "$name has a period of $period ps, longer than the $level limit of $longest ps"
  }
  set least [limit $level $name ${check}_uncertainty_ns]
  set applied 0.0
  if {[dict exists $uncertainty $name $check]} {
    set applied [dict get $uncertainty $name $check]
  }
  set missing [expr {max(0.0, $least - $applied)}]
  dict set margins $level $name $check $missing
  lappend limit_rows [list $level $name $check $period $longest $applied $least]
  return $missing
}

# Sort each endpoint by where its worst path starts and ends
proc region {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}
proc kind {start end} {
  if {$start eq "top" && $end eq "top"} {
    return top_only
  } elseif {$start eq "top"} {
    return top_to_slice
  } elseif {$end eq "top"} {
    return slice_to_top
  } elseif {$start ne $end} {
    return slice_to_slice
  }
  return inside_slice
}

set kinds {top_only top_to_slice inside_slice slice_to_top slice_to_slice}
set figures [open $out/figures.txt w]
set paths_file [open $out/paths.rpt w]
foreach {check side} {setup max hold min} {
  puts "Flat timing: finding $check paths at [elapsed] s"
  set sdc_worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set sdc_total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

  # Take the worst path of every endpoint, less the margin that the SDC misses against the limits
  set worst_at {}
  set raw_at {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    set endpoint [get_property $path_end endpoint]
    set end [region $endpoint]
    set level [expr {$end eq "top" ? "top" : "slice"}]
    set clock [get_name [get_property $path_end endpoint_clock]]
    set raw [get_property $path_end slack]
    set slack [expr {$raw - [shortfall $level $clock $check]}]
    set name [get_full_name $endpoint]
    if {[dict exists $raw_at $name]} {
      set raw [expr {min($raw, [dict get $raw_at $name])}]
    }
    dict set raw_at $name $raw
    if {[dict exists $worst_at $name] && [lindex [dict get $worst_at $name] 0] <= $slack} {
      continue
    }
    dict set worst_at $name [list $slack [kind [region [get_property $path_end startpoint]] $end] $endpoint]
  }

  # Check the walk against the timer's own figures, before the limits' margins
  set raw_worst ""
  set raw_total 0.0
  dict for {name raw} $raw_at {
    if {$raw_worst eq "" || $raw < $raw_worst} {
      set raw_worst $raw
    }
    if {$raw < 0} {
      set raw_total [expr {$raw_total + $raw}]
    }
  }
  if {$raw_worst eq "" || abs($raw_worst - $sdc_worst) > 0.05 || abs($raw_total - min(0.0, $sdc_total)) > 0.05 + 1e-6 * abs($sdc_total)} {
    fail "the $check walk over [dict size $raw_at] endpoints gives $raw_worst ps and $raw_total ps, the timer $sdc_worst ps and $sdc_total ps"
  }

  # Total each kind and keep its worst path
  foreach kind [concat all $kinds] {
    dict set found $kind [list 0 "" 0 0.0 ""]
  }
  dict for {name entry} $worst_at {
    lassign $entry slack kind endpoint
    foreach key [list all $kind] {
      lassign [dict get $found $key] count worst failing total worst_end
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $endpoint
      }
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      dict set found $key [list $count $worst $failing $total $worst_end]
    }
  }
  foreach kind [concat all $kinds] {
    lassign [dict get $found $kind] count worst failing total worst_end
    if {$count == 0} {
      puts $figures "$check $kind endpoints 0 failing 0 wns_ps none tns_ps 0.0"
      continue
    }
    puts $figures [format "%s %s endpoints %d failing %d wns_ps %.1f tns_ps %.1f" $check $kind $count $failing \
      $worst $total]
    puts $paths_file "Worst $check path, $kind ([format %.1f $worst] ps against the limits)"
    set path_text [capture {
      report_checks -path_delay $side -to $worst_end -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }]
    if {![regexp {slack \((MET|VIOLATED)\)} $path_text]} {
      fail "the report of the worst $check path, [string map {_ " "} $kind], shows no slack"
    }
    puts $paths_file $path_text
  }
  lassign [dict get $found all] count worst failing total
  puts $figures [format "%s sdc wns_ps %.1f tns_ps %.1f" $check $sdc_worst $sdc_total]
  puts [format "Flat timing: %s WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing, at %s s" \
    $check $worst $total $failing $count [elapsed]]
}
close $paths_file

# Record the limits that applied and the session's time
foreach row $limit_rows {
  lassign $row level name check period longest applied least
  puts $figures "limit $level $name $check period_ps $period longest_ps $longest applied_ps $applied least_ps $least"
}
puts $figures "runtime_s [elapsed]"
close $figures
puts "Flat timing: done, $mode at the $corner corner in [elapsed] s"
