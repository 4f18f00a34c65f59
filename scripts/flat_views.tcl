# Flat timing views of one level

# Read the slow corner's cells and the layout
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
set database $::env(FLAT_DATABASE)
puts "Flat views: reading $database"
read_db $database

# Leave out cells without signal pins, such as taps and fill, which have no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap terminal [$master getMTerms] {$terminal getSigType}]
    if {[lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}] eq ""} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlist
set netlist $::env(FLAT_NETLIST)
puts "Flat views: writing $netlist without [llength $physical] physical-only cell types"
write_verilog -remove_cells $physical $netlist

# Estimate the wires of a placed level
# OpenROAD's write_spef writes only what extract_parasitics found, so the
# placement estimate is written by estimate_parasitics itself.
if {[info exists ::env(FLAT_SPEF)]} {
  source $::env(FLAT_RC_TCL)
  puts "Flat views: writing $::env(FLAT_SPEF) from placement estimates"
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
