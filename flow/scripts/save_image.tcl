# Layout picture

read_db $::env(IMAGE_ODB)

# Save at 2000 pixels across, cells and macros without the supply nets
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
