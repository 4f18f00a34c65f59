# Slice abstract views

# The placed views (ABSTRACT_STAGE placed) carry the top through synthesis and
# placement; the routed views (ABSTRACT_STAGE routed) from its clock tree on.
# The views at global route (ABSTRACT_STAGE global) let the top's clock tree
# start before the slice is routed. All have the same pins, fixed by the
# slice's floorplan.
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set output $::env(ABSTRACT_DIR)
file mkdir $output
puts "Abstract of the $stage $::env(DESIGN_NAME) at the $corner corner"

# Read the slice and this corner's Liberty only
# The flow times the slow and fast corners; the typical view serves power.
read_db $::env(RESULTS_DIR)/[dict get {placed 3_place.odb global 5_1_grt.odb routed 6_final.odb} $stage]
set corner_libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# Read the functional constraints without the port drivers
# write_timing_model counts the clock port's driver into every arc, so the
# driver would be counted twice once the top drives the pin. The routed slice
# has its clock tree, so its clock is propagated and the port budgets stand
# at the tree's mean arrival.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_SDC)

# Wires: extracted parasitics of the routed slice, the global routes, or
# estimates of the placed slice
if {$stage eq "routed"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "global"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source [file dirname [info script]]/slice_pre_global_route.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Write the timing view, without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $output/$::env(DESIGN_NAME)_$corner.lib
puts "Wrote $output/$::env(DESIGN_NAME)_$corner.lib"

# Write the physical view once
if {$corner ne "slow"} {
  exit
}
set lef_file $output/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Rewrite the obstructions and supply pins
# The bloated obstructions stop at the lowest shape, 31 nm above the slice's
# south edge (2.1 um in the placed view), and the top's router ran wires and
# vias into that strip: each layer's obstruction becomes the whole outline.
# An IR solver takes a block's current in at the middle of each supply shape,
# so whole straps put a slice's current into six points, most of them far
# from the top's M7 landings. Each strap is given as pieces of half the M7
# pitch, which spread the current along it as the landings draw it.
set piece 5.4
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream
set section ""
set written {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set outline [list 0 0 $width $height]
  }
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
    set section supply
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {[regexp {^\s*END\s} $line] || [regexp {^\s*END\s*$} $line]} {
    if {![regexp {^\s*END\s*$} $line] || $section eq "obstruction"} {
      set section ""
    }
  }
  if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] || $section eq ""} {
    lappend written $line
    continue
  }
  if {$section eq "obstruction"} {
    lappend written "${indent}RECT [join $outline { }] ;"
    continue
  }
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  set start [expr {$horizontal ? $x0 : $y0}]
  set end [expr {$horizontal ? $x1 : $y1}]
  while {$start < $end - 1e-6} {
    set stop [expr {min($end, $start + $piece)}]
    if {$horizontal} {
      lappend written [format "%sRECT %.3f %s %.3f %s ;" $indent $start $y0 $stop $y1]
    } else {
      lappend written [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $start $x1 $stop]
    }
    set start $stop
  }
}
set stream [open $lef_file w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "Wrote $lef_file"
