# Picture of a placed database with each lane's FIFO and gearbox highlighted, one colour a lane
# (ODB and IMAGE from the environment)
read_db $::env(ODB)

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach lane {0 1 2 3} {
    select -type Inst -name "port${lane}_fifo.*" -highlight $lane
    select -type Inst -name "port${lane}_gearbox.*" -highlight $lane
  }
  gui::fit
  save_image -resolution 0.2 $::env(IMAGE)
} false
