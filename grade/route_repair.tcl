# Routes again, over the whole die, the nets of the markers that grade/route_check.tcl found on the
# router's database, from ROUTE_REPAIR_INPUT to ROUTE_REPAIR_OUTPUT (both in RESULTS_DIR)
#
# ROUTE_REPAIR_NETS names the nets whose wires are taken out. ROUTE_REPAIR_PINS, when it exists,
# names pins (instance/pin) whose nets are taken out too: the detailed router can stop with DRT-1231
# (no access point) on a pin of a net that was not touched, and routing that net again as well lets
# it through. The incremental global route keeps a guide for every net, and every guide is kept: on
# the flow's small example block (gcd) with three nets routed again, clearing the other nets' guides
# let the router rip up wires that it then could not route again (4 violations after its first pass,
# 86 at its end, 11 minutes), while with every guide kept it ended clean in 25 seconds. The router
# runs with the flow's own settings and layers.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ROUTE_REPAIR_INPUT ROUTE_REPAIR_OUTPUT ROUTE_REPAIR_NETS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "Route repair: $name is not set"
  }
}

set empty_sdc $::env(RESULTS_DIR)/5_2_route_repair_none.sdc
set out [open $empty_sdc w]
puts $out "# No constraints: grade/route_repair.tcl routes without timing."
close $out
load_design $::env(ROUTE_REPAIR_INPUT) [file tail $empty_sdc]
set block [ord::get_db_block]

# A net of the database by the name that a report gives, whose brackets the database may hold escaped
proc repair_net {block name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "Route repair: no net $name"
}

proc repair_inst {block name} {
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "Route repair: no instance $name"
}

set nets [dict create]
set in [open $::env(ROUTE_REPAIR_NETS)]
foreach name [split [read $in]] {
  if {$name ne ""} {
    set net [repair_net $block $name]
    dict set nets [$net getName] $net
  }
}
close $in
set from_markers [dict size $nets]
if {$from_markers == 0} {
  error "Route repair: $::env(ROUTE_REPAIR_NETS) names no net"
}

set from_pins 0
if {[env_var_exists_and_non_empty ROUTE_REPAIR_PINS] && [file exists $::env(ROUTE_REPAIR_PINS)]} {
  set in [open $::env(ROUTE_REPAIR_PINS)]
  foreach pin [split [read $in] \n] {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      error "Route repair: pin $pin has no instance"
    }
    set inst [repair_inst $block [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "Route repair: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "Route repair: pin $pin is on no signal net"
    }
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr from_pins
    }
  }
  close $in
}
dict for {name net} $nets {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "Route repair: $name is a supply net"
  }
  puts "Route repair: net $name"
}
puts "Route repair: $from_markers nets of markers and $from_pins nets of pins without access to route again"

# The flow's routing layers and resources (flow/grt_prepare.tcl)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The detailed router with the arguments of the flow's own stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1 {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "Route repair: the router ended with $violations violations"
if {$violations != 0} {
  error "Route repair: the router left $violations violations"
}
if {![design_is_routed]} {
  error "Route repair: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_repair_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_OUTPUT)
set out [open $::env(RESULTS_DIR)/5_2_route_repair_nets.txt w]
puts $out [join [dict keys $nets] \n]
close $out
puts "Route repair: done"
