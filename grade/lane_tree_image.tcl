# Picture of the south strip with the pipe_clk lane leaves: each lane's launch flops and the leaf
# buffers that clock them in one colour a lane, and the drivers of those leaves in red (ODB and
# IMAGE from the environment)

source [file dirname [info script]]/../flow/clock_nets.tcl
source [file dirname [info script]]/../scripts/lane_flops.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups {}
set drivers {}
foreach lane {0 1 2 3} {
  set members {}
  foreach flop [lane_launch_flops $block $lane] {
    lappend members [$flop getName]
    set leaf [net_driver [[$flop findITerm CLK] getNet]]
    lappend members [$leaf getName]
    lappend drivers [[net_driver [[$leaf findITerm A] getNet]] getName]
  }
  lappend groups [lsort -unique $members]
}
set drivers [lsort -unique $drivers]
puts "Lane tree image: [llength $drivers] drivers of lane leaves"

# The south 60 um of the die, where the gearboxes and lanes lie
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach members $groups colour {0 1 2 3} {
    foreach name $members {
      gui::highlight_inst $name $colour
    }
  }
  foreach name $drivers {
    gui::highlight_inst $name 4
  }
  save_image -area [list 0 0 $width 60] -resolution 0.2 $::env(IMAGE)
} false
