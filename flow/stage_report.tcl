# Setup at the slow corner and hold at both corners per clock, with the worst paths
# (::stage_report_name from the calling hook; parasitics as the stage last estimated them)

set report $::env(REPORTS_DIR)/${::stage_report_name}_timing.rpt
set out [open $report w]
set clocks {core_clk pipe_clk hclk txclk0 txclk1 txclk2 txclk3}

# WNS and TNS per capture clock over every violating endpoint. A search frees the paths of the one
# before it, so each list is used up before the next search.
puts $out [format "%-10s %-6s %-6s %10s %12s %8s" clock check corner wns_ps tns_ps failing]
foreach clock $clocks {
  foreach {check corner} {max slow min slow min fast} {
    set paths [find_timing_paths -path_group $clock -path_delay $check -sort_by_slack \
      -group_path_count 200000 -endpoint_path_count 1 -corner $corner -slack_max 0.0]
    set failing [llength $paths]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay $check -sort_by_slack \
      -group_path_count 1 -corner $corner]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set name [dict get {max setup min hold} $check]
    puts $out [format "%-10s %-6s %-6s %10.1f %12.1f %8d" $clock $name $corner $wns $tns $failing]
  }
}
close $out

# The worst endpoints and paths of each clock
foreach clock $clocks {
  report_checks -path_group $clock -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_group $clock -corner slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_group $clock -path_delay min -corner fast -group_path_count 10 \
    -endpoint_path_count 1 -format end >> $report
}
puts "Timing of $::stage_report_name in $report"
