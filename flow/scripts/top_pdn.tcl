# Top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump lattice: VDD bumps at 25 + 50k um in x and y, VSS bumps 25 um further.
# Each M8 and M9 pair, VDD 3 um below or left of VSS, runs under a row or
# column of bumps every 25 um, so every bump has a strap of its net under its pad.
# The offsets place the centre of the first VDD strap.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set strap 1.6
set pair_offset 3.0
set m9_offset [expr {25.0 - $pair_offset - $core_left}]
set m8_offset [expr {25.0 - $pair_offset - $core_bottom}]
set pair_spacing [expr {2 * $pair_offset - $strap}]

# Core grid: rails in the strips and channels, M7 straps that also land on the
# slices' M6 pins, and the M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 pairs of 0.288 um every 5.4 um: the same metal as pairs of 0.544 um every
# 10.8 um, at twice the landings on the slices' M6 straps and the via stacks
# to the rails. On R8's placement with the workload's instance powers at 1.25
# times full load the top read VDD 2.41% and VSS 2.72% with the wide pairs,
# 1.86% and 2.15% with these, and 2.07% and 1.99% with wide pairs every 5.4 um,
# which take twice the M7 tracks (trials IR-V0, IR-V4 and IR-V1).
# The offset keeps each pair 2.4 um clear of the slices' west edges: with 1.0,
# a pair's via stacks to the rails stood 1.1 um from the west column, and the
# global route ended with an overflow in the gcell of u_slice2's west pins
# (run X13). With 4.74 the top read VDD 2.00% and VSS 2.15% (IR-V5).
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.8 -pitch 5.4 -offset 4.74
# M8 pairs every 12.5 um: the pairs under the bump rows and one more pair
# midway between them. The top routes no signal above M7, so M8 is free, and
# the added pairs halve the width of metal that carries the current of a
# strip's cells across to the M9 straps of the fed bump columns: the west
# strip's cells stand up to 38 um west of the first VSS bump column, and
# the top's worst VSS drop, 1.929% against 1.9%, stood there (pipe 2's T2
# clock buffers at 14.7 um).
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $pair_spacing -pitch 12.5 \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $pair_spacing -pitch 25 \
  -offset $m9_offset -starts_with POWER

# Feed the rails at each slice column's edges
# Rows end 1 um from a slice, so the regular straps left up to 8 um of rail
# beside a column fed from one end (run V7: 2.09% VSS drop at a west-strip
# clock buffer 7 um from its strap), and none of them crosses the centre
# channel. A pair of M7 straps stands just inside the rows at each edge.
set edge_pairs {}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
  }
}
# The offset places the centre of a pair's first strap, VSS. The pairs in the
# outer strips stand 3.5 um from the slices: at 1.2 um their via stacks took
# the M4 and M6 tracks that the west column's pipe pins are reached on, and
# global routing ended with 9 overflows along that edge (run T6).
set pair_width [expr {2 * 0.544 + 0.8}]
foreach edges [lsort -unique -real -index 0 $slice_boxes] {
  lassign $edges west east
  set west_gap 3.5
  set east_gap 3.5
  foreach other [lsort -unique -real -index 0 $slice_boxes] {
    if {[lindex $other 1] < $west} {
      set west_gap 1.2
    }
    if {[lindex $other 0] > $east} {
      set east_gap 1.2
    }
  }
  lappend edge_pairs [expr {$west - $west_gap - $pair_width + 0.272}] [expr {$east + $east_gap + 0.272}]
}
foreach centre [lsort -unique -real $edge_pairs] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 \
    -offset [expr {$centre - $core_left}] -number_of_straps 1
}
puts "Edge strap pairs, VSS centres at [join [lmap centre [lsort -unique -real $edge_pairs] {format %.3f $centre}] {, }] um"
add_pdn_connect -grid core -layers {M1 M2}

# Cut pitches that keep the via arrays above M5 within the deck's spacing
# Without one, the V6 cuts of the rail-to-M7 stacks stood 34 nm apart, and the
# deck wants 45 (V6.S.1-2-3, 37,420 markers).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps drop onto their M6 supply pins
set slice_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name slices -macro -cells [lsort -unique $slice_masters] -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

