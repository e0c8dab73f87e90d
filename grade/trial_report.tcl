# Setup paths of the speed grade's placed trial at the slow corner, sorted by class

# A routed database comes with its extracted parasitics (SPEF) and is timed with its clock tree.
# A caller that has loaded the design already sets ::trial_loaded.
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {![info exists ::trial_loaded]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  if {$routed} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$routed} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}

# Class of a path, from its start and end points. Paths through a port go by the port's edge, paths
# from an SRAM are SRAM reads, and the rest go by the register that they end on.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  foreach pin [list $start $end] {
    if {[$pin is_top_level_port]} {
      set port [get_full_name $pin]
      if {[regexp {^(dma_wr_|pe_req_)} $port]} {
        return west
      }
      if {[regexp {^rx_} $port]} {
        return north
      }
      return other_port
    }
  }
  if {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
    return sram_read
  }
  set end_name [get_full_name $end]
  if {[regexp {^port[0-3]_builder\.(block|control_stage|data_stage|stage_|keystream|scrambler|select)} $end_name]} {
    return block_select
  }
  set start_name [get_full_name $start]
  if {[regexp {^(u_req_in|port[0-3]_hold_queue)\.} $start_name] || [regexp {^(u_req_in|port[0-3]_hold_queue)\.} $end_name] ||
      [regexp {^port[0-3]_builder\.(slot_|header_|new_header)} $end_name]} {
    return header
  }
  regexp {^([^./]+)} $end_name -> unit
  regsub {^port[0-3]_} $unit {port*_} unit
  return "other $unit"
}

set out [open $::env(REPORT) w]

# Every failing core_clk endpoint, worst path each
set paths [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0]
set failing [dict create]
set worst [dict create]
set total [dict create]
set example [dict create]
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  dict incr failing $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $slack}]
}

set all_tns 0.0
dict for {class count} $failing {
  set all_tns [expr {$all_tns + [dict get $total $class]}]
}
set failing_count [llength $paths]
set worst_paths [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 1]
set wns [get_property [lindex $worst_paths 0] slack]
puts $out [format "core_clk setup at SS: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $all_tns \
  $failing_count]
puts $out ""
puts $out [format "%-26s %9s %10s %12s  %s" class failing worst_ps tns_ps "worst path"]
foreach class [lsort [dict keys $failing]] {
  puts $out [format "%-26s %9d %10.1f %12.1f  %s" $class [dict get $failing $class] [dict get $worst $class] \
    [dict get $total $class] [dict get $example $class]]
}
puts $out ""

# The other clocks, for completeness
foreach clock {pipe_clk hclk txclk0 txclk1 txclk2 txclk3} {
  set clock_paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $clock_paths]} {
    puts $out [format "%-8s worst setup slack %.1f ps" $clock [get_property [lindex $clock_paths 0] slack]]
  }
}
puts $out ""
close $out

# The worst path of each class in full. A search frees the paths of the one before it, so the
# endpoints are collected first.
set shown {}
set ends {}
foreach path [find_timing_paths -path_group core_clk -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0] {
  set class [path_class $path]
  if {$class in $shown} {
    continue
  }
  lappend shown $class
  set end [get_property $path endpoint]
  lappend ends $class [$end is_top_level_port] [get_full_name $end]
}
foreach {class is_port name} $ends {
  set out [open $::env(REPORT) a]
  puts $out "Worst path of class $class"
  close $out
  if {$is_port} {
    report_checks -to [get_ports $name] -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  } else {
    report_checks -to [get_pins $name] -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
  }
}
puts "Trial classes in $::env(REPORT)"
