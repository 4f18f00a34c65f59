# Static IR of each workload

set odb $::env(WORKLOAD_ODB)
set level $::env(WORKLOAD_LEVEL)
set ir_dir $::env(WORKLOAD_IR_DIR)

# Read the SRAM views, the routed database and the layer resistances
# Only the SRAM views without power are read, for the command units. The
# solver takes an instance's power from its Liberty view whenever that gives
# any, at default activity, and disregards the power set below, so the
# standard cells and the slices stay without a view.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $::env(WORKLOAD_SRAM_VIEWS)/$macro.lib
}
puts "workload_ir: reading $odb"
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "workload_ir: FAIL $odb holds [$block getName], not $level"
  exit 1
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Give M8 and M9 their resistance
# The platform leaves both at zero, and the solver stops on them (PSM-0021).
# The values are the extraction rules' sheet resistances per um of a
# minimum-width wire, as in the final report of the top's flow.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the supply voltage from the VDD feed points
set sources [open $ir_dir/${level}_VDD.vsrc]
set volts [lindex [split [gets $sources] ,] 3]
close $sources
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Index the instances by name without escapes
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
puts "workload_ir: [dict size $instances] instances in $level"

# Cases: name, power file and scale
set cases_file [open $ir_dir/$level.cases]
set cases [split [string trim [read $cases_file]] "\n"]
close $cases_file

foreach case_line $cases {
  lassign $case_line case_name power_file scale
  puts "workload_ir: case $case_name from $power_file at $scale times its power"

  # Set the power of every instance from the file
  set unset $instances
  set total 0.0
  set power_channel [open $power_file]
  while {[gets $power_channel line] >= 0} {
    lassign $line name watts
    if {![dict exists $instances $name]} {
      puts "workload_ir: FAIL $power_file names $name, which $level does not hold"
      exit 1
    }
    set watts [expr {$scale * $watts}]
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
    set total [expr {$total + $watts}]
    dict unset unset $name
  }
  close $power_channel

  # Leave only cells without logic at zero
  # Tap, filler and decap cells have no Liberty view and draw nothing.
  set physical 0
  dict for {name inst} $unset {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
      puts "workload_ir: FAIL $power_file has no power for $name ($master)"
      exit 1
    }
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr physical
  }
  puts [format "workload_ir: %s %s power %.6f mW on %d instances, %d cells without logic at zero" \
    $level $case_name [expr {1e3 * $total}] [expr {[dict size $instances] - $physical}] $physical]

  # Solve each supply from its feed points
  foreach net_name {VDD VSS} {
    puts "workload_ir: solving $level $case_name $net_name"
    analyze_power_grid -net $net_name -vsrc $ir_dir/${level}_$net_name.vsrc \
      -voltage_file $ir_dir/${level}_${case_name}_$net_name.voltage.csv
    puts "workload_ir: solved $level $case_name $net_name"
  }
}
puts "workload_ir: done"
