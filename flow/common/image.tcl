# Picture of a placed level for the run records.
read_db $::env(STAGE_INPUT)
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
save_image -width 1200 $::env(STAGE_OUTPUT)
