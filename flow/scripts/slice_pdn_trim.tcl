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
    # A pin's boxes cannot be resized, and pdngen puts every strap of a net
    # in one pin: each pin with an added strap is written again with all
    # its boxes, the added ones shortened.
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        set shortened_here 0
        foreach box [$bpin getBoxes] {
          set x_max [$box xMax]
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$x_max > $x_end} {
            foreach y $centres {
              if {abs($centre - $y) <= 150} {
                set x_max $x_end
                incr shortened_here
              }
            }
          }
          if {[$box xMin] < $x_max} {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] $x_max [$box yMax]]
          }
        }
        if {!$shortened_here} continue
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set new_pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          odb::dbBox_create $new_pin {*}$box
        }
        $new_pin setPlacementStatus $status
        incr pins $shortened_here
      }
    }
  }
  puts "slice_pdn_trim: $shortened added M6 straps end at $::slice_pdn_added_east um, $removed vias east of it removed, $pins pin shapes shortened, [llength [[[ord::get_db_block] findBTerm VDD] getBPins]] VDD pins"
}
slice_pdn_trim
