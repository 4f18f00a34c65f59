# Layout picture

read_db $::env(IMAGE_ODB)

# Save at eight pixels a micron, cells and macros without the supply nets
set block [ord::get_db_block]
set width [expr {round(8.0 * [[$block getDieArea] dx] / [$block getDbUnitsPerMicron])}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG), $width pixels wide"
