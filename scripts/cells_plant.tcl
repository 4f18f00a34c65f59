# Planted faults for the cell check

set fault $::env(CELLS_FAULT)
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
puts "cells_plant: planting $fault in [$block getName]"

switch $fault {
  slvt {
    # Swap every third cell that has an SLVT twin
    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
        continue
      }
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [incr index] % 3 == 0} {
        $inst swapMaster $master
        incr swapped
      }
    }
    puts "cells_plant: $swapped cells swapped to SLVT"
  }
  ungated {
    # Move the flops of every unit gate onto the gate's own clock
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set free [[$inst findITerm CLK] getNet]
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        continue
      }
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $free
          incr moved
        }
      }
    }
    puts "cells_plant: $moved clock pins moved ahead of their gates"
  }
  channel {
    # Move one east-column slice 5 um further east
    set slice [$block findInst u_slice1]
    set location [$slice getLocation]
    set micron [$block getDbUnitsPerMicron]
    $slice setPlacementStatus PLACED
    $slice setLocation [expr {[lindex $location 0] + 5 * $micron}] [lindex $location 1]
    puts "cells_plant: u_slice1 moved 5 um east"
  }
  default {
    puts "cells_plant: unknown fault $fault"
    exit 1
  }
}
write_db $::env(CELLS_BAD_ODB)
puts "cells_plant: wrote $::env(CELLS_BAD_ODB)"
