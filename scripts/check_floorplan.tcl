# Floorplan and scan check

# Open the placed design and the netlist it was sized from
set placed $::env(CHECK_ODB)
read_db $placed
set block [ord::get_db_block]
set level [$block getName]
set micron [$block getDbUnitsPerMicron]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [file join [file dirname $placed] 1_synth.odb]
puts "Checking $level in $placed"

set passed 0
set failed 0
proc check {name ok detail} {
  upvar passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the level's flow settings
set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Targets of each level
if {$level eq "policy_slice"} {
  set top_layer M6
  set keep_out 2.0
  set sides {pipe_* left result* right * top}
} else {
  set top_layer M7
  set keep_out 1.0
  set sides {desc_* left tm_* right * top}
}

# Routing layers
check routing_layer [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        lappend above [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $above] == 0}] "[llength $above] signal pins above $top_layer"

# Macros: orientation and keep-outs
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
foreach macro $macros {
  if {[$macro getOrient] ne "R0"} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
}
check macro_orientation [expr {[llength $macros] > 0 && [llength $turned] == 0}] \
  "[llength $macros] macros, [llength $turned] not R0 [join $turned {, }]"
check keep_out_setting [expr {[dict get $settings MACRO_ROWS_HALO_X] >= $keep_out
    && [dict get $settings MACRO_ROWS_HALO_Y] >= $keep_out}] \
  "row halo [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um, target $keep_out um"
set halo [expr {round($keep_out * $micron) - 1}]
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    if {[$box xMin] < [$outline xMax] + $halo && [$outline xMin] - $halo < [$box xMax]
        && [$box yMin] < [$outline yMax] + $halo && [$outline yMin] - $halo < [$box yMax]} {
      incr crowded
    }
  }
}
check keep_out_rows [expr {$crowded == 0}] "$crowded rows inside a macro keep-out"

# Pin sides
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ok [switch $side {
    left { expr {[$box xMin] == [$die xMin]} }
    right { expr {[$box xMax] == [$die xMax]} }
    top { expr {[$box yMax] == [$die yMax]} }
  }]
  if {$ok && $side eq "top" && $level eq "policy_slice"} {
    set ok [expr {abs($x - $middle) <= 24.0 * $micron}]
  }
  if {$ok && $name eq "clk" && $level eq "policy_mapper"} {
    set ok [expr {abs($x - $middle) <= 1.0 * $micron}]
  }
  if {!$ok} {
    lappend misplaced "$name ([format %.2f [um $x]], [format %.2f [um $y]])"
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their side [join [lrange $misplaced 0 4] {, }]"

# Scan flop share
set scan 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain
  }
}
check scan_share [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops"

# Scan chains: follow each from its scan_in port, through buffers, to its scan_out port
proc next_on_chain {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list end {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set found [next_on_chain [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]
        if {[llength $found] > 0} {
          return $found
        }
      }
    }
  }
  return {}
}
set on_chains 0
set broken {}
foreach chain [dict get $settings SCAN_CHAINS] {
  set bit [lindex [split $chain :] 1]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set ended 0
  while {$length <= $scan} {
    lassign [next_on_chain $net "scan_out\[$bit\]" 0] kind flop
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "end"}]
      break
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  incr on_chains $length
  if {!$ended} {
    lappend broken "chain $bit stops after $length flops"
  }
}
check chains [expr {[llength $broken] == 0 && $on_chains == $scan}] \
  "$on_chains of $scan scan flops on [llength [dict get $settings SCAN_CHAINS]] chains [join $broken {, }]"

# Scan inputs: each reaches one pin only, through buffers
# That pin is a scan flop's SI or a slice's scan input. The functional mode's
# multicycle on the scan ports rests on this, with scan_en held at 0.
proc input_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth < 8 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[input_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
  return $loads
}
set strays {}
set scan_inputs 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*} [$bterm getName]]} {
    continue
  }
  incr scan_inputs
  set loads [input_loads [$bterm getNet] 0]
  if {[llength $loads] != 1 || ![regexp {/(SI SDF|scan_in\[\d+\] policy_slice$)} [lindex $loads 0]]} {
    lappend strays "[$bterm getName]: [join $loads {, }]"
  }
}
check scan_inputs [expr {$scan_inputs > 0 && [llength $strays] == 0}] \
  "[expr {$scan_inputs - [llength $strays]}] of $scan_inputs scan inputs reach one scan flop's SI or one slice scan input only [join $strays {; }]"

# Slice utilization at floorplan, from the netlist it was sized from
if {$level eq "policy_slice"} {
  set area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  check utilization [expr {abs($utilization - 54.0) <= 1.0}] \
    [format "%.2f%% of the core, target 54%%" $utilization]
}

# Top outline and channels
if {$level eq "policy_mapper"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check die_aspect [expr {abs($aspect - 2.0) <= 0.01}] [format "%.3f:1, target 2:1" $aspect]
  set columns {}
  set rows {}
  foreach macro $macros {
    set box [$macro getBBox]
    dict lappend columns [$box xMin] [$box xMax]
    dict lappend rows [$box yMin] [$box yMax]
  }
  set widest 0.0
  foreach axis [list $columns $rows] {
    set starts [lsort -integer [dict keys $axis]]
    foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
      set end [tcl::mathfunc::max {*}[dict get $axis $start]]
      set widest [expr {max($widest, [um [expr {$next - $end}]])}]
    }
  }
  check channels [expr {[llength $macros] == 8 && [dict size $columns] == 2
      && [dict size $rows] == 4 && $widest <= 12.0}] \
    [format "%d columns, %d rows, widest channel %.3f um, limit 12 um" \
      [dict size $columns] [dict size $rows] $widest]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
