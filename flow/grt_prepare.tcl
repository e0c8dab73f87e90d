# Before global routing: port buffers, the lane clusters, then the routing resources per layer.
# The lane stage legalizes the new cells.

# At most 64 loads on a net from here on. In route-5 one BUFx10 from placement repair drove 129
# loads across 29 um; its global-route estimate met the 15% slew margin, and the routed net reached
# 325.5 ps at FF against the 320 ps limit on its far loads. A faster driver took that only to
# 323.2 ps (the wire sets it), so the net needs its loads split, and an ECO split needs detailed
# routing that does not fit in this machine's memory (run eco-3). The limit is the flow's alone:
# sign-off and the hand-off constraints set none. The port buffer step below repairs it first.
set_max_fanout 64 [current_design]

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

# The forwarded clocks' latencies mix the two corners in this session, so the lane outputs read
# 78 ps short of setup and 12 ps short of hold, and hold repair stalled on them without end. The
# lane window report and sign-off judge them one corner at a time, so repair here leaves them
# alone; the hook after global routing takes the exception out again.
set_false_path -to [get_clocks {txclk0 txclk1 txclk2 txclk3}]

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
