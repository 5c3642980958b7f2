# Placement pictures

read_db $::env(IMAGE_ODB)
set out $::env(IMAGE_DIR)
file mkdir $out

# Save the placement with the power grid hidden
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -width 1800 [file join $out placement.png]

# Save the cell density map
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -width 1800 [file join $out density.png]
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Save the power grid
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/*" visible false
save_image -width 1800 [file join $out power_grid.png]
puts "Saved pictures in $out"
exit
