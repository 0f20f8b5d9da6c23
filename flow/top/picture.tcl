set build $::env(TOP_BUILD)
read_db $build/6_place.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::fit
save_image -resolution 0.25 $build/bmm_place.png
