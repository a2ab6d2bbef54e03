# Layout picture as PNG: openroad -gui with DB and PNG in the environment

read_db $::env(DB)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 3] / 1200.0}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(SIGNALS)] && !$::env(SIGNALS)} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}
# Without an explicit area, save_image fails to write in an offscreen session.
save_image -area $area -resolution $resolution $::env(PNG)
exit
