# Before global routing: port buffers, the lane clusters, then the routing resources per layer.
# The lane stage legalizes the new cells.

source $::env(FLOW_SCRIPTS)/port_buffers.tcl
source $::env(FLOW_SCRIPTS)/lane_clock.tcl

# route-1 routed with the platform's 0.25 on every layer and left M2 and M3 with 65% of the wire
# (M2 34%, M3 31% used) and M5 to M7 almost empty (4.5%, 9.4%, 0.02%). Its detailed routing spent
# nearly two hours in its first two passes on the lower layers. Less capacity on M2 to M4 moves
# long nets up to M5 to M7. Set here and not at the floorplan, so that the placer's routability
# model keeps the platform's figures.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

# Hold repair after global routing may use the kit's delay cells, as after the tree. The flow bars
# every *xp* cell again once this hook returns, so the list it applies is written out here
# without them.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  set name [get_name $cell]
  if {![string match HB?xp67_* $name]} {
    lappend barred $name
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
