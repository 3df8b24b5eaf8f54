# Copy of a partition database with lclk on the wrong edge

read_db $::env(DATABASE)
place_pin -pin_name lclk -layer M5 -location {10.0 0.144} -pin_size {0.024 0.288} -force_to_die_boundary
write_db $::env(FAULT)
puts "move_pin: wrote $::env(FAULT) with lclk on the south edge"
