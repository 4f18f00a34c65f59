# Supply bump sources

# Bumps stand on a 50 um lattice for each net over the whole die, VDD from
# (25, 25) um and VSS offset by 25 um in x and y. Each bump feeds the M9
# straps of its net that run under its 16 um pad, at three points along each.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set pitch 50.0
set pad 16.0

# Collect the M9 straps of each net
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
        [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
  dict set strap_boxes $net_name $straps
}

# Place the feed points of every bump on the straps under its pad
set lines {}
foreach {net_name start} {VDD 25.0 VSS 50.0} {
  set points {}
  set bare 0
  for {set x $start} {$x <= $width - $pad / 2} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y <= $height - $pad / 2} {set y [expr {$y + $pitch}]} {
      set found 0
      foreach strap [dict get $strap_boxes $net_name] {
        lassign $strap left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) > $pad / 2} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $middle $point_y]
            set found 1
          }
        }
      }
      if {!$found} {
        incr bare
      }
    }
  }
  if {$bare > 0} {
    utl::error FLW 940 "$bare $net_name bumps have no M9 strap under their pad"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "Bump sources: [llength $points] points for $net_name"
}

# Write the lines for the sign-off's power table
set output [open $::env(BUMP_TOML) w]
puts $output [join $lines "\n"]
close $output
puts "Wrote $::env(BUMP_TOML)"
