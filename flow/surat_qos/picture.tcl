source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Obstructions/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -width 1100 $::env(REPORTS_DIR)/surat_qos_placed.png
