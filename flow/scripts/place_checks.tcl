# Checks after global placement

set block [ord::get_db_block]
set failures {}

# Read the constraints again and catch any name that matches nothing
utl::teeStringBegin
read_sdc $::env(PROJECT_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match "*not found*" $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Count unconstrained endpoints
set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set report [open $setup_report]
set setup_text [read $report]
close $report
if {[regexp {(\d+) unconstrained endpoint} $setup_text -> count]} {
  lappend failures "$count unconstrained endpoints, listed in $setup_report"
}

# Hold every macro inside the core, fixed, R0 and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {![$macro isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$macro getOrient] ne "R0"} {
    lappend failures "macro $name is [$macro getOrient], not R0"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
        && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Connect the supplies of cells added since the grid was built, then find
# supply pins that no rule connects
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins are unconnected"
}

# Check that each supply grid is whole and reaches every macro
# Cells are not on their rows until detailed placement, so the check covers
# the grid and the fixed macros only.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set options [list -net $net_name -floorplanning]
  if {[llength [$net getBTerms]] == 0} {
    lappend options -dont_require_terminals
  }
  utl::teeStringBegin
  set result [catch {check_power_grid {*}$options} message]
  set grid_log [utl::teeStringEnd]
  if {$result || [string match "*nconnected*" $grid_log]} {
    lappend failures "supply $net_name is not whole: $message"
  }
}

# Stop the flow on any failure
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Place check failed: $failure"
  }
  utl::error FLW 920 "[llength $failures] placement checks failed"
}
puts "Place checks passed: constraints, endpoints, [llength $macros] macros, supplies"
