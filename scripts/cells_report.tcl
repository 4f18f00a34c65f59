# Cell figures of one level

set odb $::env(CELLS_ODB)
puts "cells_report: reading $odb"
read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "CELLS level [$block getName]"

proc area_um2 {box} {
  global micron
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $micron / $micron}]
}

# Count cells by kind
set logic_cells 0
set slvt_cells 0
set physical_cells 0
set cell_area 0.0
set macro_area 0.0
set flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical_cells
    if {[string match TAPCELL* $name]} {
      set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
    }
    continue
  }
  incr logic_cells
  set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    lappend flops $inst
  }
}
puts "CELLS logic_cells $logic_cells"
puts "CELLS slvt_cells $slvt_cells"
puts "CELLS physical_cells $physical_cells"
puts "CELLS macros [llength $macros]"

# Utilization of the core: cells, taps and macros
set core_area [area_um2 [$block getCoreArea]]
puts [format "CELLS core_area_um2 %.3f" $core_area]
puts [format "CELLS cell_area_um2 %.3f" $cell_area]
puts [format "CELLS macro_area_um2 %.3f" $macro_area]

# Starting utilization from the synthesized netlist, when it lies beside the database
set synth_path [file join [file dirname $odb] 1_synth.odb]
if {[info exists ::env(CELLS_SYNTH_ODB)]} {
  set synth_path $::env(CELLS_SYNTH_ODB)
}
if {[file exists $synth_path]} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_path
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  puts [format "CELLS synth_area_um2 %.3f" $synth_area]
}

# Follow a clock pin back through buffers and inverters to a gate or a port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate [$inst getName]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "cell $master"
    }
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return "cell $master"
    }
  }
  return deep
}

# Flops behind a clock gate of this level, by clock source
set gated 0
set sources {}
foreach flop $flops {
  set clock_pin [$flop findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set source "no clock pin"
  } else {
    set source [clock_source $clock_pin]
  }
  if {[string match "gate *" $source]} {
    incr gated
  } else {
    dict incr sources $source
  }
}
puts "CELLS flops [llength $flops]"
puts "CELLS gated_flops $gated"
dict for {source count} $sources {
  puts "CELLS ungated_source {$source} $count"
}

# Clock pins of the hardened blocks
foreach macro $macros {
  set master [$macro getMaster]
  if {[string match fake* [$master getName]]} {
    continue
  }
  set clock_pin [$macro findITerm clk]
  if {$clock_pin ne "NULL"} {
    puts "CELLS block_clock [$macro getName] {[clock_source $clock_pin]}"
  }
}

# Channels between hardened blocks
foreach macro $macros {
  if {![string match fake* [[$macro getMaster] getName]]} {
    set box [$macro getBBox]
    puts [format "CELLS block_box %s %.3f %.3f %.3f %.3f" [$macro getName] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
}
puts "cells_report: done"
