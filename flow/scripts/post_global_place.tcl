# After global placement

# Stitch the scan chains by location, then check the placed design
set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/place_checks.tcl
