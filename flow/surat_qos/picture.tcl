source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
if {$stage eq "3_place"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false

# UNITS IN COLOUR
# Ring stages, NoC slices, broker, configuration decoder, statistics and their BIST.
set group 0
foreach pattern {u_ring* u_slice* u_broker/* u_cfg/* u_stats/* u_bist/*} {
  select -type Inst -name $pattern -highlight $group
  incr group
}
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
save_image -area $area -resolution 0.2 $::env(REPORTS_DIR)/surat_qos_${stage}_full.png
