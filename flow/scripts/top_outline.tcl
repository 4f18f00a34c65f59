# Top outline

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Measure the slice and the top's own cells
# Combinational cells carry no module name after flat synthesis, so each
# strip's share of them follows its share of the flops.
set groups {
  west {*u_ingress_stage* *u_ssid_table*}
  east {*u_egress_stage*}
  north {*u_axi_slave* *u_config_bridge* *u_time_counter* *u_reset_control*}
  channels {*u_root_gate_control*}
}
dict for {group patterns} $groups {
  dict set flop_area $group 0.0
  dict set flop_count $group 0
}
set logic_area 0.0
set all_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set slice_width [expr {double([$master getWidth]) / $micron}]
    set slice_height [expr {double([$master getHeight]) / $micron}]
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  incr all_flops
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set flop_area $group [expr {[dict get $flop_area $group] + $area}]
        dict incr flop_count $group
        break
      }
    }
  }
}
dict for {group patterns} $groups {
  set share [expr {double([dict get $flop_count $group]) / $all_flops}]
  dict set cell_area $group [expr {[dict get $flop_area $group] + $share * $logic_area}]
  puts [format "Top cells, %s: %d flops, %.1f um2" $group [dict get $flop_count $group] \
    [dict get $cell_area $group]]
}

# Slice array: two columns of four rows, each row with its 12 um channel above
set channel 12.0
set array_width [expr {2 * $slice_width + $channel}]
set array_height [expr {4 * ($slice_height + $channel)}]

# Size the strips from their cells at 54% utilization
# The north strip keeps at least ten rows for the AXI slave and its pins.
set utilization 0.54
set margin 2.16
set row_pair 0.54
set north [expr {max(5.4, [dict get $cell_area north] / $utilization / $array_width)}]
set core_height [expr {ceil(($array_height + $north) / $row_pair) * $row_pair}]
set west [expr {[dict get $cell_area west] / $utilization / $core_height}]
set east [expr {[dict get $cell_area east] / $utilization / $core_height}]

# Make the die 2:1, widening the west and east strips or raising the north strip
set die_height [expr {$core_height + 2 * $margin}]
set needed_width [expr {$west + $array_width + $east + 2 * $margin}]
if {$needed_width > 2 * $die_height} {
  set die_height [expr {ceil($needed_width / 2 / $row_pair) * $row_pair}]
  set core_height [expr {$die_height - 2 * $margin}]
}
set die_width [expr {2 * $die_height}]
set extra [expr {($die_width - $needed_width) / 2}]
set west [expr {$west + $extra}]
set east [expr {$east + $extra}]
set north [expr {$core_height - $array_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Hand the strip widths to the macro placement in this session
set ::env(TOP_WEST_STRIP) $west
set ::env(TOP_CHANNEL) $channel

# Report the derivation
set report [open $::env(REPORTS_DIR)/outline.txt w]
dict for {group area} $cell_area {
  puts $report [format "%s_cell_area_um2 %.1f" $group $area]
}
puts $report [format "slice_um %.3f x %.3f" $slice_width $slice_height]
puts $report [format "array_um %.3f x %.3f" $array_width $array_height]
puts $report [format "strips_um west %.3f east %.3f north %.3f" $west $east $north]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
close $report
puts [format "Top outline: die %.3f x %.3f um, strips west %.2f, east %.2f, north %.2f um" \
  $die_width $die_height $west $east $north]
