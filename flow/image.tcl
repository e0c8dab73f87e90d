# Picture of a placed database (ODB and IMAGE from the environment)
read_db $::env(ODB)

gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(IMAGE)
} false
