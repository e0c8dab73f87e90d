# ECO on the routed database, from 5_3_fillcell.odb to 5_4_eco.odb
#
# The ECO times the routed database from its own extraction, with the constraints read as sign-off
# reads them, and repairs in two steps. First it swaps the drivers of nets over their slew or
# capacitance limit to a faster threshold voltage of the same footprint: the cell's outline and pins
# stay where they were, so the routing stands and the database goes on without detailed routing.
# Only when something is left (a slew that no swap mends, setup or hold within the margins, or a
# port without its buffer) does it insert cells and route the touched nets again.
#
# That second step has never run to its end on this machine. Its detailed routing covers the whole
# die and ran out of memory in runs route-5 and eco-3, and neither release 1.0 (run route-8) nor
# release 1.1's ECO had anything left for it to repair.

source $::env(SCRIPTS_DIR)/load.tcl
# The database is loaded without constraints, so that they can be read after the extraction below,
# as sign-off reads them.
set empty_sdc $::env(RESULTS_DIR)/5_4_eco_none.sdc
set out [open $empty_sdc w]
puts $out "# No constraints: flow/eco.tcl reads the functional constraints after extraction."
close $out
load_design 5_3_fillcell.odb [file tail $empty_sdc]
set block [ord::get_db_block]

# extract_parasitics drops the patches of every wire (the small metal that meets a via's enclosure)
# from the database that it reads: written after it, run route-7's database broke V1.M2.EN.2 and the
# corner spacing rules thousands of times. A database that keeps the routing is therefore written
# from a fresh copy of the input, with the swaps made here applied to it by name.
proc eco_write_swapped {path} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(RESULTS_DIR)/5_3_fillcell.odb
  set copy_block [[$copy getChip] getBlock]
  foreach name $::swapped {
    set inst [$copy_block findInst $name]
    set master_name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set master [$copy findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO: cannot apply the swap of $name to $master_name in the copy"
    }
    $inst swapMaster $master
  }
  odb::write_db $copy $path
  odb::dbDatabase_destroy $copy
  puts "ECO: [file tail $path] written from 5_3_fillcell.odb with [llength $::swapped] swaps"
}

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

# The functional constraints as sign-off reads them. Sign-off times each corner alone, and the
# port delays count from the register nearest the clock's mean arrival at that corner
# (at_mean_arrival). With both corners loaded here, at_mean_arrival would choose the register
# nearest both means, which reached scan_in[7]'s hold check at FF 9.8 ps later than sign-off's
# (run hold-1). The ECO reads a copy of the constraints in which the choice is made at the fast
# corner alone, where hold binds, and the minimum port delays stand at sign-off's values.
set ::eco_reference_corner fast
proc eco_at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "ECO: $clock has no propagated arrival at its registers"
  }
  set corner $::eco_reference_corner
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "ECO: no upright register clock pin of $clock"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "ECO: $name ports count from $label at the $corner corner"
  return [list -clock $name -reference_pin $pin]
}
set in [open $::env(TXS_SDC_FILE)]
set text [read $in]
close $in
if {[string first "at_mean_arrival" $text] < 0} {
  error "ECO: the functional constraints no longer use at_mean_arrival"
}
set eco_sdc $::env(RESULTS_DIR)/5_4_eco_func.sdc
set out [open $eco_sdc w]
puts $out "# Written by flow/eco.tcl from [file tail $::env(TXS_SDC_FILE)], with the reference pins chosen at the fast corner"
puts -nonewline $out [string map {at_mean_arrival eco_at_mean_arrival} $text]
close $out
set ::clock_tree_built 1
set ::env(TXS_PORT_HOLD_MARGIN) 0
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
# The forwarded clocks' latencies mix the two corners in this session, which makes the lane outputs
# look 50 ps short at SS. They are judged one corner at a time by the lane window report and by
# sign-off, so repair leaves them alone.
set_false_path -to [get_clocks {txclk0 txclk1 txclk2 txclk3}]

eco_report 5_4_eco_before

# Nets over a limit, from report_check_types: {driver instance} -> {pins}. scan_mode is held by
# case analysis in every mode, which hides its net's slew from the check; the case is lifted while
# the check runs, as the port buffer step does.
proc eco_electrical_violations {file} {
  unset_case_analysis [get_ports scan_mode]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set_case_analysis 0 [get_ports scan_mode]
  set block [ord::get_db_block]
  set found [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] \
      || [regexp {^max (slew|capacitance|fanout)$} $line] \
      || [regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin]} {
      error "ECO: unparsed line in $file: $line"
    }
    set slash [string last / $pin]
    if {$slash < 0} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "ECO: no pin or port $pin"
      }
      set net [$bterm getNet]
    } else {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: no instance for $pin"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "ECO: no pin $pin"
      }
      set net [$iterm getNet]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set key [expr {$driver eq "NULL" ? "port:[$net getName]" : [$driver getName]}]
    dict lappend found $key $pin
  }
  close $in
  return $found
}

# The next faster threshold voltage of a master, if the kit has it in the same outline with the
# same pin shapes; otherwise NULL.
proc eco_faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq ""} {
    return NULL
  }
  set faster [[ord::get_db] findMaster $base$next]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]
      || [$faster getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    set other [$faster findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return NULL
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return NULL
    }
  }
  return $faster
}

# Step 1: threshold voltage swaps of the drivers, a round at a time, each round timed again from a
# new extraction (the wires are unchanged, so it only confirms the parasitics).
set swapped {}
set violations [eco_electrical_violations $::env(REPORTS_DIR)/5_4_eco_swap_0_electrical.rpt]
for {set round 1} {$round <= 3 && [dict size $violations]} {incr round} {
  set swaps 0
  dict for {key pins} $violations {
    set inst [$block findInst $key]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set faster [eco_faster_master $master]
    if {$faster eq "NULL"} {
      puts "ECO: no faster master of the same footprint for $key ([$master getName])"
      continue
    }
    puts "ECO: swap $key [$master getName] -> [$faster getName] for [llength $pins] pins over a limit"
    $inst swapMaster $faster
    lappend swapped $key
    incr swaps
  }
  if {!$swaps} {
    break
  }
  eco_extract 5_4_eco_swap_$round
  set violations [eco_electrical_violations $::env(REPORTS_DIR)/5_4_eco_swap_${round}_electrical.rpt]
}
puts "ECO: [llength $swapped] threshold voltage swaps, [dict size $violations] nets still over a limit"

# What a swap cannot mend
proc eco_unbuffered_ports {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]
        || [$bterm getName] in {core_clk pipe_clk hclk scan_mode}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set master [[[lindex $iterms 0] getMTerm] getMaster]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT" && [llength $iterms] == 1 && [regexp {^TIE} [$master getName]]} {
      continue
    }
    lappend found [$bterm getName]
  }
  return $found
}
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set unbuffered [eco_unbuffered_ports]
puts [format "ECO: after the swaps setup WNS %.1f ps, hold WNS %.1f ps, margins %s and %s ps; %d ports without a buffer" \
  $setup_wns $hold_wns $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) [llength $unbuffered]]
if {![dict size $violations] && $setup_wns >= $::env(ECO_SETUP_MARGIN)
    && $hold_wns >= $::env(ECO_HOLD_MARGIN) && ![llength $unbuffered]} {
  # Swaps alone, or nothing: the routing stands
  eco_write_swapped $::env(RESULTS_DIR)/5_4_eco.odb
  if {[llength $swapped]} {
    puts "ECO: [llength $swapped] cells swapped in place, no routing changed"
  } else {
    puts "ECO: no change"
  }
  eco_report 5_4_eco_after
  puts "ECO: done"
  exit
}

# Step 2: cells are inserted, and the touched nets are routed again. The database with the swaps
# alone is kept first: when this step's routing cannot finish (it ran out of memory in runs route-5
# and eco-3), make goes on with it, and sign-off reports what is left.
eco_write_swapped $::env(RESULTS_DIR)/5_4_eco_swaps.odb
# The database of this session has lost its patches to the extraction above, so the routing below
# leaves every untouched net without them, and sign-off's DRC would fail on that database. This path
# has not finished on this machine, and it stays with that weakness listed.
puts "ECO: WARNING: the routing of step 2 starts from a database whose wires lost their patches to extraction"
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

# Loads that stay over the slew limit after the swaps get a buffer of their own at their centre.
# The slew there comes from the wire (a faster driver took 325.5 ps to 323.2 on route-5's
# net8986), and repair_design then found the violation and changed nothing.
set split 0
dict for {key pins} $violations {
  set loads {}
  set xs {}
  set ys {}
  foreach pin $pins {
    set slash [string last / $pin]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [sta::find_pin $pin]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $loads]} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts "ECO: eco_split_$split drives [llength $loads] loads of $key's net, at ($x, $y) um"
  incr split
}

# Slew and capacitance are repaired to the limits themselves, since timing from the extraction here
# matched sign-off to 0.1 ps (run hold-1), and a margin would only move nets that already pass.
set ::repair_margins {0 0}
source $::env(FLOW_SCRIPTS)/port_buffers.tcl

# Repair from the extracted parasitics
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
# Repair that changes nothing leaves the miss for sign-off to report, on the database as it stands.
if {![llength $changed]} {
  puts "ECO: WARNING: repair was needed and changed nothing; the database goes on with its swaps only"
  file copy -force $::env(RESULTS_DIR)/5_4_eco_swaps.odb $::env(RESULTS_DIR)/5_4_eco.odb
  eco_report 5_4_eco_after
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

# Guides only for the nets routed again. The incremental global route keeps a guide for every net,
# and the detailed router then routed the whole die again from pass 0 and ran out of memory (run
# route-5: 44.8 GB at a fifth of its first pass). Nets without a guide keep their wires.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net clearGuides
    incr cleared
  }
}
puts "ECO: guides cleared on $cleared nets that keep their wires"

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
