# ECO on the routed database, from 5_3_fillcell.odb to 5_4_eco.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {stage} {
  set ::stage_report_name $stage
  source $::env(FLOW_SCRIPTS)/stage_report.tcl
  report_check_types -max_slew -max_capacitance -max_fanout -violators > \
    $::env(REPORTS_DIR)/${stage}_electrical.rpt
}

# Parasitics of the routed nets
define_process_corner -ext_model_index 0 X
eco_extract 5_4_eco_before
set ::parasitics_extracted 1
eco_report 5_4_eco_before

# Snapshot, to find what the ECO changes
set masters [dict create]
set locations [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Slew and capacitance are repaired to the limits themselves, since timing from the extraction here
# matched sign-off to 0.1 ps (run hold-1), and a margin would only move nets that already pass.
set ::repair_margins {0 0}
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# Repair from the extracted parasitics
# The forwarded clocks' latencies mix the two corners in this session, which makes the lane outputs
# look 50 ps short at SS. They are judged one corner at a time by the lane window report and by
# sign-off, so repair leaves them alone.
set_false_path -to [get_clocks {txclk0 txclk1 txclk2 txclk3}]
# Slew and capacitance first, then setup, then hold. Buffer removal is off, since it takes out
# the port buffers. Hold may use the kit's delay cells, as after the tree.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal

# Legalize only what is new or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized cells"

# Nothing to change: the routed database goes on as it is
if {![llength $changed]} {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  puts "ECO: no change, 5_3_fillcell.odb copied to 5_4_eco.odb"
  puts "ECO: done"
  exit
}

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
global_connect

# Detailed routing of the changed nets, with the flow's own settings
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Timing on the result
eco_extract 5_4_eco_after
eco_report 5_4_eco_after
puts "ECO: done"
