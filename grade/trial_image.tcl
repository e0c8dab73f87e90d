# Picture of the speed grade's placed trial with the registers of its failing core_clk endpoints
# highlighted (ODB, IMAGE, LIBS and SDC from the environment)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Endpoint registers, collected before the picture since a search frees the paths of the one before
set failing {}
foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0] {
  set end [get_property $path endpoint]
  if {![$end is_top_level_port]} {
    lappend failing [sta::sta_to_db_inst [$end instance]]
  }
}
puts "Trial image: [llength $failing] failing endpoint registers"

gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $failing {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -resolution 0.3 $::env(IMAGE)
} false
