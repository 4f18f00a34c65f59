# After global placement

# Release scan_en for the resizer and give it the port buffer that the port
# buffering skipped
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[$scan_enable isDoNotTouch]} {
  unset_dont_touch [get_nets [$scan_enable getName]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$scan_enable getName] -buffer_name input_scan_en
}

# Stitch the scan chains by location, then check the placed design
set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/place_checks.tcl
