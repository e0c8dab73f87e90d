# Pictures of release 1.1's cells and nets on a routed database (ODB and IMAGE from the environment):
# the whole die, and close-ups of the bridge and the register block
read_db $::env(ODB)

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "u_*.eco_*" -highlight 0
  select -type Net -name "u_*.eco_*" -highlight 1
  select -type Net -name "u_ahb_bridge.address_listed" -highlight 1
  gui::fit
  save_image -resolution 0.2 $::env(IMAGE)_die.png

  gui::set_display_controls "Nets/Signal" visible true
  save_image -area {6 170 42 188} -resolution 0.03 $::env(IMAGE)_bridge.png
  save_image -area {16 60 44 112} -resolution 0.05 $::env(IMAGE)_regs.png
} false
