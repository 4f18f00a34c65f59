# Slice clock tree preparation

# Estimate clock wires as M5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6 at about 19 ohm/um, which sized the tree for wires three times too
# resistive.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder puts macro clock pins on a tree of their own, clocked well
# ahead of the registers, so they are held aside here and hung on leaves of the
# register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::slice_macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::slice_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::slice_macro_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
puts "Held [llength $::slice_macro_clock_pins] SRAM clock pins off [$clock_net getName] for the tree"
