# Hand-off netlists of one level

set database $::env(HANDOFF_DATABASE)
set timing_netlist $::env(HANDOFF_NETLIST)
set lvs_netlist $::env(HANDOFF_LVS_NETLIST)
puts "Hand-off netlists: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the masters without signal pins: taps, fill and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap terminal [$master getMTerms] {$terminal getSigType}]
    if {[lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}] eq ""} {
      lappend physical [$master getName]
    }
  }
}
set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_count
  }
}

# Write the timing netlist without them, and the LVS netlist with them and the supply nets
write_verilog -remove_cells $physical $timing_netlist
write_verilog -include_pwr_gnd $lvs_netlist
set total [llength [$block getInsts]]
puts "Hand-off netlists: [$block getName], $total instances, $physical_count of them physical-only"
puts "Hand-off netlists: wrote $timing_netlist ([expr {$total - $physical_count}] instances)"
puts "Hand-off netlists: wrote $lvs_netlist ($total instances, with VDD and VSS)"
