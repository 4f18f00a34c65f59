# Netlist and parasitics of one level

set odb $::env(POWER_ODB)
set netlist $::env(POWER_NETLIST)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the typical libraries and the database
foreach lib [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(POWER_EXTRA_LIBS)]} {
  foreach lib $::env(POWER_EXTRA_LIBS) {
    read_liberty $lib
  }
}
puts "power_netlist: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Leave out cells without logic
set physical {}
foreach master_name {TAPCELL* FILLER* DECAP*} {
  foreach inst [$block getInsts] {
    if {[string match $master_name [[$inst getMaster] getName]]} {
      lappend physical [[$inst getMaster] getName]
    }
  }
}
set physical [lsort -unique $physical]
puts "power_netlist: writing $netlist without [join $physical {, }]"
write_verilog -remove_cells $physical $netlist

# Write the parasitics that the run asks for
# Placement estimates stand in until the level is routed.
if {$spef ne ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  switch $::env(POWER_PARASITICS) {
    placement {
      puts "power_netlist: writing placement parasitics to $spef"
      estimate_parasitics -placement -spef_file $spef
    }
    extraction {
      puts "power_netlist: extracting parasitics to $spef"
      extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
      write_spef $spef
    }
    default {
      puts "power_netlist: FAIL unknown parasitics $::env(POWER_PARASITICS)"
      exit 1
    }
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "power_netlist: FAIL $spef was not written"
    exit 1
  }
}
puts "power_netlist: done"
