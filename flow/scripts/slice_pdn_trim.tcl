# Slice power grid: shorten the added M6 straps to the west part of the slice

# slice_pdn.tcl adds M6 strap pairs between the 10.8 um ones; they are needed
# only where the full-load drop would pass the share with the sparser grid,
# so each added pair, its M5 to M6 vias and its pin shapes end at
# ::slice_pdn_added_east (um) and the east part keeps its M6 tracks.
proc slice_pdn_trim {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x_end [expr {round($::slice_pdn_added_east * $units)}]
  set shortened 0
  set removed 0
  set pins 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    # Strap centres of the added pairs on this net
    set centres {}
    foreach y $::slice_pdn_added_y($net_name) {
      lappend centres [expr {round($y * $units)}]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x_end} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set on_added 0
        foreach y $centres {
          if {abs($centre - $y) <= 150} { set on_added 1 }
        }
        if {!$on_added} continue
        if {[$box isVia]} {
          # Only the M5 to M6 vias of the added strap
          set via [$box getBlockVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] ne "M6"} continue
          if {[$box xMax] > $x_end} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set coordinates [list [$box xMin] [$box yMin] $x_end [$box yMax]]
        odb::dbSBox_destroy $box
        if {[lindex $coordinates 0] < $x_end} {
          odb::dbSBox_create $swire $layer {*}$coordinates $shape
        }
        incr shortened
      }
    }
    # Pin shapes of the added straps
    foreach bterm [$net getBTerms] {
      set rewrite {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMax] <= $x_end} continue
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          foreach y $centres {
            if {abs($centre - $y) <= 150} {
              lappend rewrite [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box yMax] [$bpin getPlacementStatus]]
            }
          }
        }
      }
      foreach entry $rewrite {
        lassign $entry bpin layer x_min y_min y_max status
        odb::dbBPin_destroy $bpin
        if {$x_min >= $x_end} continue
        set new_pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $new_pin $layer $x_min $y_min $x_end $y_max
        $new_pin setPlacementStatus $status
        incr pins
      }
    }
  }
  puts "slice_pdn_trim: $shortened added M6 straps end at $::slice_pdn_added_east um, $removed vias east of it removed, $pins pin shapes shortened"
}
slice_pdn_trim
