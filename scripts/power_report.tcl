# Power of one workload

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top_netlist $::env(POWER_TOP_NETLIST)
set slice_netlist $::env(POWER_SLICE_NETLIST)
set top_spef $::env(POWER_TOP_SPEF)
set slice_spef $::env(POWER_SLICE_SPEF)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)

# Read the typical corner
puts "power_report: reading the typical libraries"
foreach lib [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top over the slice netlist
puts "power_report: linking $top_netlist over $slice_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design policy_mapper
source constraints/policy_mapper.func.sdc

# Read parasitics of the top and of every slice
set slices [get_cells -filter "ref_name == policy_slice" *]
if {[llength $slices] != 8} {
  puts "POWER ERROR [llength $slices] policy_slice instances, expected 8"
  exit 1
}
if {$top_spef eq "none"} {
  puts "power_report: no parasitics, pin loads only"
} else {
  puts "power_report: reading $top_spef"
  read_spef $top_spef
  foreach slice $slices {
    set name [get_full_name $slice]
    puts "power_report: reading $slice_spef for $name"
    read_spef -path $name $slice_spef
  }
}

# Annotate the activity of the window
puts "power_report: reading $vcd under $scope"
read_vcd -scope $scope $vcd
report_activity_annotation

# Sum the groups and the macros
set all_cells [get_cells -hierarchical *]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set leaves {}
foreach cell $all_cells {
  if {![get_property $cell is_hierarchical]} {
    lappend leaves $cell
  }
}
puts "POWER cells [llength $leaves]"
puts "POWER macros [llength $macros]"
report_power
foreach {name cells} [list total $leaves macro $macros] {
  set internal 0.0
  set switching 0.0
  set leakage 0.0
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage [expr {$leakage + $cell_leakage}]
  }
  puts [format "POWER %s_mw %.6f %.6f %.6f %.6f" $name [expr {1e3 * ($internal + $switching + $leakage)}] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
}

# Write the power of every leaf cell for the grid analysis
if {[info exists ::env(POWER_INSTANCES)]} {
  puts "power_report: writing the power of [llength $leaves] cells to $::env(POWER_INSTANCES)"
  set output [open $::env(POWER_INSTANCES) w]
  foreach cell $leaves {
    lassign [sta::instance_power $cell [sta::cmd_scene]] cell_internal cell_switching cell_leakage
    puts $output [format "%s %s %.6e" [get_full_name $cell] [get_property $cell ref_name] \
      [expr {$cell_internal + $cell_switching + $cell_leakage}]]
  }
  close $output
}
puts "power_report: done"
